// The RX parser registers each half-flit from the RX FIFO, computes its CRC from that
// register, and decides each flit against the link rules in the next stage. A normal
// control flit is accepted where one is expected when it carries the arrival number and
// checks, unsequenced flits are accepted on their own CRC in every state, and anything else
// is a link error that starts discarding and a replay request. Data flits wait in two
// buffers of three flits until the control flit that covers them is accepted.
module elara_rx_parser (
  input  logic                clk,
  input  logic                rst,

  // RX FIFO
  input  logic                rxq_valid,
  input  logic                rxq_first,
  input  logic                rxq_control,
  input  logic [255:0]        rxq_data,
  input  logic                rxq_framing_error,

  // link state and the framer
  input  logic [7:0]          init_token,
  input  logic                init_sent,
  output logic                link_up,
  output logic [7:0]          rx_ack,
  output logic                rx_replay_request,
  output logic                rx_ack_update,
  output logic                dimm_ack_valid,
  output logic [7:0]          dimm_ack,
  output logic                dimm_replay_request,

  // credits
  output logic                credit_valid,
  output logic [3:0]          credit_read,
  output logic [3:0]          credit_write,

  // read return
  output logic                announce_valid,
  output logic                announce_buffer,
  output logic [1:0]          announce_count,
  output logic [2:0][6:0]     announce_tag,
  output logic [2:0]          announce_error,
  output logic [2:0][15:0]    announce_meta,
  output logic                release_valid,
  output logic                release_buffer,
  output logic [2:0]          done_valid,
  output logic [2:0][5:0]     done_tag,
  output logic                decision_pending,
  input  logic                hold_read_buffer,
  input  logic [1:0]          hold_read_entry,
  input  logic                hold_read_half,
  output logic [255:0]        hold_read_data,

  // status and clocking
  output logic                status_discarding,
  output logic [15:0]         status_link_errors,
  output logic                rxparse_busy
);

  localparam logic [255:0] CRC_FIELD = {48'd0, 32'hFFFF_FFFF, 176'd0};

  // stage 0: input register
  logic         p0_valid;
  logic         p0_first;
  logic         p0_control;
  logic [255:0] p0_data;
  logic         p0_framing;

  // stage 1: CRC results and decision
  logic         p1_valid;
  logic         p1_first;
  logic         p1_control;
  logic [255:0] p1_data;
  logic         p1_framing;
  logic         p1_chain_ok;
  logic         p1_fresh_ok;

  // CRC registers
  logic [255:0] crc_data;
  logic [31:0]  crc_chain;
  logic [31:0]  crc_chain_before;
  logic [31:0]  crc_fresh;
  logic [31:0]  chain_out;
  logic [31:0]  fresh_out;
  logic [31:0]  fresh_in;

  // first-half slot fields
  logic [1:0][3:0]  head_opcode;
  logic [1:0][6:0]  head_tag;
  logic [1:0]       head_error;
  logic [1:0][15:0] head_meta;

  // flit fields at the decision
  logic [2:0][3:0]  slot_opcode;
  logic [2:0][6:0]  slot_tag;
  logic [2:0]       slot_error;
  logic [2:0][15:0] slot_meta;
  logic [2:0]       slot_read;
  logic [2:0]       slot_done;
  logic             slots_legal;
  logic [7:0]       field_seq;
  logic [7:0]       field_ack;
  logic             field_replay;
  logic [1:0]       field_run;
  logic [1:0]       field_kind;
  logic [3:0]       field_read_credits;
  logic [3:0]       field_write_credits;

  // receiver state
  logic [7:0]   expected;
  logic [7:0]   arrival;
  logic [1:0]   accepted_run;
  logic [1:0]   run_position;
  logic         fill_buffer;
  logic         discarding;
  logic [7:0]   drop_remaining;
  logic [15:0]  link_errors;

  // decision terms
  logic         control_end;
  logic         data_end;
  logic         in_run;
  logic         dropping;
  logic         live;
  logic         unsequenced;
  logic         take_init;
  logic         take_replay;
  logic         take_ack_only;
  logic         take_normal;
  logic         drop_flit;
  logic         link_error;
  logic [7:0]   replay_distance;
  logic         hold_write;

  logic [255:0] hold [2][3][2];

  // stage 0
  always_ff @(posedge clk) begin
    if (rst) begin
      p0_valid   <= 1'b0;
      p0_framing <= 1'b0;
    end else begin
      p0_valid   <= rxq_valid;
      p0_framing <= rxq_framing_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rxq_valid) begin
      p0_first   <= rxq_first;
      p0_control <= rxq_control;
      p0_data    <= rxq_data;
    end
  end

  // CRC, with the field of a control flit's second half counted as zero. The chain
  // register is preset after every control flit whatever its fate, which leaves it right
  // for the flit after a replay too, because a replay resumes behind a control flit. An
  // acknowledge-only flit is the exception: it may sit inside a run and is not part of the
  // run's CRC, so the chain goes back to where it stood before the flit's first half.
  assign crc_data = (p0_control && !p0_first) ? p0_data & ~CRC_FIELD : p0_data;
  assign fresh_in = p0_first ? elara_pkg::CRC_PRESET : crc_fresh;

  elara_crc32_256 u_crc (
    .data_in   (crc_data),
    .chain_in  (crc_chain),
    .fresh_in  (fresh_in),
    .chain_out (chain_out),
    .fresh_out (fresh_out)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_chain <= elara_pkg::CRC_PRESET;
    end else if (p0_valid) begin
      if (p0_control && !p0_first) begin
        crc_chain <= p0_data[176 + elara_pkg::TR_KIND_LSB +: 2] == elara_pkg::KIND_ACK ? crc_chain_before
                                                                                       : elara_pkg::CRC_PRESET;
      end else begin
        crc_chain <= chain_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid && p0_control && p0_first) begin
      crc_chain_before <= crc_chain;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_valid) begin
      crc_fresh   <= fresh_out;
      p1_chain_ok <= chain_out == p0_data[207:176];
      p1_fresh_ok <= fresh_out == p0_data[207:176];
      p1_first    <= p0_first;
      p1_control  <= p0_control;
      p1_data     <= p0_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid   <= 1'b0;
      p1_framing <= 1'b0;
    end else begin
      p1_valid   <= p0_valid;
      p1_framing <= p0_framing;
    end
  end

  // slot fields of the first half wait for the second
  always_ff @(posedge clk) begin
    if (p1_valid && p1_first && p1_control) begin
      for (int i = 0; i < 2; i++) begin
        head_opcode[i] <= p1_data[144 * i + elara_pkg::SLOT_OPCODE_LSB +: 4];
        head_tag[i]    <= p1_data[144 * i + elara_pkg::SLOT_TAG_LSB +: 7];
        head_error[i]  <= p1_data[144 * i + elara_pkg::SLOT_STATUS_LSB];
        head_meta[i]   <= p1_data[144 * i + elara_pkg::SLOT_RMETA_LSB +: 16];
      end
    end
  end

  // fields of the second half (trailer bit t is bit 176 + t of the half)
  always_comb begin
    slot_opcode[1:0] = head_opcode;
    slot_tag[1:0]    = head_tag;
    slot_error[1:0]  = head_error;
    slot_meta[1:0]   = head_meta;
    slot_opcode[2]   = p1_data[32 + elara_pkg::SLOT_OPCODE_LSB +: 4];
    slot_tag[2]      = p1_data[32 + elara_pkg::SLOT_TAG_LSB +: 7];
    slot_error[2]    = p1_data[32 + elara_pkg::SLOT_STATUS_LSB];
    slot_meta[2]     = p1_data[32 + elara_pkg::SLOT_RMETA_LSB +: 16];
    for (int i = 0; i < 3; i++) begin
      slot_read[i] = slot_opcode[i] == elara_pkg::OP_READ_DATA;
      slot_done[i] = slot_opcode[i] == elara_pkg::OP_WRITE_DONE;
    end
  end

  assign slots_legal         = &(slot_read | slot_done | {slot_opcode[2] == 4'd0, slot_opcode[1] == 4'd0, slot_opcode[0] == 4'd0});
  assign field_seq           = p1_data[176 + elara_pkg::TR_SEQ_LSB +: 8];
  assign field_ack           = p1_data[176 + elara_pkg::TR_ACK_LSB +: 8];
  assign field_replay        = p1_data[176 + elara_pkg::TR_REPLAY_REQ];
  assign field_run           = p1_data[176 + elara_pkg::TR_RUN_LSB +: 2];
  assign field_kind          = p1_data[176 + elara_pkg::TR_KIND_LSB +: 2];
  assign field_read_credits  = p1_data[176 + elara_pkg::TR_RCREDIT_LSB +: 4];
  assign field_write_credits = p1_data[176 + elara_pkg::TR_WCREDIT_LSB +: 4];

  // decision
  assign control_end     = p1_valid && p1_control && !p1_first;
  assign data_end        = p1_valid && !p1_control && !p1_first;
  assign in_run          = run_position != accepted_run;
  assign dropping        = drop_remaining != 8'd0;
  assign live            = link_up && !discarding;
  assign unsequenced     = field_kind != elara_pkg::KIND_NORMAL && p1_fresh_ok;
  assign replay_distance = expected - field_seq;

  // An answer that arrives before our first initialization flit after a reset belongs to
  // one sent before the reset, so it must not bring the link up.
  assign take_init     = control_end && !link_up && unsequenced && field_kind == elara_pkg::KIND_INIT
                      && init_sent && field_ack == init_token;
  assign take_replay   = control_end && link_up && unsequenced && field_kind == elara_pkg::KIND_REPLAY
                      && replay_distance <= 8'(elara_pkg::REPLAY_FLITS);
  assign take_ack_only = control_end && link_up && unsequenced && field_kind == elara_pkg::KIND_ACK;
  assign take_normal   = control_end && live && !unsequenced && !dropping && !in_run
                      && field_kind == elara_pkg::KIND_NORMAL && p1_chain_ok && field_seq == arrival
                      && slots_legal;
  // While re-sent flits are dropped, a control flit is counted by its kind field, since a
  // dropped flit's CRC is chained from a point we did not see. A flit that claims to be
  // unsequenced and fails its CRC is a link error then too.
  assign drop_flit     = live && dropping && (control_end && field_kind == elara_pkg::KIND_NORMAL || data_end);
  assign link_error    = live && (p1_framing
                      || control_end && !unsequenced && !take_normal && !drop_flit
                      || data_end && !in_run && !dropping);
  assign hold_write    = p1_valid && !p1_control && live && !dropping && in_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up        <= 1'b0;
      expected       <= 8'd0;
      arrival        <= 8'd0;
      accepted_run   <= 2'd0;
      run_position   <= 2'd0;
      fill_buffer    <= 1'b1;
      discarding     <= 1'b0;
      drop_remaining <= 8'd0;
      link_errors    <= 16'd0;
    end else begin
      if (take_init) begin
        link_up <= 1'b1;
      end

      if (take_normal) begin
        expected     <= field_seq + 8'd1;
        arrival      <= field_seq + 8'd1;
        accepted_run <= field_run;
        run_position <= 2'd0;
        if (field_run != 2'd0) begin
          fill_buffer <= !fill_buffer;
        end
      end

      if (hold_write && !p1_first) begin
        run_position <= run_position + 2'd1;
        arrival      <= arrival + 8'd1;
      end

      if (drop_flit) begin
        drop_remaining <= drop_remaining - 8'd1;
      end

      // A replay resumes just behind the last accepted control flit, so the run that it
      // announced is expected again from its start.
      if (take_replay) begin
        discarding     <= 1'b0;
        drop_remaining <= replay_distance;
        arrival        <= expected;
        run_position   <= 2'd0;
      end

      if (link_error) begin
        discarding   <= 1'b1;
        run_position <= 2'd0;
        if (link_errors != 16'hFFFF) begin
          link_errors <= link_errors + 16'd1;
        end
      end
    end
  end

  // hold buffers
  always_ff @(posedge clk) begin
    if (hold_write) begin
      hold[fill_buffer][run_position][!p1_first] <= p1_data;
    end
  end

  assign hold_read_data = hold[hold_read_buffer][hold_read_entry][hold_read_half];

  // outputs of an accepted flit
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid    <= 1'b0;
      announce_valid  <= 1'b0;
      release_valid   <= 1'b0;
      done_valid      <= 3'b000;
      dimm_ack_valid  <= 1'b0;
      rx_ack_update   <= 1'b0;
    end else begin
      credit_valid    <= take_normal;
      announce_valid  <= take_normal && field_run != 2'd0;
      release_valid   <= take_normal && accepted_run != 2'd0;
      done_valid      <= take_normal ? slot_done : 3'b000;
      dimm_ack_valid  <= take_normal || take_replay || take_ack_only;
      // an accepted replay counts as an advance, so the sender hears our acknowledgement again
      rx_ack_update   <= take_normal || take_replay || link_error;
    end
  end

  always_ff @(posedge clk) begin
    if (take_normal) begin
      credit_read     <= field_read_credits;
      credit_write    <= field_write_credits;
      announce_buffer <= !fill_buffer;
      release_buffer  <= fill_buffer;
      for (int i = 0; i < 3; i++) begin
        done_tag[i] <= slot_tag[i][5:0];
      end
    end
    if (take_normal || take_replay || take_ack_only) begin
      dimm_ack            <= field_ack;
      dimm_replay_request <= field_replay;
    end
  end

  // read data slots packed in slot order, one for each data flit of the run
  always_ff @(posedge clk) begin
    if (take_normal) begin
      announce_count <= 2'(slot_read[0] + slot_read[1] + slot_read[2]);
      announce_tag   <= '0;
      announce_error <= '0;
      announce_meta  <= '0;
      if (slot_read[0]) begin
        announce_tag[0]   <= slot_tag[0];
        announce_error[0] <= slot_error[0];
        announce_meta[0]  <= slot_meta[0];
      end
      if (slot_read[1]) begin
        announce_tag[2'(slot_read[0])]   <= slot_tag[1];
        announce_error[2'(slot_read[0])] <= slot_error[1];
        announce_meta[2'(slot_read[0])]  <= slot_meta[1];
      end
      if (slot_read[2]) begin
        announce_tag[2'(slot_read[0]) + 2'(slot_read[1])]   <= slot_tag[2];
        announce_error[2'(slot_read[0]) + 2'(slot_read[1])] <= slot_error[2];
        announce_meta[2'(slot_read[0]) + 2'(slot_read[1])]  <= slot_meta[2];
      end
    end
  end

  assign rx_ack            = expected - 8'd1;
  assign rx_replay_request = discarding;
  assign decision_pending  = control_end;
  assign status_discarding = discarding;
  assign status_link_errors = link_errors;
  assign rxparse_busy      = rxq_valid || p0_valid || p1_valid || p0_framing || p1_framing || credit_valid
                          || dimm_ack_valid || rx_ack_update || discarding || link_up && in_run;

endmodule
