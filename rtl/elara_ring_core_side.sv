// clk_core side of the ring node handshakes, on the ungated clock. It copies CONFIG when
// the ring's request toggles and acknowledges, and keeps sampling the status into a hold
// register for the ring side, one sample per round trip. Both resets reach the copy
// enables only through edge-timed copies, so that every bit of a copy sees the same enable.
module elara_ring_core_side #(
  parameter int CONFIG_BITS = 25,
  parameter int STATUS_BITS = 137
) (
  input  logic                   clk_free,
  input  logic                   rst,
  input  logic                   rst_ring_n,

  // handshakes with the ring side
  input  logic                   config_request,
  input  logic [CONFIG_BITS-1:0] config_hold,
  output logic                   config_ack,
  input  logic                   status_ack,
  output logic                   status_request,
  output logic [STATUS_BITS-1:0] status_hold,

  // configuration
  output logic                   config_gate,
  output logic [7:0]             config_ack_interval,
  output logic [15:0]            config_replay_timeout,
  output logic                   config_loaded,
  output logic                   config_busy,

  // status
  input  logic                   status_link_up,
  input  logic                   status_replaying,
  input  logic [15:0]            status_replays,
  input  logic                   status_discarding,
  input  logic [15:0]            status_link_errors,
  input  logic [15:0]            status_unknown_responses,
  input  logic [15:0]            status_read_latency,
  input  logic [33:0]            status_error_address,
  input  logic [15:0]            status_error_count,
  input  logic [6:0]             status_read_credits,
  input  logic [6:0]             status_write_credits,
  input  logic [4:0]             status_queue_occupancy
);

  import elara_pkg::*;

  logic ring_reset;
  logic core_copy_reset;
  logic ring_copy_reset;
  logic copy_reset;
  logic config_request_sync;
  logic status_ack_sync;

  // clk_ring reset as seen from clk_core
  elara_reset_sync u_ring_reset_status (
    .clk   (clk_free),
    .rst_n (rst_ring_n),
    .rst   (ring_reset)
  );

  // resets for the copy enables
  elara_reset_retime u_core_copy_reset_sync (
    .clk    (clk_free),
    .rst_in (rst),
    .rst    (core_copy_reset)
  );

  elara_reset_retime u_ring_copy_reset_sync (
    .clk    (clk_free),
    .rst_in (ring_reset),
    .rst    (ring_copy_reset)
  );

  assign copy_reset = core_copy_reset || ring_copy_reset;

  // CONFIG transfer
  logic        config_copy;
  logic        hold_gate;
  logic [7:0]  hold_ack_interval;
  logic [15:0] hold_replay_timeout;

  elara_sync u_config_request_sync (
    .clk      (clk_free),
    .rst      (1'b0),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  assign config_copy = !copy_reset && config_request_sync != config_ack;
  assign config_busy = config_copy;

  assign {hold_replay_timeout, hold_ack_interval, hold_gate} = config_hold;

  // The acknowledge is held at 0 through a ring reset, and the ring side's request reloads
  // from it, which also settles both toggles at power-up. Through a clk_core reset it
  // follows the request without a copy, so a toggle sent before the reset can never be
  // taken for the transfer that loads the configuration after it. It is cleared by the
  // edge-timed reset, in the same cycle as the copy enable is held, so that the clear
  // cannot look like a new request.
  always_ff @(posedge clk_free) begin
    if (ring_copy_reset) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
    end
  end

  // live configuration
  always_ff @(posedge clk_free) begin
    if (rst) begin
      config_gate           <= CONFIG_GATE_RESET;
      config_ack_interval   <= CONFIG_ACK_INTERVAL_RESET;
      config_replay_timeout <= CONFIG_REPLAY_TIMEOUT_RESET;
      config_loaded         <= 1'b0;
    end else if (config_copy) begin
      config_gate           <= hold_gate;
      config_ack_interval   <= hold_ack_interval == 8'd0 ? 8'd1 : hold_ack_interval;
      config_replay_timeout <= hold_replay_timeout < 16'd64 ? 16'd64 : hold_replay_timeout;
      config_loaded         <= 1'b1;
    end
  end

  // status transfer
  // A sample is sent two cycles after it is taken, and only if no reset has come by then. A
  // clk_core reset that arrives in the setup window of an edge can leave the status sources
  // half cleared after it, and the edge-timed reset has surely seen it two edges later.
  logic       status_start;
  logic [1:0] status_wait;

  elara_sync u_status_ack_sync (
    .clk      (clk_free),
    .rst      (1'b0),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  assign status_start = !copy_reset && status_ack_sync == status_request && status_wait == 2'b00;

  always_ff @(posedge clk_free) begin
    if (copy_reset) begin
      status_wait <= 2'b00;
    end else begin
      status_wait <= {status_wait[0], status_start};
    end
  end

  always_ff @(posedge clk_free) begin
    if (ring_copy_reset) begin
      status_request <= 1'b0;
    end else if (status_wait[1] && !copy_reset) begin
      status_request <= ~status_request;
    end
  end

  always_ff @(posedge clk_free) begin
    if (status_start) begin
      status_hold <= {status_error_count,
                      status_error_address,
                      status_read_latency,
                      status_replays,
                      status_link_errors,
                      status_queue_occupancy,
                      status_write_credits,
                      status_read_credits,
                      status_unknown_responses,
                      config_loaded,
                      status_replaying,
                      status_discarding,
                      status_link_up};
    end
  end

endmodule
