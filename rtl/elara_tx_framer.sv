// In every cycle one half-flit may enter the framer's pipeline, either from the packer,
// or as part of an unsequenced flit that we make ourselves (initialization, replay,
// acknowledge-only), or read back from the replay buffer. Which source owns the next
// cycle is decided a cycle ahead, so pack_ready is a register. Stage A fills the sequence,
// acknowledge and replay request fields and feeds the CRC, and stage B inserts the CRC,
// writes the TX FIFO and stores each sequenced half in the replay buffer. A re-sent control
// flit leaves stage B with the current acknowledgement and replay request and its CRC
// corrected for them.
module elara_tx_framer (
  input  logic         clk,
  input  logic         rst,

  // packer
  input  logic         pack_valid,
  input  logic         pack_first,
  input  logic         pack_control,
  input  logic [255:0] pack_data,
  output logic         pack_ready,
  input  logic         pack_start_next,
  input  logic         pack_busy,

  // receiver
  input  logic         link_up,
  output logic [7:0]   init_token,
  output logic         init_sent,
  input  logic [7:0]   rx_ack,
  input  logic         rx_replay_request,
  input  logic         rx_ack_update,
  input  logic         dimm_ack_valid,
  input  logic [7:0]   dimm_ack,
  input  logic         dimm_replay_request,
  input  logic         read_answered,
  input  logic [2:0]   writes_answered,
  input  logic         decision_pending,

  // configuration
  input  logic [7:0]   config_ack_interval,
  input  logic [15:0]  config_replay_timeout,

  // TX FIFO
  output logic         txq_valid,
  output logic         txq_first,
  output logic         txq_control,
  output logic [255:0] txq_data,
  input  logic [4:0]   txq_free,
  input  logic         txfifo_busy,

  // status and clocking
  output logic         status_link_up,
  output logic         status_replaying,
  output logic [15:0]  status_replays,
  output logic         txframe_busy
);

  // half-flit bit positions of the trailer fields (trailer bit t is bit 176 + t)
  localparam int CRC_LSB    = 176 + elara_pkg::TR_CRC_LSB;
  localparam int SEQ_LSB    = 176 + elara_pkg::TR_SEQ_LSB;
  localparam int ACK_LSB    = 176 + elara_pkg::TR_ACK_LSB;
  localparam int REPLAY_BIT = 176 + elara_pkg::TR_REPLAY_REQ;
  localparam int RUN_LSB    = 176 + elara_pkg::TR_RUN_LSB;
  localparam int KIND_LSB   = 176 + elara_pkg::TR_KIND_LSB;

  localparam int HOLDOFF_BITS = $clog2(elara_pkg::REPLAY_HOLDOFF + 1);

  // CRC columns of the acknowledge and replay request bits of half 1. With a zero preset
  // the CRC is linear in the message, and these bits are followed only by the rest of
  // half 1, so changing them changes the CRC by the XOR of their columns.
  function automatic logic [8:0][31:0] trailer_columns();
    logic [31:0]      column;
    logic [8:0][31:0] columns;
    column  = elara_pkg::CRC_POLY;
    columns = '0;
    for (int i = 0; i < 256; i++) begin
      if (i >= ACK_LSB && i <= REPLAY_BIT) begin
        columns[i - ACK_LSB] = column;
      end
      column = {column[30:0], 1'b0} ^ (column[31] ? elara_pkg::CRC_POLY : 32'h0);
    end
    return columns;
  endfunction

  localparam logic [8:0][31:0] TRAILER_COLUMNS = trailer_columns();

  function automatic logic [31:0] trailer_crc(logic [8:0] trailer);
    logic [31:0] crc;
    crc = '0;
    for (int i = 0; i < 9; i++) begin
      crc = crc ^ (trailer[i] ? TRAILER_COLUMNS[i] : 32'h0);
    end
    return crc;
  endfunction

  // slot owners, decided a cycle ahead
  logic         gen_slot;
  logic         gen_half;
  logic [1:0]   gen_kind;
  logic         read_slot;
  logic         read_half;
  logic [7:0]   read_sequence;

  // sequence state
  logic [7:0]   next_sequence;
  logic [7:0]   flit_sequence;
  logic [7:0]   acked;
  logic [7:0]   unacked;
  logic [127:0] control_bits;
  logic [1:0]   run_remaining;
  logic         close_pending;
  logic         close_upcoming;
  logic [8:0]   outstanding;

  // replay and link timers
  logic         replay_pending;
  logic         replaying;
  logic         replay_reading;
  logic [HOLDOFF_BITS-1:0] holdoff;
  logic [15:0]  timeout_count;
  logic [15:0]  timeout_limit;
  logic [15:0]  replays;
  logic [9:0]   init_timer;
  logic         init_due;
  logic         ack_due;
  logic [7:0]   ack_timer;
  logic [7:0]   ack_limit;

  // pipeline
  logic         a_valid;
  logic         a_first;
  logic         a_control;
  logic         a_sequenced;
  logic         a_from_replay;
  logic [6:0]   a_sequence;
  logic [255:0] a_data;
  logic [8:0]   a_trailer;
  logic         b_valid;
  logic         b_first;
  logic         b_control;
  logic         b_insert;
  logic         b_store;
  logic         b_refresh;
  logic [8:0]   b_trailer;
  logic [31:0]  b_trailer_crc;
  logic [6:0]   b_sequence;
  logic [255:0] b_data;
  logic [31:0]  sequence_crc;
  logic [31:0]  unsequenced_crc;
  logic [31:0]  insert_crc;
  logic [31:0]  chain_out;
  logic [31:0]  fresh_out;
  logic [31:0]  fresh_in;
  logic [255:0] replay_data;
  logic [63:0]  u_replay_0_data;
  logic [63:0]  u_replay_1_data;
  logic [63:0]  u_replay_2_data;
  logic [63:0]  u_replay_3_data;
  logic [4:0]   reserved;

  // this cycle
  logic         pack_take;
  logic         pack_start;
  logic         gen_start;
  logic         read_start;
  logic         flit_start;
  logic         boundary;
  logic signed [5:0] room;
  logic         room_for_flit;
  logic         room_for_two;
  logic         entries_for_control;
  logic         pack_can_go;
  logic         idle_fill;
  logic         ack_deadline;
  logic         start_replay_flit;
  logic         start_read;
  logic         end_replay;
  logic         start_ack_only;
  logic         start_init;
  logic         choose_init;
  logic         choose_ack_only;
  logic         ack_due_upcoming;
  logic         pack_next;
  logic         ack_accept;
  logic         ack_check_valid;
  logic [7:0]   ack_check_value;
  logic [7:0]   ack_freed;
  logic [8:0]   ack_remaining;
  logic [255:0] gen_data;
  logic [7:0]   gen_sequence_field;
  logic [1:0]   slot_commands;
  logic [2:0]   answers;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic         awake;
  logic [1:0]   run_upcoming;
  logic [7:0]   read_upcoming;

  // slot use in this cycle
  assign pack_take  = pack_valid && pack_ready;
  assign pack_start = pack_take && pack_first;
  assign gen_start  = gen_slot && !gen_half;
  assign read_start = read_slot && !read_half;
  assign flit_start = pack_start || gen_start || read_start;
  assign boundary   = !pack_start && !gen_start && !read_start;

  // Room counts the FIFO entries free as the write side sees them, less the halves
  // already committed to the pipeline. Reads only add room, so this never overstates it.
  assign room          = $signed({1'b0, txq_free}) - $signed({1'b0, reserved});
  assign room_for_flit = flit_start ? room >= 6'sd4 : room >= 6'sd2;
  assign room_for_two  = flit_start ? room >= 6'sd6 : room >= 6'sd4;

  // next flit choice, from the run and replay position as they stand after this cycle
  always_comb begin
    run_upcoming = run_remaining;
    if (pack_take && !pack_first) begin
      if (pack_control) begin
        run_upcoming = pack_data[RUN_LSB +: 2];
      end else if (run_remaining != 2'd0) begin
        run_upcoming = run_remaining - 2'd1;
      end
    end
  end

  // after a run's last data flit only the packer's closing control flit may follow
  always_comb begin
    close_upcoming = close_pending;
    if (pack_take && !pack_first) begin
      close_upcoming = !pack_control && run_remaining == 2'd1;
    end
  end

  assign read_upcoming       = read_sequence + 8'(read_slot && read_half);
  assign entries_for_control = unacked + 8'(pack_start) <= 8'd123;
  assign pack_can_go         = link_up && !replay_pending && !replaying
                            && (run_upcoming != 2'd0 || entries_for_control);
  assign idle_fill           = (outstanding != 9'd0 || unacked != 8'd0) && !(pack_start_next && pack_can_go) && room_for_two;
  assign ack_due_upcoming    = ack_due && !(pack_take && pack_control && !pack_first);
  assign ack_deadline        = ack_due_upcoming && ack_timer >= ack_limit && !((pack_valid || pack_busy) && pack_can_go);
  assign start_init          = !link_up && init_due && room_for_flit;
  assign start_replay_flit   = link_up && replay_pending && room_for_flit;
  assign start_read          = replay_reading && read_upcoming != next_sequence && room_for_flit;
  assign end_replay          = replay_reading && read_upcoming == next_sequence;
  // Acknowledge-only flits go between runs, at any boundary of a replay when one is owed,
  // and ahead of a run's closing control flit while rule 2 holds that flit back.
  assign start_ack_only      = link_up && !replay_pending && room_for_flit
                            && (replaying ? ack_deadline
                                          : run_upcoming == 2'd0 && (!close_upcoming || !entries_for_control)
                                            && (ack_deadline || idle_fill));
  assign pack_next           = pack_can_go && room_for_flit;
  assign choose_init         = boundary && start_init;
  assign choose_ack_only     = boundary && !start_replay_flit && start_ack_only;

  // unsequenced flit contents
  always_comb begin
    case (gen_kind)
      elara_pkg::KIND_INIT:   gen_sequence_field = init_token;
      elara_pkg::KIND_REPLAY: gen_sequence_field = acked + 8'd1;
      default:                gen_sequence_field = 8'd0;
    endcase
    gen_data = '0;
    if (gen_half) begin
      gen_data[SEQ_LSB +: 8]   = gen_sequence_field;
      gen_data[ACK_LSB +: 8]   = rx_ack;
      gen_data[REPLAY_BIT]     = rx_replay_request;
      gen_data[KIND_LSB +: 2]  = gen_kind;
    end
  end

  // slot owners for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      pack_ready <= 1'b0;
      gen_slot   <= 1'b0;
      gen_half   <= 1'b0;
      gen_kind   <= elara_pkg::KIND_INIT;
      read_slot  <= 1'b0;
      read_half  <= 1'b0;
    end else begin
      pack_ready <= 1'b0;
      gen_slot   <= 1'b0;
      gen_half   <= 1'b0;
      read_slot  <= 1'b0;
      read_half  <= 1'b0;
      if (pack_start) begin
        pack_ready <= 1'b1;
      end else if (gen_start) begin
        gen_slot <= 1'b1;
        gen_half <= 1'b1;
      end else if (read_start) begin
        read_slot <= 1'b1;
        read_half <= 1'b1;
      end else if (start_init) begin
        gen_slot <= 1'b1;
        gen_kind <= elara_pkg::KIND_INIT;
      end else if (start_replay_flit) begin
        gen_slot <= 1'b1;
        gen_kind <= elara_pkg::KIND_REPLAY;
      end else if (start_ack_only) begin
        // during a replay an owed acknowledgement goes ahead of the re-sent flits
        gen_slot <= 1'b1;
        gen_kind <= elara_pkg::KIND_ACK;
      end else if (start_read) begin
        read_slot <= 1'b1;
      end else begin
        // The packer is offered the cycle only while every region it needs is clocked,
        // so a half it hands over is never missed by a sleeping framer.
        pack_ready <= pack_next && awake;
      end
    end
  end

  assign awake = txframe_busy || pack_busy || txfifo_busy;

  // sequence numbers and runs
  always_ff @(posedge clk) begin
    if (pack_start) begin
      control_bits[next_sequence[6:0]] <= pack_control;
    end
  end

  // An acknowledgement is checked a cycle after it arrives, for timing. They come at most
  // one a flit, so the next one always sees the acked number that this one left.
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_check_valid <= 1'b0;
    end else begin
      ack_check_valid <= dimm_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dimm_ack_valid) begin
      ack_check_value <= dimm_ack;
      ack_freed       <= dimm_ack - acked;
    end
  end

  assign ack_remaining = {1'b0, unacked} - {1'b0, ack_freed};
  assign ack_accept    = ack_check_valid && ack_freed != 8'd0 && !ack_remaining[8];

  always_comb begin
    slot_commands = 2'd0;
    if (pack_take && pack_control) begin
      if (pack_first) begin
        slot_commands = 2'(pack_data[3:0] == elara_pkg::OP_READ || pack_data[3:0] == elara_pkg::OP_WRITE)
                      + 2'(pack_data[147:144] == elara_pkg::OP_READ || pack_data[147:144] == elara_pkg::OP_WRITE);
      end else begin
        slot_commands = 2'(pack_data[35:32] == elara_pkg::OP_READ || pack_data[35:32] == elara_pkg::OP_WRITE);
      end
    end
  end

  // reads released and writes done, as the read return and the parser report them
  assign answers = 3'(read_answered) + 3'(writes_answered[0]) + 3'(writes_answered[1]) + 3'(writes_answered[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_sequence <= 8'd0;
      flit_sequence <= 8'd0;
      acked         <= 8'd255;
      unacked       <= 8'd0;
      run_remaining <= 2'd0;
      close_pending <= 1'b0;
      outstanding   <= 9'd0;
    end else begin
      if (pack_start) begin
        next_sequence <= next_sequence + 8'd1;
        flit_sequence <= next_sequence;
      end
      if (ack_accept) begin
        acked <= ack_check_value;
      end
      unacked <= (ack_accept ? ack_remaining[7:0] : unacked) + 8'(pack_start);
      run_remaining <= run_upcoming;
      close_pending <= close_upcoming;
      if (outstanding + 9'(slot_commands) < 9'(answers)) begin
        outstanding <= 9'd0;
      end else begin
        outstanding <= outstanding + 9'(slot_commands) - 9'(answers);
      end
    end
  end

  // replay control
  assign timeout_limit = config_replay_timeout < 16'd64 ? 16'd64 : config_replay_timeout;

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_pending <= 1'b0;
      replaying      <= 1'b0;
      replay_reading <= 1'b0;
      holdoff        <= '0;
      timeout_count  <= 16'd0;
      replays        <= 16'd0;
      read_sequence  <= 8'd0;
    end else begin
      if (boundary && start_replay_flit) begin
        replay_pending <= 1'b0;
        replaying      <= 1'b1;
        if (replays != 16'hFFFF) begin
          replays <= replays + 16'd1;
        end
      end else if (!replay_pending && !replaying && link_up
                   && (dimm_ack_valid && dimm_replay_request && holdoff == '0
                       || timeout_count >= timeout_limit)) begin
        replay_pending <= 1'b1;
      end

      // the replay flit's second half names the first flit we send again
      if (gen_slot && gen_half && gen_kind == elara_pkg::KIND_REPLAY) begin
        replay_reading <= 1'b1;
        read_sequence  <= acked + 8'd1;
      end else if (read_slot && read_half) begin
        read_sequence <= read_sequence + 8'd1;
      end else if (boundary && end_replay) begin
        replay_reading <= 1'b0;
        replaying      <= 1'b0;
      end

      if (boundary && end_replay) begin
        holdoff <= HOLDOFF_BITS'(elara_pkg::REPLAY_HOLDOFF);
      end else if (holdoff != '0) begin
        holdoff <= holdoff - 1'b1;
      end

      if (unacked == 8'd0 || ack_accept || replaying || replay_pending) begin
        timeout_count <= 16'd0;
      end else if (timeout_count != 16'hFFFF) begin
        timeout_count <= timeout_count + 16'd1;
      end
    end
  end

  // Initialization and acknowledgement timers. A replay request of our receiver keeps
  // re-arming the acknowledgement, so it is repeated every ACK_INTERVAL while it is set.
  // The timer runs from the first advance or request that owes a control flit, and no
  // later one holds it, so that the flit leaves within ACK_INTERVAL of the first.
  assign ack_limit = config_ack_interval > 8'd8 ? config_ack_interval - 8'd8 : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_token <= 8'd0;
      init_timer <= 10'd0;
      init_due   <= 1'b0;
      init_sent  <= 1'b0;
      ack_due    <= 1'b0;
      ack_timer  <= 8'd0;
    end else begin
      // The first initialization flit also waits INIT_RETRY cycles after the reset, so that
      // an answer to one sent before the reset has drained and cannot bring the link up.
      if (choose_init) begin
        init_due   <= 1'b0;
        init_sent  <= 1'b1;
        init_timer <= 10'd0;
      end else if (!link_up && !init_due) begin
        init_timer <= init_timer + 10'd1;
        if (init_timer == 10'(elara_pkg::INIT_RETRY - 1)) begin
          init_due <= 1'b1;
          if (init_sent) begin
            init_token <= init_token + 8'd1;
          end
        end
      end

      if (pack_take && pack_control && !pack_first || choose_ack_only) begin
        ack_due   <= 1'b0;
        ack_timer <= 8'd0;
      end else if ((rx_ack_update || rx_replay_request) && !ack_due && link_up) begin
        ack_due <= 1'b1;
      end else if (ack_due && ack_timer != 8'hFF) begin
        ack_timer <= ack_timer + 8'd1;
      end
    end
  end

  // stage A
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= pack_take || gen_slot || read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (pack_take) begin
      a_first       <= pack_first;
      a_control     <= pack_control;
      a_sequenced   <= 1'b1;
      a_from_replay <= 1'b0;
      a_sequence    <= pack_first ? next_sequence[6:0] : flit_sequence[6:0];
      a_data        <= pack_data;
      if (pack_control && !pack_first) begin
        a_data[SEQ_LSB +: 8] <= flit_sequence;
        a_data[ACK_LSB +: 8] <= rx_ack;
        a_data[REPLAY_BIT]   <= rx_replay_request;
      end
    end else if (gen_slot) begin
      a_first       <= !gen_half;
      a_control     <= 1'b1;
      a_sequenced   <= 1'b0;
      a_from_replay <= 1'b0;
      a_data        <= gen_data;
    end else if (read_slot) begin
      a_first       <= !read_half;
      a_control     <= control_bits[read_sequence[6:0]];
      a_sequenced   <= 1'b0;
      a_from_replay <= 1'b1;
      a_trailer     <= {rx_replay_request, rx_ack};
    end
  end

  // CRC: the sequenced stream chains across runs, unsequenced flits start afresh
  assign fresh_in = a_first ? elara_pkg::CRC_PRESET : unsequenced_crc;

  elara_crc32_256 u_crc (
    .data_in   (a_data),
    .chain_in  (sequence_crc),
    .fresh_in  (fresh_in),
    .chain_out (chain_out),
    .fresh_out (fresh_out)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_crc <= elara_pkg::CRC_PRESET;
    end else if (a_valid && a_sequenced) begin
      sequence_crc <= (a_control && !a_first) ? elara_pkg::CRC_PRESET : chain_out;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid && !a_sequenced && !a_from_replay) begin
      unsequenced_crc <= fresh_out;
    end
    if (a_valid) begin
      insert_crc <= a_sequenced ? chain_out : fresh_out;
    end
  end

  // stage B
  assign replay_data = {u_replay_3_data, u_replay_2_data, u_replay_1_data, u_replay_0_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_first       <= a_first;
      b_control     <= a_control;
      b_insert      <= a_control && !a_first && !a_from_replay;
      b_store       <= a_sequenced;
      b_sequence    <= a_sequence;
      b_data        <= a_from_replay ? replay_data : a_data;
      b_refresh     <= a_from_replay && a_control && !a_first;
      b_trailer     <= a_trailer;
      b_trailer_crc <= trailer_crc(a_trailer);
    end
  end

  assign txq_valid   = b_valid;
  assign txq_first   = b_first;
  assign txq_control = b_control;

  // The replay buffer keeps the first sending, so the old trailer bits come from b_data.
  // Only their columns are summed on this path. Those of the new bits were summed in stage A.
  always_comb begin
    txq_data = b_data;
    if (b_insert) begin
      txq_data[CRC_LSB +: 32] = insert_crc;
    end
    if (b_refresh) begin
      txq_data[ACK_LSB +: 8]  = b_trailer[7:0];
      txq_data[REPLAY_BIT]    = b_trailer[8];
      txq_data[CRC_LSB +: 32] = b_data[CRC_LSB +: 32] ^ b_trailer_crc ^ trailer_crc(b_data[REPLAY_BIT:ACK_LSB]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + (flit_start ? 5'd2 : 5'd0) - (b_valid ? 5'd1 : 5'd0);
    end
  end

  // replay buffer: a cycle either stores the half leaving stage B or reads one back
  assign sram_write   = b_valid && b_store;
  assign sram_address = sram_write ? {b_sequence, !b_first} : {read_sequence[6:0], read_half};

  elara_sram_1p256x64 u_replay_0 (
    .clk          (clk),
    .chip_enable  (sram_write || read_slot),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (txq_data[63:0]),
    .read_data    (u_replay_0_data)
  );

  elara_sram_1p256x64 u_replay_1 (
    .clk          (clk),
    .chip_enable  (sram_write || read_slot),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (txq_data[127:64]),
    .read_data    (u_replay_1_data)
  );

  elara_sram_1p256x64 u_replay_2 (
    .clk          (clk),
    .chip_enable  (sram_write || read_slot),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (txq_data[191:128]),
    .read_data    (u_replay_2_data)
  );

  elara_sram_1p256x64 u_replay_3 (
    .clk          (clk),
    .chip_enable  (sram_write || read_slot),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (txq_data[255:192]),
    .read_data    (u_replay_3_data)
  );

  // status and clocking
  assign status_link_up   = link_up;
  assign status_replaying = replay_pending || replaying;
  assign status_replays   = replays;
  assign txframe_busy     = !link_up || pack_valid || gen_slot || read_slot || a_valid || b_valid
                         || replay_pending || replaying || holdoff != '0 || ack_due || unacked != 8'd0
                         || outstanding != 9'd0 || decision_pending || answers != 3'd0 || dimm_ack_valid || ack_check_valid
                         || rx_ack_update;

endmodule
