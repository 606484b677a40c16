// Buffered DIMM at the far end of the link: link rules, memory, credits and fault injection
module elara_dimm
  import elara_pkg::*;
  import elara_link::*;
(
  input  logic         clk_txphy,
  input  logic         clk_rxphy,
  input  logic         rst_rxphy_n,
  input  logic         phy_tx_valid,
  input  logic         phy_tx_first,
  input  logic         phy_tx_control,
  input  logic [255:0] phy_tx_data,
  output logic         phy_rx_valid,
  output logic         phy_rx_first,
  output logic         phy_rx_control,
  output logic [255:0] phy_rx_data
);

  // Settings, written by the testbench

  real tx_period = 1.25;
  real rx_period = 1.25;
  int  read_capacity = 16;
  int  write_capacity = 16;
  int  delay_min = 0;
  int  delay_max = 0;
  bit  hold_read_credits = 0;
  bit  hold_write_credits = 0;
  int  read_credit_budget = 0;
  int  write_credit_budget = 0;
  int  gap_percent = 0;
  bit  compensate = 0;
  int  batch_reads = 0;
  bit  fillers = 1;
  int  ack_interval = 8;
  int  replay_timeout = 700;
  bit  ack_freeze = 0;
  bit  ignore_replay_requests = 0;
  bit  lose_host_acks = 0;
  int  stray_init_ack = -1;
  bit  quiet = 0;
  bit  resume_at_reset_end = 0;
  int  resume_cycle = 1;
  bit  error_enable = 0;
  bit  error_every_read = 0;
  logic [3:0] error_match = 4'hF;
  bit  keep_old_responses = 0;
  bit  latency_mode = 0;
  int  acks_inside_runs = 0;
  int  ack_inside_run_after = 1;
  bit  verbose = 0;

  // Cycles each way between the pins and the DIMM; changed only while the link is quiet
  int  link_delay = 0;

  // host-side expectations for the checks below
  int  host_ack_interval = 32;
  int  host_replay_timeout = 512;
  bit  host_window = 1;
  int  host_error_allowance = 0;
  int  host_rr_allowance = 0;
  bit  rx_loss_window = 0;
  bit  check_host_acks = 1;

  injection_t inject_host [$];
  injection_t inject_dimm [$];
  logic [6:0] spurious_tags [$];

  // Observed state, read by the testbench

  bit     link_up = 0;
  int     epoch = 0;
  int     expected = 0;
  bit     discarding = 0;
  bit     request = 0;
  bit     replaying = 0;
  int     tx_seq = 0;
  int     last_acked = 255;
  longint host_cycle = 0;
  longint dimm_cycle = 0;
  int     host_idle_cycles = 0;
  int     dimm_idle_cycles = 0;
  longint host_valid_halves = 0;
  longint host_data_halves = 0;
  longint dimm_valid_halves = 0;
  longint dimm_data_halves = 0;
  int     link_errors = 0;
  int     replays_sent = 0;
  int     host_replays = 0;
  int     host_inits = 0;
  logic [7:0] host_last_token = '0;
  real    host_last_init_time = 0.0;
  real    host_init_interval = 0.0;
  int     commands_received = 0;
  int     reads_received = 0;
  int     writes_received = 0;
  int     reads_in_use = 0;
  int     writes_in_use = 0;
  int     spurious_sent = 0;
  int     compensation_gaps = 0;
  int     responses_dropped = 0;
  bit     host_in_run = 0;
  bit     dimm_in_run = 0;
  bit     host_request = 0;
  real    host_replay_time = 0.0;
  int     host_ack = 0;
  bit     init_answered = 0;
  int     host_replays_in_run = 0;
  int     image_flits = 0;
  int     image_window = 0;
  bit     host_down = 0;
  real    host_down_from = 0.0;
  bit     init_since_reset = 0;
  real    host_first_init_time = 0.0;
  int     host_inits_since_reset = 0;
  real    host_request_flit_time = 0.0;
  int     read_credit_balance = 0;
  int     write_credit_balance = 0;
  bit     host_token_valid = 0;
  int     stray_inits_sent = 0;
  int     stale_replay_flits = 0;
  int     resume_seq = -1;
  int     refreshed_acks = 0;
  int     refreshed_requests = 0;
  real    host_resend_end_time = 0.0;
  int     acks_sent_inside_runs = 0;
  int     run_flits_sent = 0;

  // control flit and slot of the last command received for each tag, as 4 * flit + slot
  int     normal_flits_received = 0;
  int     read_place [128] = '{default: -1};
  int     write_place [64] = '{default: -1};

  // Received from the host

  typedef struct {
    bit           write;
    logic [6:0]   tag;
    logic [33:0]  addr;
    logic [15:0]  meta;
    logic [63:0]  mask;
    bit           has_data;
    logic [511:0] data;
  } dimm_command_t;

  typedef struct {
    bit           read;
    bit           spurious;
    logic [6:0]   tag;
    logic [33:0]  addr;
    logic [511:0] data;
    logic [15:0]  meta;
    bit           error;
    real          ready_time;
    int           epoch;
  } response_t;

  dimm_command_t commands [$];
  response_t     responses [$];
  logic [527:0]  memory [logic [33:0]];

  // receiver state
  int          arrival = 0;
  int          run_left = 0;
  int          last_run = 0;
  logic [31:0] rx_crc = CRC_PRESET;
  flit_t       held [$];
  bit          resync = 0;
  flit_t       accepted_flit [256] = '{default: 0};
  bit          accepted_control [256] = '{default: 0};
  bit          accepted_valid [256] = '{default: 0};

  // sender state
  typedef struct {
    flit_t      flit;
    bit         control;
    bit         normal;
    bit         intact_once;
    logic [6:0] cover_tags [3];
    int         cover_count;
    logic [6:0] done_tags [3];
    int         done_count;
    bit         isolated;
    int         epoch;
    int         group;
  } sent_t;

  sent_t       sent [256];
  flit_t       run_data [$];
  logic [31:0] tx_crc = CRC_PRESET;
  logic [6:0]  pending_cover [$];
  bit          pending_cover_isolated = 0;
  bit          replay_pending = 0;
  int          replay_next = 0;
  logic [31:0] replay_crc = CRC_PRESET;
  real         holdoff_until = 0.0;
  real         last_ack_advance = 0.0;
  bit          ack_due = 0;
  real         ack_due_since = 0.0;
  int          last_ack_sent = 255;
  int          last_intact_ack = 255;

  // Acknowledgements driven toward the host, and the one that the host has surely
  // accepted, 40 cycles and both link delays later: the pins, the host's 12 cycles to
  // its acceptance check and 20 from its TX FIFO to our sample of its answer.
  real         ack_history_time [$];
  int          ack_history_value [$];
  int          host_ack_floor = 255;
  real         last_intact_ack_time = 0.0;
  real         last_request_sent_time = -1.0e9;
  real         last_replay_sent_time = -1.0e9;
  real         last_sequenced_time = -1.0e9;
  int          credit_read_pending = 0;
  int          credit_write_pending = 0;
  bit          answer_pending = 0;
  logic [7:0]  answer_token = '0;
  int          wire_out_run_left = 0;
  int          last_normal_seq = 0;
  int          cover_groups = 0;
  bit          acks_sent [256] = '{default: 0};
  bit          wire_out_close = 0;
  bit          in_flit = 0;
  logic [255:0] second_half = '0;
  bit          second_control = 0;
  bit          second_drop = 0;
  bit          flit_intact = 0;
  bit          flit_sure = 0;
  int          flit_seq = 0;
  real         flit_half0_time = 0.0;
  int          busy_cycles = 0;
  bit          reset_seen_low = 0;
  int          reset_edges = 0;

  // host flit tracking
  logic [255:0] raw_half0 = '0;
  bit          raw_control0 = 0;
  real         raw_half0_time = 0.0;
  bit          raw_have_half0 = 0;
  int          drop_action = 0;
  logic [255:0] rx_half0 = '0;
  bit          rx_have_half0 = 0;
  bit          rx_control0 = 0;
  real         rx_half0_time = 0.0;
  bit          drop_next_second = 0;
  int          wire_run_left = -1;
  bit          wire_need_control = 0;
  int          wire_next_seq = -1;
  int          wire_max_seq = -1;
  flit_t       wire_first [256] = '{default: 0};
  bit          wire_first_valid [256] = '{default: 0};
  logic [31:0] wire_crc = CRC_PRESET;
  bit          wire_crc_known = 0;
  real         host_rise_time = 0.0;
  real         last_injection_time = -1.0e9;
  real         last_toward_host_time = -1.0e9;
  bit          host_rx_clean = 0;
  bit          wire_run_resent = 0;
  bit          host_resending = 0;
  int          host_acks_in_resent_runs = 0;

  // Rule 4 during a host replay. The specification counts ACK_INTERVAL from the
  // acceptance check to the TX FIFO; at the pins we add its 12 cycles from the input
  // register to the acceptance check and 20 from a TX FIFO with 14 halves ahead to
  // the output register, since a replay keeps the FIFO full.
  localparam int REPLAY_ACK_ALLOWANCE = 12 + 20;
  int          replay_watch_seq = -1;
  real         replay_watch_time = 0.0;
  real         replay_watch_worst = 0.0;
  int          replay_watch_checks = 0;
  int          replay_watch_armed = 0;
  int          host_resent_flits = 0;
  int          ack_watch_seq [$];
  real         ack_watch_time [$];
  bit          awaiting_answer = 0;

  function automatic void fail(string message);
    elara_reference::fail({"DIMM: ", message});
  endfunction

  function automatic int seq_diff(int a, int b);
    return (a - b) & 255;
  endfunction

  function automatic logic [511:0] default_line(logic [33:0] addr);
    logic [511:0] line;
    for (int i = 0; i < 16; i++) begin
      line[32*i +: 32] = {addr[15:0], 4'(i), addr[33:22]} ^ (32'h9E37_79B9 * (i + 1));
    end
    return line;
  endfunction

  function automatic logic [527:0] memory_line(logic [33:0] addr);
    if (!memory.exists(addr)) begin
      memory[addr] = {addr[15:0] ^ 16'hA55A, default_line(addr)};
    end
    return memory[addr];
  endfunction

  // Injection selection

  function automatic bit picks(pick_t pick, flit_t f, bit control, logic [6:0] tag, bit from_host);
    logic [1:0] kind;
    kind = get_kind(f);
    case (pick)
      PICK_ANY:       return 1;
      PICK_DATA:      return !control;
      PICK_CONTROL:   return control;
      PICK_NORMAL:    return control && kind == KIND_NORMAL;
      PICK_REPLAY:    return control && kind == KIND_REPLAY;
      PICK_INIT:      return control && kind == KIND_INIT;
      PICK_ACK_ONLY:  return control && kind == KIND_ACK;
      PICK_REQUEST:   return control && get_rr(f);
      PICK_READ_SLOT: begin
        if (!control || kind != KIND_NORMAL) begin
          return 0;
        end
        for (int i = 0; i < 3; i++) begin
          logic [143:0] slot;
          slot = get_slot(f, i);
          if (slot[3:0] == OP_READ_DATA && slot[10:4] == tag) begin
            return 1;
          end
        end
        return 0;
      end
      PICK_WRITE_CONTROL: begin
        if (!control || kind != KIND_NORMAL) begin
          return 0;
        end
        for (int i = 0; i < 3; i++) begin
          logic [143:0] slot;
          slot = get_slot(f, i);
          if (slot[3:0] == OP_WRITE) begin
            return 1;
          end
        end
        return 0;
      end
      default: return 0;
    endcase
  endfunction

  // Returns the action for this flit, or -1
  function automatic int take_injection(ref injection_t queue [$], input flit_t f, input bit control,
                                       input bit whole_flit);
    if (queue.size() == 0) begin
      return -1;
    end
    if (whole_flit != (queue[0].action == DO_CORRUPT || queue[0].action == DO_LOSE)) begin
      return -1;
    end
    if (!picks(queue[0].pick, f, control, queue[0].tag, 1)) begin
      return -1;
    end
    if (queue[0].skip > 0) begin
      queue[0].skip--;
      return -1;
    end
    return int'(queue[0].action);
  endfunction

  // Link delay, one half-flit a cycle in each direction

  typedef struct packed {
    logic         valid;
    logic         first;
    logic         control;
    logic [255:0] data;
  } lane_t;

  lane_t toward_dimm [$];
  lane_t toward_host [$];
  lane_t arriving;
  lane_t sending;

  // Receiver: host to DIMM

  always @(posedge clk_txphy) begin
    real wire_time;
    lane_t pins;
    pins.valid = phy_tx_valid;
    pins.first = phy_tx_first;
    pins.control = phy_tx_control;
    pins.data = phy_tx_data;
    toward_dimm.push_back(pins);
    while (toward_dimm.size() > link_delay + 1) begin
      void'(toward_dimm.pop_front());
    end
    // Popped in an if, because Verilator 5.046 gives zero for a conditional
    // expression whose arm pops a queue of this width
    arriving = '0;
    if (toward_dimm.size() > link_delay) begin
      arriving = toward_dimm.pop_front();
    end
    wire_time = $realtime - link_delay * tx_period;
    host_cycle++;
    if (arriving.valid) begin
      host_idle_cycles = 0;
      host_valid_halves++;
      if (!arriving.control) begin
        host_data_halves++;
      end
    end else begin
      host_idle_cycles++;
    end

    // the wire as the host drove it, before any injected fault
    if (arriving.valid && arriving.first) begin
      raw_half0 = arriving.data;
      raw_control0 = arriving.control;
      raw_half0_time = wire_time;
      raw_have_half0 = 1;
    end else if (arriving.valid && raw_have_half0) begin
      raw_have_half0 = 0;
      wire_track({arriving.data, raw_half0}, raw_control0, raw_half0_time);
    end else begin
      raw_have_half0 = 0;
    end

    drop_action = -1;
    if (arriving.valid && arriving.first && inject_host.size() > 0 &&
        (inject_host[0].action == DO_DROP_FIRST || inject_host[0].action == DO_DROP_SECOND) &&
        (inject_host[0].pick == PICK_ANY || (inject_host[0].pick == PICK_DATA && !arriving.control) ||
         (inject_host[0].pick == PICK_CONTROL && arriving.control))) begin
      if (inject_host[0].skip > 0) begin
        inject_host[0].skip--;
      end else begin
        drop_action = int'(inject_host[0].action);
        void'(inject_host.pop_front());
        note_host_injection();
      end
    end

    if (arriving.valid && arriving.first) begin
      if (rx_have_half0) begin
        rx_have_half0 = 0;
        framing_error("half 0 followed by another half 0");
      end
      if (drop_action == int'(DO_DROP_FIRST)) begin
        rx_have_half0 = 0;
      end else begin
        rx_half0 = arriving.data;
        rx_control0 = arriving.control;
        rx_half0_time = wire_time;
        rx_have_half0 = 1;
        drop_next_second = drop_action == int'(DO_DROP_SECOND);
      end
    end else if (arriving.valid) begin
      if (!rx_have_half0) begin
        framing_error("half 1 without its half 0");
      end else if (drop_next_second) begin
        rx_have_half0 = 0;
        drop_next_second = 0;
        framing_error("half 0 followed by a gap (half 1 dropped)");
      end else begin
        rx_have_half0 = 0;
        if (arriving.control != rx_control0 && !host_window) begin
          fail("phy_tx_control differs between the halves of a flit");
        end
        receive_flit({arriving.data, rx_half0}, rx_control0, rx_half0_time);
      end
    end else if (rx_have_half0) begin
      rx_have_half0 = 0;
      if (drop_next_second) begin
        drop_next_second = 0;
        framing_error("half 0 followed by a gap (half 1 dropped)");
      end else begin
        framing_error("half 0 followed by an idle cycle");
      end
    end
  end

  function automatic void note_host_injection();
    host_error_allowance++;
    last_injection_time = $realtime;
    ack_watch_seq.delete();
    ack_watch_time.delete();
  endfunction

  function automatic void framing_error(string reason);
    if (host_window) begin
      // a PHY reset of the host may cut a flit
    end else if (host_error_allowance > 0) begin
      host_error_allowance--;
    end else begin
      fail({"the host cut a flit: ", reason});
    end
    if (link_up && !discarding) begin
      enter_discard();
    end
  endfunction

  function automatic void link_error(string reason);
    if (host_window) begin
      // errors from a PHY reset of the host are expected
    end else if (host_error_allowance > 0) begin
      host_error_allowance--;
    end else begin
      fail({"unexpected link error on a flit from the host: ", reason});
    end
    enter_discard();
  endfunction

  function automatic void enter_discard();
    held.delete();
    link_errors++;
    discarding = 1;
    request = 1;
    resync = 0;
  endfunction

  function automatic void receive_flit(flit_t raw, bit control, real half0_time);
    flit_t f;
    int    action;
    logic [1:0] kind;
    f = raw;

    action = take_injection(inject_host, raw, control, 1'b1);
    if (action >= 0) begin
      int position;
      position = inject_host[0].bit_index;
      void'(inject_host.pop_front());
      note_host_injection();
      if (action == int'(DO_LOSE)) begin
        return;
      end
      f[position] = ~f[position];
    end

    kind = get_kind(f);
    if (control && kind != KIND_NORMAL) begin
      if (own_crc_ok(f)) begin
        accept_unsequenced(f, half0_time);
        return;
      end
      if (link_up && !discarding) begin
        link_error("CRC of an unsequenced flit");
      end
      return;
    end
    if (!link_up || discarding) begin
      return;
    end

    if (resync) begin
      if (arrival != expected) begin
        if (accepted_valid[arrival] && action < 0 &&
            (resent_fields(accepted_flit[arrival], control) !== resent_fields(f, control) ||
             accepted_control[arrival] != control)) begin
          fail($sformatf("re-sent flit %0d differs from the flit first accepted", arrival));
        end
        arrival = (arrival + 1) & 255;
        return;
      end
      resync = 0;
    end

    if (run_left > 0) begin
      if (control) begin
        link_error("control flit inside a run");
        return;
      end
      held.push_back(f);
      rx_crc = crc_flit(rx_crc, f);
      arrival = (arrival + 1) & 255;
      run_left--;
      return;
    end
    if (!control) begin
      link_error("data flit where a control flit was expected");
      return;
    end
    if (crc_flit(rx_crc, zero_crc(f)) != get_crc(f)) begin
      link_error("CRC of a normal control flit");
      return;
    end
    if (get_seq(f) != arrival) begin
      link_error($sformatf("sequence %0d where %0d was expected", get_seq(f), arrival));
      return;
    end
    for (int i = 0; i < 3; i++) begin
      logic [3:0] opcode;
      opcode = get_slot(f, i) >> SLOT_OPCODE_LSB;
      if (opcode != OP_EMPTY && opcode != OP_READ && opcode != OP_WRITE) begin
        link_error($sformatf("slot opcode %0d from the host", opcode));
        return;
      end
    end
    accept_normal(f, half0_time);
  endfunction

  int injected_bit = 0;

  // The fields a re-sent flit keeps from its first sending: all of a data flit, and all
  // of a control flit but its acknowledgement, replay request and CRC
  function automatic flit_t resent_fields(flit_t f, bit control);
    if (control) begin
      f = zero_crc(f);
      f[TRAILER_LSB + TR_ACK_LSB +: 8] = '0;
      f[TRAILER_LSB + TR_REPLAY_REQ] = 1'b0;
    end
    return f;
  endfunction

  function automatic void check_host_format(flit_t f, bit normal);
    int writes;
    bit empty_seen;
    writes = 0;
    empty_seen = 0;
    if (get_trailer_reserved(f) != 0) begin
      fail("trailer reserved bits not zero");
    end
    if (get_read_credits(f) != 0 || get_write_credits(f) != 0) begin
      fail("the host returned credits");
    end
    for (int i = 0; i < 3; i++) begin
      logic [143:0] slot;
      logic [3:0] opcode;
      slot = get_slot(f, i);
      opcode = slot[3:0];
      if (!normal && slot != 0) begin
        fail($sformatf("%s flit with a nonzero slot %0d", kind_name(1, get_kind(f)), i));
      end
      if (opcode == OP_EMPTY) begin
        if (slot != 0) begin
          fail($sformatf("empty slot %0d not all zero", i));
        end
        empty_seen = 1;
      end else begin
        if (empty_seen) begin
          fail($sformatf("slot %0d used after an empty slot", i));
        end
        if (slot[143:125] != 0) begin
          fail($sformatf("slot %0d reserved bits not zero", i));
        end
        if (opcode == OP_READ && slot[124:45] != 0) begin
          fail($sformatf("read slot %0d carries metadata or mask", i));
        end
        if (opcode == OP_WRITE) begin
          writes++;
          if (slot[10]) begin
            fail($sformatf("write slot %0d has tag bit 6 set", i));
          end
        end
      end
    end
    if (!normal && get_run(f) != 0) begin
      fail("unsequenced flit with a nonzero run");
    end
    if (normal && get_run(f) != writes) begin
      fail($sformatf("run %0d announced for %0d write slots", get_run(f), writes));
    end
  endfunction

  function automatic void accept_normal(flit_t f, real half0_time);
    int seq;
    int number;
    seq = get_seq(f);
    check_host_format(f, 1);

    // the run covered by this flit carries the data of the last flit's writes
    normal_flits_received++;
    number = expected;
    foreach (held[i]) begin
      bit bound;
      bound = 0;
      accepted_flit[number] = held[i];
      accepted_control[number] = 0;
      accepted_valid[number] = 1;
      number = (number + 1) & 255;
      foreach (commands[j]) begin
        if (commands[j].write && !commands[j].has_data) begin
          commands[j].has_data = 1;
          commands[j].data = held[i];
          bound = 1;
          break;
        end
      end
      if (!bound) begin
        fail("data flit with no write slot waiting for it");
      end
    end
    accepted_flit[seq] = f;
    accepted_control[seq] = 1;
    accepted_valid[seq] = 1;

    for (int i = 0; i < 3; i++) begin
      logic [143:0] slot;
      dimm_command_t command;
      slot = get_slot(f, i);
      if (slot[3:0] == OP_EMPTY) begin
        continue;
      end
      command = '{default: 0};
      command.write = slot[3:0] == OP_WRITE;
      command.tag = slot[SLOT_TAG_LSB +: 7];
      command.addr = slot[SLOT_ADDR_LSB +: 34];
      command.meta = slot[SLOT_META_LSB +: 16];
      command.mask = slot[SLOT_MASK_LSB +: 64];
      if (command.write) begin
        writes_in_use++;
        writes_received++;
        write_credit_balance--;
        if (writes_in_use > write_capacity || write_credit_balance < 0) begin
          fail($sformatf("write tag %0d sent without a write credit", command.tag));
          write_credit_balance = 0;
        end
      end else begin
        reads_in_use++;
        reads_received++;
        read_credit_balance--;
        if (reads_in_use > read_capacity || read_credit_balance < 0) begin
          fail($sformatf("read tag %0d sent without a read credit", command.tag));
          read_credit_balance = 0;
        end
      end
      commands_received++;
      if (command.write) begin
        write_place[command.tag[5:0]] = 4 * normal_flits_received + i;
      end else begin
        read_place[command.tag] = 4 * normal_flits_received + i;
      end
      elara_reference::board.dimm_received(half0_time, command.write, command.tag, command.addr,
                                           command.meta, command.mask);
      commands.push_back(command);
    end

    use_ack(get_ack(f));
    use_request(get_rr(f));
    expected = (seq + 1) & 255;
    arrival = expected;
    last_run = get_run(f);
    run_left = last_run;
    held.delete();
    rx_crc = CRC_PRESET;
    if (!ack_due) begin
      ack_due = 1;
      ack_due_since = $realtime;
    end
    execute_commands();
  endfunction

  function automatic void accept_unsequenced(flit_t f, real half0_time);
    logic [1:0] kind;
    int start;
    kind = get_kind(f);
    if (kind == KIND_INIT) begin
      accept_init(get_seq(f));
      return;
    end
    if (!link_up) begin
      return;
    end
    check_host_format(f, 0);
    use_ack(get_ack(f));
    use_request(get_rr(f));
    if (kind == KIND_REPLAY) begin
      start = get_seq(f);
      if (seq_diff(expected, start) <= 128) begin
        arrival = start;
        run_left = last_run;
        held.delete();
        rx_crc = CRC_PRESET;
        discarding = 0;
        request = 0;
        resync = start != expected;
        if (!ack_due) begin
          ack_due = 1;
          ack_due_since = $realtime;
        end
      end
    end
  endfunction

  // Everything received before is dropped, with its responses.
  function automatic void accept_init(logic [7:0] token);
    foreach (commands[i]) begin
      responses_dropped++;
    end
    commands.delete();
    if (!keep_old_responses) begin
      responses_dropped += responses.size();
      responses.delete();
    end else begin
      foreach (responses[i]) begin
        responses[i].ready_time = $realtime + 400.0 * rx_period;
      end
    end
    reads_in_use = 0;
    writes_in_use = 0;
    link_up = 1;
    expected = 0;
    arrival = 0;
    run_left = 0;
    last_run = 0;
    held.delete();
    rx_crc = CRC_PRESET;
    discarding = 0;
    request = 0;
    resync = 0;
    for (int i = 0; i < 256; i++) begin
      accepted_valid[i] = 0;
    end
    answer_pending = 1;
    answer_token = token;
    init_since_reset = 1;
    replay_pending = 0;
    replaying = 0;
    ack_due = 0;
    epoch++;
    awaiting_answer = 1;
    init_answered = 0;
    host_ack = 255;
    elara_reference::board.dimm_init();
  endfunction

  function automatic void use_ack(logic [7:0] ack);
    int outstanding;
    int advance;
    if (lose_host_acks) begin
      return;
    end
    outstanding = seq_diff(tx_seq, last_acked + 1);
    advance = seq_diff(ack, last_acked);
    if (advance == 0) begin
      return;
    end
    if (advance > outstanding) begin
      if (advance < 128 && !host_window) begin
        fail($sformatf("the host acknowledged %0d, which the DIMM has not sent", ack));
      end
      return;
    end
    if (!sent[ack].normal) begin
      fail($sformatf("the host acknowledged %0d, which is a data flit", ack));
    end
    for (int s = (last_acked + 1) & 255; ; s = (s + 1) & 255) begin
      if (!sent[s].intact_once) begin
        fail($sformatf("the host acknowledged %0d although flit %0d never reached it intact", ack, s));
        break;
      end
      if (s == ack) begin
        break;
      end
    end
    last_acked = ack;
    last_ack_advance = $realtime;
  endfunction

  function automatic void use_request(logic rr);
    if (!rr || ignore_replay_requests || replay_pending || replaying) begin
      return;
    end
    if ($realtime < holdoff_until) begin
      return;
    end
    replay_pending = 1;
  endfunction

  function automatic void execute_commands();
    while (commands.size() > 0) begin
      dimm_command_t command;
      response_t response;
      command = commands[0];
      if (command.write && !command.has_data) begin
        break;
      end
      void'(commands.pop_front());
      response = '{default: 0};
      response.tag = command.tag;
      response.addr = command.addr;
      response.epoch = epoch;
      response.ready_time = $realtime + random_range(delay_min, delay_max) * rx_period;
      if (command.write) begin
        logic [527:0] line;
        line = memory_line(command.addr);
        for (int i = 0; i < 64; i++) begin
          if (command.mask[i]) begin
            line[8*i +: 8] = command.data[8*i +: 8];
          end
        end
        line[527:512] = command.meta;
        memory[command.addr] = line;
        elara_reference::board.dimm_write(command.tag, command.addr, command.data, command.mask, command.meta);
        response.read = 0;
      end else begin
        logic [527:0] line;
        line = memory_line(command.addr);
        response.read = 1;
        response.data = line[511:0];
        response.meta = line[527:512];
        response.error = error_enable && (error_every_read || command.addr[33:30] == error_match);
        elara_reference::board.dimm_read(command.tag, command.addr, response.data, response.meta, response.error);
      end
      responses.push_back(response);
    end
  endfunction

  // What the host sends, checked on the wire before any injected fault

  function automatic void wire_track(flit_t f, bit control, real half0_time);
    logic [1:0] kind;
    int seq;
    kind = get_kind(f);
    if (verbose) begin
      $display("%0.3f host %s seq %0d ack %0d rr %0d run %0d (wire next %0d, run left %0d)", half0_time,
               kind_name(control, kind), control ? int'(get_seq(f)) : -1, get_ack(f), get_rr(f), get_run(f),
               wire_next_seq, wire_run_left);
    end
    if (host_window) begin
      wire_run_left = -1;
      wire_need_control = 0;
      wire_next_seq = -1;
      wire_crc_known = 0;
      return;
    end
    if (control && get_rr(f) && (kind != KIND_NORMAL || first_sending(get_seq(f)))) begin
      host_request_flit_time = $realtime;
    end
    if (control && kind != KIND_NORMAL) begin
      if (!own_crc_ok(f)) begin
        fail($sformatf("the host sent a %s flit with a wrong CRC", kind_name(1, kind)));
        return;
      end
      case (kind)
        KIND_ACK: begin
          // Inside a run only an acknowledgement owed during a replay may go, inside a
          // re-sent run, and after a run's last data flit while rule 2 may hold back the
          // closing control flit.
          if ((wire_run_left > 0 || wire_need_control) && !wire_run_resent &&
              !(wire_need_control && rule2_may_hold())) begin
            fail("the host sent an acknowledge-only flit inside a run");
          end
          if (wire_run_left > 0 || wire_need_control) begin
            host_acks_in_resent_runs++;
          end
          if (get_seq(f) != 0) begin
            fail($sformatf("host acknowledge-only flit with sequence field %0d", get_seq(f)));
          end
          host_ack_seen(get_ack(f), 1, half0_time);
          host_request_seen(get_rr(f));
        end
        KIND_REPLAY: begin
          host_replay_seen(f);
          if (wire_run_left > 0) begin
            host_replays_in_run++;
          end
          wire_run_left = -1;
          wire_need_control = 0;
          wire_next_seq = get_seq(f);
          wire_crc = CRC_PRESET;
          wire_crc_known = 1;
          if (wire_max_seq < 0 || seq_diff(wire_max_seq, get_seq(f)) >= 128) begin
            host_resend_end_time = $realtime;
          end else begin
            host_resending = 1;
            host_resent_flits = seq_diff(wire_max_seq, get_seq(f)) + 1;
          end
          host_ack_seen(get_ack(f), 1, half0_time);
          host_request_seen(get_rr(f));
        end
        default: begin
          if (get_ack(f) != 8'd255 || get_rr(f)) begin
            fail("host initialization flit whose acknowledge field is not 255 or whose replay request is set");
          end
          host_inits++;
          if (host_token_valid && get_seq(f) != 8'(host_last_token + 1) && !host_window) begin
            fail($sformatf("the host retried initialization with token %0d after %0d", get_seq(f), host_last_token));
          end
          if (!host_token_valid && get_seq(f) != 0 && !host_window) begin
            fail($sformatf("the first initialization flit after a reset carries token %0d", get_seq(f)));
          end
          host_token_valid = 1;
          host_first_init_time = host_inits_since_reset == 0 ? $realtime : host_first_init_time;
          host_inits_since_reset++;
          host_init_interval = $realtime - host_last_init_time;
          host_last_init_time = $realtime;
          host_last_token = get_seq(f);
          wire_run_left = 0;
          wire_need_control = 0;
          wire_next_seq = 0;
          wire_max_seq = -1;
          wire_crc = CRC_PRESET;
          wire_crc_known = 1;
          for (int i = 0; i < 256; i++) begin
            wire_first_valid[i] = 0;
          end
          host_request = 0;
          host_ack = 255;
          host_resending = 0;
          replay_watch_seq = -1;
        end
      endcase
      return;
    end

    if (awaiting_answer || (host_down && half0_time > host_down_from)) begin
      fail($sformatf("the host sent a %s flit before the DIMM answered its initialization",
                     kind_name(control, kind)));
    end
    if (control) begin
      seq = get_seq(f);
      if (wire_next_seq >= 0 && seq != wire_next_seq) begin
        fail($sformatf("host sequence %0d where %0d follows on the wire", seq, wire_next_seq));
      end
      if (wire_run_left > 0) begin
        fail("the host sent a control flit inside a run");
      end
      wire_run_left = get_run(f);
      wire_need_control = 0;
      wire_run_resent = !first_sending(seq);
    end else begin
      seq = wire_next_seq;
      if (wire_run_left == 0) begin
        fail("the host sent a data flit outside a run");
      end
      if (wire_run_left > 0) begin
        wire_run_left--;
        wire_need_control = wire_run_left == 0;
      end
    end
    host_in_run = wire_run_left > 0;
    if (seq < 0) begin
      wire_crc_known = 0;
      return;
    end
    wire_next_seq = (seq + 1) & 255;

    // every normal control flit's CRC covers the run before it and the flit itself
    if (control) begin
      if (wire_crc_known && get_crc(f) != crc_flit(wire_crc, zero_crc(f))) begin
        fail($sformatf("host control flit %0d carries a CRC that does not cover the run before it and the flit",
                       seq));
      end
      wire_crc = CRC_PRESET;
      wire_crc_known = 1;
    end else begin
      wire_crc = crc_flit(wire_crc, f);
    end

    // first sending of a sequenced flit
    if (first_sending(seq)) begin
      int unacked;
      wire_max_seq = seq;
      host_resending = 0;
      unacked = seq_diff(seq, last_ack_sent);
      if (unacked > REPLAY_FLITS) begin
        fail($sformatf("the host sent flit %0d with more than %0d unacknowledged", seq, REPLAY_FLITS));
      end
      if (control && unacked > REPLAY_FLITS - 4) begin
        fail($sformatf("the host started control flit %0d with fewer than five replay entries free", seq));
      end
      if (control) begin
        host_ack_seen(get_ack(f), 1, half0_time);
        host_request_seen(get_rr(f));
      end
      wire_first[seq] = f;
      wire_first_valid[seq] = 1;
    end else begin
      resent_seen(f, control, seq);
    end
  endfunction

  // A re-sent flit is its first sending again, except that a control flit carries the
  // acknowledgement and replay request of now
  function automatic void resent_seen(flit_t f, bit control, int seq);
    if (seq_diff(seq, wire_max_seq) == 0) begin
      host_resend_end_time = $realtime;
      host_resending = 0;
    end
    if (wire_first_valid[seq] && resent_fields(f, control) !== resent_fields(wire_first[seq], control)) begin
      fail($sformatf("host flit %0d was re-sent with other contents than its first sending", seq));
    end
    if (!control) begin
      return;
    end
    if (wire_first_valid[seq] && get_ack(f) != get_ack(wire_first[seq])) begin
      refreshed_acks++;
    end
    if (wire_first_valid[seq] && get_rr(f) != get_rr(wire_first[seq])) begin
      refreshed_requests++;
    end
    host_ack_seen(get_ack(f), 0, 0.0);
    host_request_seen(get_rr(f));
  endfunction

  // Rule 2 may hold back the host's next normal control flit when, with the newest
  // acknowledgement it surely has, fewer than five replay entries are free. A host that may
  // still discard after a fault toward it can have an older one.
  function automatic bit rule2_may_hold();
    if (!host_rx_clean && $realtime - last_toward_host_time <= 2000.0 * rx_period) begin
      return 1;
    end
    return wire_max_seq >= 0 && seq_diff(wire_max_seq, host_ack_floor) > REPLAY_FLITS - 5;
  endfunction

  function automatic bit first_sending(int seq);
    return wire_max_seq < 0 || (seq_diff(seq, wire_max_seq) >= 1 && seq_diff(seq, wire_max_seq) <= 127);
  endfunction

  // A re-sent control flit leaves the acknowledgement owed, since a DIMM that already
  // has the flit drops it with its acknowledgement. So only the other control flits
  // answer the time limits of rule 4.
  function automatic void host_ack_seen(logic [7:0] ack, bit fresh, real pin_time);
    if (seq_diff(host_ack, ack) >= 1 && seq_diff(host_ack, ack) < 128) begin
      fail($sformatf("the host's acknowledgement went back from %0d to %0d", host_ack, ack));
    end else if (seq_diff(ack, host_ack) > seq_diff(tx_seq - 1, host_ack)) begin
      fail($sformatf("the host acknowledged %0d after %0d, beyond the last flit %0d that the DIMM has sent",
                     ack, host_ack, (tx_seq - 1) & 255));
    end
    host_ack = ack;
    if (!fresh) begin
      return;
    end
    while (ack_watch_seq.size() > 0 && seq_diff(ack, ack_watch_seq[0]) <= 127) begin
      void'(ack_watch_seq.pop_front());
      void'(ack_watch_time.pop_front());
    end
    if (replay_watch_seq >= 0 && seq_diff(ack, replay_watch_seq) <= 127) begin
      real measured;
      measured = (pin_time - replay_watch_time) / tx_period;
      replay_watch_worst = measured > replay_watch_worst ? measured : replay_watch_worst;
      replay_watch_checks++;
      if (measured > host_ack_interval + REPLAY_ACK_ALLOWANCE) begin
        string ended;
        ended = "";
        if (!host_resending) begin
          ended = ", after the replay had ended";
        end
        fail({$sformatf("ACK-IN-REPLAY: DIMM control flit %0d reached the host during its replay, and the host's first control flit with that acknowledgement other than a re-sent one reached the PHY %0.1f cycles later, bound %0d (ACK_INTERVAL %0d)",
                        replay_watch_seq, measured, host_ack_interval + REPLAY_ACK_ALLOWANCE, host_ack_interval), ended});
      end
      replay_watch_seq = -1;
    end
  endfunction

  function automatic void host_request_seen(logic rr);
    if (rr && !host_request) begin
      if (host_rr_allowance > 0) begin
        host_rr_allowance--;
      end else if (!host_window) begin
        fail("the host raised its replay request with no fault toward it");
      end
      host_rise_time = $realtime;
    end
    if (!rr && host_request) begin
      if (last_replay_sent_time < host_rise_time - (60 + 2 * link_delay) * tx_period) begin
        fail("the host cleared its replay request without receiving a replay flit");
      end
    end
    host_request = rr;
  endfunction

  function automatic void host_replay_seen(flit_t f);
    int start;
    bit requested;
    bit timed_out;
    start = get_seq(f);
    host_replays++;
    requested = last_request_sent_time > host_replay_time - 100.0 * tx_period;
    timed_out = ($realtime - last_intact_ack_time) >= (host_replay_timeout - 2) * tx_period;
    if (!requested && !timed_out && !host_window) begin
      fail($sformatf("the host replayed from %0d with no replay request and %0.1f cycles after the last acknowledgement",
                     start, ($realtime - last_intact_ack_time) / tx_period));
    end
    if (!acks_sent[(start - 1) & 255] && link_up && !host_window) begin
      fail($sformatf("host replay from %0d, which is not one past an acknowledgement the DIMM sent", start));
    end
    if (seq_diff(expected, start) > 128 && link_up && !host_window) begin
      fail($sformatf("host replay from %0d outside the window of expected %0d", start, expected));
    end
    host_replay_time = $realtime;
  endfunction

  // Called by the testbench around resets of the host
  function automatic void note_core_reset();
    wire_run_left = -1;
    wire_need_control = 0;
    wire_next_seq = -1;
    wire_max_seq = -1;
    wire_crc_known = 0;
    host_request = 0;
    host_token_valid = 0;
    host_inits_since_reset = 0;
    host_down = 1;
    host_down_from = $realtime + 8.0 * tx_period;
    init_since_reset = 0;
    disturb();
  endfunction

  function automatic void disturb();
    last_injection_time = $realtime;
    last_toward_host_time = $realtime;
    host_rx_clean = 0;
    replay_watch_seq = -1;
    ack_watch_seq.delete();
    ack_watch_time.delete();
  endfunction

  // Sender: DIMM to host

  always @(posedge clk_rxphy) begin
    dimm_cycle++;
    if (!rst_rxphy_n) begin
      reset_seen_low = 1;
      reset_edges = 0;
    end else if (reset_seen_low) begin
      reset_edges++;
    end

    // acknowledgement time limit of the host
    if (check_host_acks && ack_watch_time.size() > 0 &&
        $realtime - ack_watch_time[0] > (host_ack_interval + 48 + 2 * link_delay) * rx_period) begin
      fail($sformatf("the host did not acknowledge control flit %0d within %0d cycles",
                     ack_watch_seq[0], host_ack_interval + 48 + 2 * link_delay));
      ack_watch_seq.delete();
      ack_watch_time.delete();
    end

    if (check_host_acks && replay_watch_seq >= 0 &&
        $realtime - replay_watch_time > (host_ack_interval + REPLAY_ACK_ALLOWANCE + 400) * rx_period) begin
      fail($sformatf("ACK-IN-REPLAY: DIMM control flit %0d reached the host during its replay, and no control flit with that acknowledgement other than a re-sent one reached the PHY within %0d cycles, bound %0d (ACK_INTERVAL %0d)",
                     replay_watch_seq, host_ack_interval + REPLAY_ACK_ALLOWANCE + 400,
                     host_ack_interval + REPLAY_ACK_ALLOWANCE, host_ack_interval));
      replay_watch_seq = -1;
    end

    while (ack_history_time.size() > 0 && $realtime - ack_history_time[0] > (40 + 2 * link_delay) * rx_period) begin
      void'(ack_history_time.pop_front());
      host_ack_floor = ack_history_value.pop_front();
    end

    // a set replay request is repeated every ACK_INTERVAL cycles
    if (host_request && !host_window && link_up &&
        $realtime - host_request_flit_time > (host_ack_interval + 24) * tx_period) begin
      fail($sformatf("the host's replay request was not repeated within %0d cycles", host_ack_interval + 24));
      host_request_flit_time = $realtime;
    end

    // an injected fault that no receiver noticed
    if ($realtime - last_injection_time > 3000.0 * rx_period) begin
      host_error_allowance = 0;
      host_rr_allowance = 0;
    end

    // own replay time-out, counted only while something is unacknowledged
    if (seq_diff(tx_seq, last_acked + 1) == 0) begin
      last_ack_advance = $realtime;
    end
    if (link_up && !replaying && !replay_pending && seq_diff(tx_seq, last_acked + 1) > 0 &&
        $realtime - last_ack_advance > replay_timeout * rx_period &&
        $realtime - last_replay_sent_time > replay_timeout * rx_period) begin
      replay_pending = 1;
    end

    if (in_flit) begin
      in_flit = 0;
      if (second_drop) begin
        drive_idle();
      end else begin
        drive_half(second_half, 0, second_control);
      end
      if (rx_loss_window) begin
        flit_sure = 0;
      end
      flit_sent($realtime);
    end else begin
      start_flit();
    end

    toward_host.push_back(sending);
    while (toward_host.size() > link_delay + 1) begin
      void'(toward_host.pop_front());
    end
    if (toward_host.size() > link_delay) begin
      lane_t lane;
      lane = toward_host.pop_front();
      phy_rx_valid <= lane.valid;
      phy_rx_first <= lane.first;
      phy_rx_control <= lane.control;
      if (lane.valid) begin
        phy_rx_data <= lane.data;
      end
    end else begin
      phy_rx_valid <= 1'b0;
      phy_rx_first <= 1'b0;
      phy_rx_control <= 1'b0;
    end
  end

  function automatic void drive_half(logic [255:0] data, bit first, bit control);
    sending.valid = 1'b1;
    sending.first = first;
    sending.control = control;
    sending.data = data;
    dimm_idle_cycles = 0;
    busy_cycles++;
    dimm_valid_halves++;
    if (!control) begin
      dimm_data_halves++;
    end
  endfunction

  function automatic void drive_idle();
    sending = '0;
    dimm_idle_cycles++;
    busy_cycles = 0;
  endfunction

  // Flit kinds chosen by start_flit
  typedef struct {
    flit_t flit;
    bit    control;
    bit    sequenced;
    bit    normal;
    int    seq;
    bit    stored;
  } outgoing_t;

  outgoing_t out;

  function automatic void start_flit();
    int action;
    bit gap;
    bit resuming;
    gap = 0;
    resuming = 0;
    if (resume_at_reset_end) begin
      if (reset_seen_low && rst_rxphy_n && reset_edges > resume_cycle) begin
        resume_at_reset_end = 0;
        resuming = 1;
      end else begin
        gap = 1;
      end
    end
    if (quiet) begin
      gap = 1;
    end else if (compensate && busy_cycles >= 1021) begin
      gap = 1;
      compensation_gaps++;
    end else if (gap_percent > 0 && random_percent(gap_percent) && !resuming) begin
      // the cycle a resuming DIMM must send in takes no random gap
      gap = 1;
    end
    if (gap || !choose_flit()) begin
      drive_idle();
      return;
    end
    if (resuming && out.normal) begin
      resume_seq = out.seq;
    end

    // injected faults on the way to the host; in a loss window a flit may
    // or may not arrive
    flit_intact = 1;
    flit_sure = !rx_loss_window;
    action = -1;
    if (inject_dimm.size() > 0 && picks(inject_dimm[0].pick, out.flit, out.control, inject_dimm[0].tag, 0)) begin
      if (inject_dimm[0].skip > 0) begin
        inject_dimm[0].skip--;
      end else begin
        action = int'(inject_dimm[0].action);
        injected_bit = inject_dimm[0].bit_index;
        void'(inject_dimm.pop_front());
        host_rr_allowance++;
        last_injection_time = $realtime;
        last_toward_host_time = $realtime;
        host_rx_clean = 0;
        replay_watch_seq = -1;
        flit_intact = 0;
        flit_sure = 0;
        ack_watch_seq.delete();
        ack_watch_time.delete();
      end
    end

    begin
      flit_t on_wire;
      on_wire = out.flit;
      if (action == int'(DO_CORRUPT)) begin
        on_wire[injected_bit] = ~on_wire[injected_bit];
      end
      second_half = on_wire[511:256];
      second_control = out.control;
      second_drop = action == int'(DO_LOSE) || action == int'(DO_DROP_SECOND);
      flit_half0_time = $realtime + (1 + link_delay) * rx_period;
      if (action == int'(DO_LOSE) || action == int'(DO_DROP_FIRST)) begin
        drive_idle();
      end else begin
        drive_half(on_wire[255:0], 1, out.control);
      end
    end
    in_flit = 1;
  endfunction

  // After the second half: bookkeeping that needs the whole flit on the wire
  function automatic void flit_sent(real half1_drive_time);
    real half1_time;
    logic [1:0] kind;
    half1_time = half1_drive_time + (1 + link_delay) * rx_period;
    kind = get_kind(out.flit);
    if (verbose) begin
      $display("%0.3f dimm %s seq %0d ack %0d rr %0d run %0d%s", half1_drive_time, kind_name(out.control, kind),
               out.control ? int'(get_seq(out.flit)) : out.seq, out.control ? int'(get_ack(out.flit)) : -1,
               out.control && get_rr(out.flit), out.control ? int'(get_run(out.flit)) : -1,
               flit_intact ? "" : " (not intact)");
    end
    if (out.control) begin
      if (flit_sure) begin
        int ack;
        ack = get_ack(out.flit);
        if (seq_diff(ack, last_intact_ack) >= 1 && seq_diff(ack, last_intact_ack) <= 127) begin
          last_intact_ack = ack;
          last_intact_ack_time = half1_drive_time;
          ack_history_time.push_back(half1_drive_time);
          ack_history_value.push_back(ack);
        end
        if (get_rr(out.flit)) begin
          last_request_sent_time = half1_drive_time;
        end
        if (kind == KIND_REPLAY) begin
          last_replay_sent_time = half1_drive_time;
          host_rx_clean = flit_intact;
        end
      end
      if (kind == KIND_INIT) begin
        awaiting_answer = 0;
        init_answered = 1;
        if (init_since_reset) begin
          host_down = 0;
        end
      end
    end
    if (out.sequenced) begin
      last_sequenced_time = half1_drive_time;
      if (flit_intact && !sent[out.seq].intact_once) begin
        sent[out.seq].intact_once = 1;
        if (out.normal) begin
          for (int i = 0; i < sent[out.seq].cover_count; i++) begin
            elara_reference::board.dimm_response_sent(0, sent[out.seq].cover_tags[i], flit_half0_time,
                                                      half1_time, sent[out.seq].isolated, sent[out.seq].group);
          end
          for (int i = 0; i < sent[out.seq].done_count; i++) begin
            elara_reference::board.dimm_response_sent(1, sent[out.seq].done_tags[i], flit_half0_time,
                                                      half1_time, 0, -1);
          end
          // A host that may still discard after a fault toward it is not watched: a replay
          // flit of ours must have reached it since, or 2000 cycles passed.
          if (check_host_acks && flit_sure && !host_window && host_resending && replay_watch_seq < 0 &&
              (host_rx_clean || $realtime - last_toward_host_time > 2000.0 * rx_period) &&
              !replaying && !replay_pending) begin
            replay_watch_seq = out.seq;
            replay_watch_time = half1_time;
            replay_watch_armed++;
          end
          if (check_host_acks && flit_sure && !host_window && $realtime - last_injection_time > 2000.0 * rx_period &&
              !discarding && !host_request && !replaying) begin
            ack_watch_seq.push_back(out.seq);
            ack_watch_time.push_back(half1_time);
          end
        end
      end
    end
  endfunction

  // Picks the next flit into out; returns 0 for an idle cycle
  function automatic bit choose_flit();
    if (!link_up && !answer_pending) begin
      return 0;
    end

    // a replay goes first at a flit boundary
    if (replay_pending && link_up && !answer_pending) begin
      replay_pending = 0;
      replaying = 1;
      replay_next = (last_acked + 1) & 255;
      replays_sent++;
      if (seq_diff(host_ack, last_acked) >= 1 && seq_diff(host_ack, last_acked) <= REPLAY_FLITS) begin
        stale_replay_flits += seq_diff(host_ack, last_acked);
      end
      wire_out_run_left = sent[last_acked].normal ? int'(get_run(sent[last_acked].flit)) : 0;
      wire_out_close = 0;
      replay_crc = CRC_PRESET;
      build_unsequenced(KIND_REPLAY, replay_next);
      return 1;
    end
    if (replaying) begin
      if (replay_next != tx_seq) begin
        out = '{default: 0};
        out.flit = sent[replay_next].flit;
        out.control = sent[replay_next].control;
        out.sequenced = 1;
        out.normal = sent[replay_next].normal;
        out.seq = replay_next;
        if (out.normal) begin
          refresh_control();
        end else begin
          replay_crc = crc_flit(replay_crc, out.flit);
        end
        replay_next = (replay_next + 1) & 255;
        note_wire_out();
        return 1;
      end
      replaying = 0;
      holdoff_until = $realtime + REPLAY_HOLDOFF * rx_period;
    end

    // an interrupted run is finished before an initialization answer
    if (answer_pending && wire_out_run_left > 0) begin
      out = '{default: 0};
      out.control = 0;
      note_wire_out();
      return 1;
    end
    if (answer_pending && wire_out_close) begin
      out = '{default: 0};
      out.control = 1;
      out.flit = seal_own(make_trailer('0, 0, 255, 0, 0, KIND_NORMAL, 0, 0));
      note_wire_out();
      return 1;
    end
    if (answer_pending) begin
      answer_pending = 0;
      build_unsequenced(KIND_INIT, 0);
      out.flit = seal_own(make_trailer('0, 0, answer_token, 0, 0, KIND_INIT, 0, 0));
      restart_sender();
      return 1;
    end

    // an acknowledge-only flit between two data flits of a run, which the receiver
    // keeps out of the run's CRC
    if (acks_inside_runs > 0 && run_data.size() > 0 && run_flits_sent == ack_inside_run_after) begin
      acks_inside_runs--;
      acks_sent_inside_runs++;
      build_unsequenced(KIND_ACK, 0);
      return 1;
    end
    if (run_data.size() > 0) begin
      send_data_flit();
      return 1;
    end
    if (wire_out_close) begin
      build_normal(1);
      return 1;
    end

    // an initialization flit while the link is up, which the host must ignore
    if (stray_init_ack >= 0) begin
      out = '{default: 0};
      out.flit = seal_own(make_trailer('0, 8'(host_last_token + 1), 8'(stray_init_ack), 0, 0, KIND_INIT, 0, 0));
      out.control = 1;
      stray_init_ack = -1;
      stray_inits_sent++;
      return 1;
    end
    if (seq_diff(tx_seq, last_acked + 1) <= REPLAY_FLITS - 5 && normal_ready()) begin
      build_normal(0);
      return 1;
    end
    if (request || (ack_due && ($realtime - ack_due_since >= ack_interval * rx_period))) begin
      build_unsequenced(KIND_ACK, 0);
      return 1;
    end
    if (fillers && (seq_diff(tx_seq, last_acked + 1) > 0 || commands.size() > 0 || responses.size() > 0)) begin
      build_unsequenced(KIND_ACK, 0);
      return 1;
    end
    return 0;
  endfunction

  function automatic void restart_sender();
    tx_seq = 0;
    last_acked = 255;
    last_ack_advance = $realtime;
    run_data.delete();
    tx_crc = CRC_PRESET;
    pending_cover.delete();
    replay_pending = 0;
    replaying = 0;
    holdoff_until = 0;
    ack_due = 0;
    last_ack_sent = 255;
    last_intact_ack = 255;
    ack_history_time.delete();
    ack_history_value.delete();
    host_ack_floor = 255;
    for (int i = 0; i < 256; i++) begin
      acks_sent[i] = i == 255;
    end
    last_intact_ack_time = $realtime;
    credit_read_pending = read_capacity;
    credit_write_pending = write_capacity;
    read_credit_balance = 0;
    write_credit_balance = 0;
    for (int i = 0; i < 256; i++) begin
      sent[i].intact_once = 0;
      sent[i].normal = 0;
    end
  endfunction

  // A re-sent control flit carries the acknowledgement and replay request of now, and a
  // CRC over the re-sent run and itself. It leaves an acknowledgement owed, because a
  // host that already has the flit drops it.
  function automatic void refresh_control();
    flit_t f;
    f = out.flit;
    last_ack_sent = ack_to_send();
    acks_sent[last_ack_sent] = 1;
    f[TRAILER_LSB + TR_ACK_LSB +: 8] = 8'(last_ack_sent);
    f[TRAILER_LSB + TR_REPLAY_REQ] = request;
    out.flit = with_crc(f, crc_flit(replay_crc, zero_crc(f)));
    replay_crc = CRC_PRESET;
  endfunction

  function automatic int current_ack();
    return (expected - 1) & 255;
  endfunction

  function automatic int ack_to_send();
    if (ack_freeze) begin
      return last_ack_sent;
    end
    return current_ack();
  endfunction

  function automatic void note_wire_out();
    if (out.control && get_kind(out.flit) == KIND_NORMAL) begin
      wire_out_run_left = get_run(out.flit);
      wire_out_close = 0;
    end else if (!out.control && wire_out_run_left > 0) begin
      wire_out_run_left--;
      wire_out_close = wire_out_run_left == 0;
    end
    dimm_in_run = wire_out_run_left > 0;
  endfunction

  function automatic void build_unsequenced(logic [1:0] kind, int seq);
    out = '{default: 0};
    last_ack_sent = ack_to_send();
    acks_sent[last_ack_sent] = 1;
    out.flit = seal_own(make_trailer('0, seq, last_ack_sent, request, 0, kind, 0, 0));
    out.control = 1;
    ack_due = 0;
  endfunction

  function automatic bit response_ready(response_t response);
    return response.ready_time <= $realtime;
  endfunction

  function automatic int ready_reads();
    int count;
    count = 0;
    foreach (responses[i]) begin
      count += int'(responses[i].read && response_ready(responses[i]));
    end
    return count;
  endfunction

  function automatic int credits_to_return(int pending, bit hold, int budget);
    int count;
    count = pending > 15 ? 15 : pending;
    if (hold && count > budget) begin
      count = budget;
    end
    return count;
  endfunction

  function automatic bit normal_ready();
    int reads_ready;
    if (spurious_tags.size() > 0) begin
      return 1;
    end
    if (credits_to_return(credit_read_pending, hold_read_credits, read_credit_budget) > 0 ||
        credits_to_return(credit_write_pending, hold_write_credits, write_credit_budget) > 0) begin
      return 1;
    end
    reads_ready = ready_reads();
    foreach (responses[i]) begin
      if (!response_ready(responses[i])) begin
        continue;
      end
      if (!responses[i].read) begin
        return 1;
      end
      if (batch_reads == 0 || reads_ready >= batch_reads) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void build_normal(bit closing);
    flit_t f;
    int slots;
    int reads;
    int read_credits;
    int write_credits;
    int seq;
    bit batch_ok;
    flit_t data [$];
    logic [6:0] read_tags [$];
    logic [6:0] done_tags [$];
    bit only_reads;
    int slot_limit;
    f = '0;
    slots = 0;
    reads = 0;
    batch_ok = batch_reads == 0 || ready_reads() >= batch_reads;
    only_reads = 1;

    // A closing flit carries no responses when a run of its own would take the
    // unacknowledged flits past REPLAY_FLITS.
    slot_limit = seq_diff(tx_seq, last_acked + 1) <= REPLAY_FLITS - 5 ? 3 : 0;
    while (slots < slot_limit && spurious_tags.size() > 0) begin
      logic [6:0] tag;
      tag = spurious_tags.pop_front();
      f[SLOT_BITS*slots +: SLOT_BITS] = make_response_slot(OP_READ_DATA, tag, 0, 16'h5A5A);
      data.push_back({random256(), random256()});
      slots++;
      reads++;
      spurious_sent++;
    end
    for (int i = 0; i < responses.size() && slots < slot_limit; ) begin
      response_t response;
      response = responses[i];
      if (!response_ready(response) || (response.read && !batch_ok)) begin
        i++;
        continue;
      end
      if (response.epoch != epoch) begin
        fail($sformatf("response for tag %0d from before an initialization is being sent", response.tag));
      end
      responses.delete(i);
      if (response.read) begin
        f[SLOT_BITS*slots +: SLOT_BITS] = make_response_slot(OP_READ_DATA, response.tag,
                                                             {1'b0, response.error}, response.meta);
        data.push_back(response.data);
        read_tags.push_back(response.tag);
        reads++;
        reads_in_use--;
        credit_read_pending++;
      end else begin
        f[SLOT_BITS*slots +: SLOT_BITS] = make_response_slot(OP_WRITE_DONE, response.tag, 0, 0);
        done_tags.push_back(response.tag);
        writes_in_use--;
        credit_write_pending++;
        only_reads = 0;
      end
      slots++;
    end

    read_credits = credits_to_return(credit_read_pending, hold_read_credits, read_credit_budget);
    write_credits = credits_to_return(credit_write_pending, hold_write_credits, write_credit_budget);
    credit_read_pending -= read_credits;
    credit_write_pending -= write_credits;
    read_credit_balance += read_credits;
    write_credit_balance += write_credits;
    if (hold_read_credits) begin
      read_credit_budget -= read_credits;
    end
    if (hold_write_credits) begin
      write_credit_budget -= write_credits;
    end

    seq = tx_seq;
    last_normal_seq = seq;
    last_ack_sent = ack_to_send();
    acks_sent[last_ack_sent] = 1;
    f = make_trailer(f, seq, last_ack_sent, request, reads, KIND_NORMAL, read_credits, write_credits);
    f = with_crc(f, crc_flit(tx_crc, zero_crc(f)));
    tx_crc = CRC_PRESET;

    sent[seq] = '{default: 0};
    sent[seq].flit = f;
    sent[seq].control = 1;
    sent[seq].normal = 1;
    sent[seq].epoch = epoch;
    sent[seq].cover_count = pending_cover.size();
    foreach (pending_cover[i]) begin
      sent[seq].cover_tags[i] = pending_cover[i];
    end
    sent[seq].isolated = pending_cover_isolated && slots == 0;
    sent[seq].group = ++cover_groups;
    sent[seq].done_count = done_tags.size();
    foreach (done_tags[i]) begin
      sent[seq].done_tags[i] = done_tags[i];
    end
    pending_cover = read_tags;
    pending_cover_isolated = latency_mode && only_reads && done_tags.size() == 0 &&
                             $realtime - last_sequenced_time > 16.0 * rx_period &&
                             $realtime - last_injection_time > 1000.0 * rx_period;
    run_data = data;
    run_flits_sent = 0;
    tx_seq = (tx_seq + 1) & 255;
    ack_due = 0;

    out = '{default: 0};
    out.flit = f;
    out.control = 1;
    out.sequenced = 1;
    out.normal = 1;
    out.seq = seq;
    note_wire_out();
  endfunction

  function automatic void send_data_flit();
    flit_t f;
    int seq;
    f = run_data.pop_front();
    run_flits_sent++;
    seq = tx_seq;
    if (own_crc_ok(f) && get_kind(f) == KIND_REPLAY) begin
      image_flits++;
      image_window = seq_diff(last_normal_seq, get_seq(f));
    end
    tx_crc = crc_flit(tx_crc, f);
    sent[seq] = '{default: 0};
    sent[seq].flit = f;
    sent[seq].control = 0;
    sent[seq].epoch = epoch;
    tx_seq = (tx_seq + 1) & 255;
    out = '{default: 0};
    out.flit = f;
    out.control = 0;
    out.sequenced = 1;
    out.seq = seq;
    note_wire_out();
  endfunction

  initial begin
    for (int i = 0; i < 256; i++) begin
      sent[i] = '{default: 0};
    end
    out = '{default: 0};
    phy_rx_valid = 0;
    phy_rx_first = 0;
    phy_rx_control = 0;
    phy_rx_data = '0;
  end

endmodule
