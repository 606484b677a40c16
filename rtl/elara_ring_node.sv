// Register ring node. Every packet is registered on entry and again on exit, so it leaves
// two clk_ring cycles after it arrived, and a read or write addressed to this node is
// turned into its response between the two stages. CONFIG is sent to clk_core by a toggle
// handshake whenever it is written and again after every clk_core reset, and the status
// registers come back from the clk_core side in a continuous toggle loop.
module elara_ring_node
  import elara_pkg::*;
(
  // ring clock and resets
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic        rst_ring_n,

  // clk_core side, ungated
  input  logic        clk_free,
  input  logic        rst,
  input  logic        rst_core_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_packet,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_packet,
  input  logic [3:0]  ring_node_id,

  // configuration in clk_core
  output logic        config_gate,
  output logic [7:0]  config_ack_interval,
  output logic [15:0] config_replay_timeout,
  output logic        config_loaded,
  output logic        config_busy,

  // status from clk_core
  input  logic        status_link_up,
  input  logic        status_replaying,
  input  logic [15:0] status_replays,
  input  logic        status_discarding,
  input  logic [15:0] status_link_errors,
  input  logic [15:0] status_unknown_responses,
  input  logic [15:0] status_read_latency,
  input  logic [33:0] status_error_address,
  input  logic [15:0] status_error_count,
  input  logic [6:0]  status_read_credits,
  input  logic [6:0]  status_write_credits,
  input  logic [4:0]  status_queue_occupancy
);

  localparam int CONFIG_BITS = 25;
  localparam int STATUS_BITS = 137;

  logic                   core_reset;
  logic                   ring_copy_reset;
  logic                   core_copy_reset;
  logic                   config_request;
  logic                   config_ack_sync;
  logic                   config_ack;
  logic [CONFIG_BITS-1:0] config_hold;
  logic                   status_request;
  logic                   status_request_sync;
  logic                   status_ack;
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status_copy;

  // clk_core reset as seen from clk_ring
  elara_reset_sync u_core_reset_status (
    .clk   (clk_ring),
    .rst_n (rst_core_n),
    .rst   (core_reset)
  );

  // Both resets reach the enables of config_hold and status_copy, which they do not clear,
  // only through edge-timed copies, so that every bit sees the same enable.
  elara_reset_retime u_ring_copy_reset_sync (
    .clk    (clk_ring),
    .rst_in (rst_ring),
    .rst    (ring_copy_reset)
  );

  elara_reset_retime u_core_copy_reset_sync (
    .clk    (clk_ring),
    .rst_in (core_reset),
    .rst    (core_copy_reset)
  );

  // input stage
  logic        request_valid;
  logic [47:0] request_packet;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    request_packet <= ring_in_packet;
  end

  // decode
  logic [1:0]  request_operation;
  logic [3:0]  request_target;
  logic [3:0]  request_source;
  logic [5:0]  request_index;
  logic [31:0] request_data;
  logic        request_for_node;
  logic        register_write;
  logic        config_write;
  logic        scratch_write;

  assign request_operation = request_packet[47:46];
  assign request_target    = request_packet[45:42];
  assign request_source    = request_packet[41:38];
  assign request_index     = request_packet[37:32];
  assign request_data      = request_packet[31:0];

  assign request_for_node = request_valid
                          && request_target == ring_node_id
                          && (request_operation == RING_READ || request_operation == RING_WRITE);
  assign register_write   = request_for_node && request_operation == RING_WRITE;
  assign config_write     = register_write && request_index == REG_CONFIG;
  assign scratch_write    = register_write && request_index == REG_SCRATCH;

  // CONFIG and SCRATCH
  logic        config_gate_reg;
  logic [7:0]  config_ack_interval_reg;
  logic [15:0] config_replay_timeout_reg;
  logic [31:0] scratch;
  logic [31:0] config_value;
  logic [31:0] config_write_value;

  assign config_value       = {config_replay_timeout_reg, config_ack_interval_reg, 7'd0, config_gate_reg};
  assign config_write_value = {request_data[31:8], 7'd0, request_data[0]};

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      config_gate_reg           <= CONFIG_GATE_RESET;
      config_ack_interval_reg   <= CONFIG_ACK_INTERVAL_RESET;
      config_replay_timeout_reg <= CONFIG_REPLAY_TIMEOUT_RESET;
    end else if (config_write) begin
      config_gate_reg           <= request_data[0];
      config_ack_interval_reg   <= request_data[15:8];
      config_replay_timeout_reg <= request_data[31:16];
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      scratch <= 32'd0;
    end else if (scratch_write) begin
      scratch <= request_data;
    end
  end

  // status copy fields
  logic        copy_link_up;
  logic        copy_discarding;
  logic        copy_replaying;
  logic        copy_config_loaded;
  logic [15:0] copy_unknown_responses;
  logic [6:0]  copy_read_credits;
  logic [6:0]  copy_write_credits;
  logic [4:0]  copy_queue_occupancy;
  logic [15:0] copy_link_errors;
  logic [15:0] copy_replays;
  logic [15:0] copy_read_latency;
  logic [33:0] copy_error_address;
  logic [15:0] copy_error_count;

  assign {copy_error_count,
          copy_error_address,
          copy_read_latency,
          copy_replays,
          copy_link_errors,
          copy_queue_occupancy,
          copy_write_credits,
          copy_read_credits,
          copy_unknown_responses,
          copy_config_loaded,
          copy_replaying,
          copy_discarding,
          copy_link_up} = status_copy;

  logic [31:0] status_register;
  logic [31:0] credits_register;
  logic [31:0] link_errors_register;
  logic [31:0] read_latency_register;
  logic [31:0] error_address_register;
  logic [31:0] error_count_register;

  assign status_register        = {copy_unknown_responses, 12'd0, copy_config_loaded, copy_replaying, copy_discarding, copy_link_up};
  assign credits_register       = {11'd0, copy_queue_occupancy, 1'b0, copy_write_credits, 1'b0, copy_read_credits};
  assign link_errors_register   = {copy_replays, copy_link_errors};
  assign read_latency_register  = {16'd0, copy_read_latency};
  assign error_address_register = copy_error_address[31:0];
  assign error_count_register   = {copy_error_count, 14'd0, copy_error_address[33:32]};

  // register value after the access
  logic [31:0] register_value;

  always_comb begin
    case (request_index)
      REG_CONFIG:        register_value = config_write ? config_write_value : config_value;
      REG_STATUS:        register_value = status_register;
      REG_CREDITS:       register_value = credits_register;
      REG_LINK_ERRORS:   register_value = link_errors_register;
      REG_READ_LATENCY:  register_value = read_latency_register;
      REG_ERROR_ADDRESS: register_value = error_address_register;
      REG_ERROR_COUNT:   register_value = error_count_register;
      REG_ID:            register_value = ID_VALUE;
      REG_SCRATCH:       register_value = scratch_write ? request_data : scratch;
      default:           register_value = 32'd0;
    endcase
  end

  // output stage
  logic [1:0]  response_operation;
  logic [47:0] response_packet;

  assign response_operation = request_operation == RING_WRITE ? RING_WRITE_RESP : RING_READ_RESP;
  assign response_packet    = {response_operation, request_source, ring_node_id, request_index, register_value};

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= request_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (request_for_node) begin
      ring_out_packet <= response_packet;
    end else begin
      ring_out_packet <= request_packet;
    end
  end

  // CONFIG transfer, ring side
  // A transfer is due after a write and after every clk_core reset. The second is kept
  // through a ring reset, and is cleared only once its transfer has been acknowledged, so
  // that a ring reset in the middle of it cannot leave clk_core unloaded.
  logic config_write_pending;
  logic config_core_pending;
  logic config_core_sent;
  logic config_idle;
  logic config_load;
  logic config_start;

  elara_sync u_config_ack_sync (
    .clk      (clk_ring),
    .rst      (1'b0),
    .data_in  (config_ack),
    .data_out (config_ack_sync)
  );

  assign config_idle  = config_request == config_ack_sync;
  // config_hold loads on edge-timed resets alone. The transfer itself also waits for the
  // clk_core reset at once, so that no toggle sent during that reset can reach clk_core
  // after it; a load without a transfer is reloaded before the next one.
  assign config_load  = !ring_copy_reset
                      && !core_copy_reset
                      && config_idle
                      && (config_write || config_write_pending || config_core_pending && !config_core_sent);
  assign config_start = config_load && !core_reset;

  always_ff @(posedge clk_ring) begin
    if (rst_ring || config_start) begin
      config_write_pending <= 1'b0;
    end else if (config_write) begin
      config_write_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (core_reset) begin
      config_core_pending <= 1'b1;
    end else if (config_core_sent && config_idle && !rst_ring) begin
      config_core_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring || core_reset) begin
      config_core_sent <= 1'b0;
    end else if (config_start && config_core_pending) begin
      config_core_sent <= 1'b1;
    end else if (config_idle) begin
      config_core_sent <= 1'b0;
    end
  end

  // The request reloads from the synchronized acknowledge at a ring reset, so that a ring
  // reset alone never shows clk_core a toggle.
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      config_request <= config_ack_sync;
    end else if (config_start) begin
      config_request <= ~config_request;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (config_load) begin
      config_hold <= config_write ? {config_write_value[31:8], config_write_value[0]}
                                  : {config_value[31:8], config_value[0]};
    end
  end

  // status transfer, ring side
  elara_sync u_status_request_sync (
    .clk      (clk_ring),
    .rst      (1'b0),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // The acknowledge is cleared by the edge-timed reset, in the same cycle as the copy
  // enable is held, so that the clear cannot look like a new request.
  always_ff @(posedge clk_ring) begin
    if (ring_copy_reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  // The copy has no reset, so a read just after a ring reset returns the last status
  // sampled rather than zeros.
  always_ff @(posedge clk_ring) begin
    if (!ring_copy_reset && status_request_sync != status_ack) begin
      status_copy <= status_hold;
    end
  end

  // clk_core side
  elara_ring_core_side #(
    .CONFIG_BITS (CONFIG_BITS),
    .STATUS_BITS (STATUS_BITS)
  ) u_core_side (
    .clk_free                 (clk_free),
    .rst                      (rst),
    .rst_ring_n               (rst_ring_n),
    .config_request           (config_request),
    .config_hold              (config_hold),
    .config_ack               (config_ack),
    .status_ack               (status_ack),
    .status_request           (status_request),
    .status_hold              (status_hold),
    .config_gate              (config_gate),
    .config_ack_interval      (config_ack_interval),
    .config_replay_timeout    (config_replay_timeout),
    .config_loaded            (config_loaded),
    .config_busy              (config_busy),
    .status_link_up           (status_link_up),
    .status_replaying         (status_replaying),
    .status_replays           (status_replays),
    .status_discarding        (status_discarding),
    .status_link_errors       (status_link_errors),
    .status_unknown_responses (status_unknown_responses),
    .status_read_latency      (status_read_latency),
    .status_error_address     (status_error_address),
    .status_error_count       (status_error_count),
    .status_read_credits      (status_read_credits),
    .status_write_credits     (status_write_credits),
    .status_queue_occupancy   (status_queue_occupancy)
  );

endmodule
