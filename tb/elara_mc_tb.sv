// Self-checking top-level testbench of Elara-MC
module elara_mc_tb;

  import elara_pkg::*;
  import elara_link::*;

  localparam logic [3:0]  NODE_ID = 4'd6;
  localparam logic [3:0]  BENCH_NODE = 4'd1;
  localparam int          QUEUE_DEPTH = 12;
  localparam logic [31:0] CONFIG_RESET = {CONFIG_REPLAY_TIMEOUT_RESET, CONFIG_ACK_INTERVAL_RESET, 7'd0,
                                          CONFIG_GATE_RESET};

  // Latency bounds at the pins, in clk_core periods. The specification counts
  // from acceptance to the cycle the control flit's first half enters the TX
  // FIFO (8 cycles), and from the covering control flit's first half leaving the
  // RX FIFO to the first beat at fab_rd (6 cycles). Neither FIFO port is visible
  // outside the block and the specification gives no crossing latency, so we add
  // an allowance for each crossing and check the pins:
  //   TX: 8 + 1 (half 1 must be in too) + 1 (phase to the first clk_txphy edge)
  //       + 2 (pointer synchronizer) + 1 (registered read) + 1 (output
  //       register to our sample) = 14 cycles from the accepting edge to the
  //       edge at which the DIMM model samples half 0.
  //   RX: 1 (write into the FIFO after the input register) + 1 (phase) + 2
  //       (pointer synchronizer) + 1 (registered read) = 5 cycles until the half
  //       leaves, then 6 + 1 (our sample of the fab_rd register) = 12 cycles from
  //       the edge at which the input register takes half 0.
  // Violations smaller than the unused part of an allowance are not seen here.
  localparam real COMMAND_BOUND = 14.0;
  localparam real RETURN_BOUND = 12.0;

  // The RX FIFO may drop what arrives in the first five clk_rxphy cycles after
  // a clk_rxphy reset, and takes every flit that starts later. Its write side
  // opens in the fifth cycle at the earliest, so a flit that starts in the
  // fourth is always lost.
  localparam int RX_RESTART_CYCLES = 5;

  // Line data limit of the workload. A control flit carries three slots and is
  // followed by one data flit per write slot (toward the DIMM) or per read data
  // slot (back). In a 1:1 mix with full flits that is 1 + 1.5 = 2.5 flits, or 5
  // cycles, per 3 commands in each direction, so 1.5 lines of 64 bytes per 5
  // cycles of 1.25 ns: 15360 MB/s each way at best. The limit is 90% of that.
  localparam real LINE_RATE_IDEAL = 15360.0;
  localparam real LINE_RATE_LIMIT = 0.90 * LINE_RATE_IDEAL;

  string test_name = "workload";
  int    seed = 1;
  bit    verbose = 0;
  real   period = 1.25;
  real   rx_period = 1.25;
  real   tx_period = 1.25;

  // DUT ports
  logic         clk_core = 0;
  logic         clk_txphy = 0;
  logic         clk_rxphy = 0;
  logic         clk_ring = 0;
  logic         rst_core_n = 1;
  logic         rst_txphy_n = 1;
  logic         rst_rxphy_n = 1;
  logic         rst_ring_n = 1;
  logic         fab_cmd_valid = 0;
  logic         fab_cmd_ready;
  logic         fab_cmd_write = 0;
  logic         fab_cmd_spec = 0;
  logic [6:0]   fab_cmd_tag = '0;
  logic [7:0]   fab_cmd_src = '0;
  logic [33:0]  fab_cmd_addr = '0;
  logic         fab_wdat_valid = 0;
  logic         fab_wdat_ready;
  logic [5:0]   fab_wdat_tag = '0;
  logic         fab_wdat_beat = 0;
  logic [255:0] fab_wdat_data = '0;
  logic [31:0]  fab_wdat_mask = '0;
  logic [7:0]   fab_wdat_meta = '0;
  logic         fab_cancel_valid = 0;
  logic [6:0]   fab_cancel_tag = '0;
  logic         fab_rd_valid;
  logic [6:0]   fab_rd_tag;
  logic [7:0]   fab_rd_src;
  logic         fab_rd_beat;
  logic [255:0] fab_rd_data;
  logic [7:0]   fab_rd_meta;
  logic [1:0]   fab_rd_status;
  logic         fab_wr_done_valid;
  logic [5:0]   fab_wr_done_tag;
  logic [7:0]   fab_wr_done_src;
  logic         phy_tx_valid;
  logic         phy_tx_first;
  logic         phy_tx_control;
  logic [255:0] phy_tx_data;
  logic         phy_rx_valid;
  logic         phy_rx_first;
  logic         phy_rx_control;
  logic [255:0] phy_rx_data;
  logic         ring_in_valid = 0;
  logic [47:0]  ring_in_packet = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_packet;
  logic [15:0]  scan_out;

  elara_mc dut (
    .clk_core          (clk_core),
    .clk_txphy         (clk_txphy),
    .clk_rxphy         (clk_rxphy),
    .clk_ring          (clk_ring),
    .rst_core_n        (rst_core_n),
    .rst_txphy_n       (rst_txphy_n),
    .rst_rxphy_n       (rst_rxphy_n),
    .rst_ring_n        (rst_ring_n),
    .fab_cmd_valid     (fab_cmd_valid),
    .fab_cmd_ready     (fab_cmd_ready),
    .fab_cmd_write     (fab_cmd_write),
    .fab_cmd_spec      (fab_cmd_spec),
    .fab_cmd_tag       (fab_cmd_tag),
    .fab_cmd_src       (fab_cmd_src),
    .fab_cmd_addr      (fab_cmd_addr),
    .fab_wdat_valid    (fab_wdat_valid),
    .fab_wdat_ready    (fab_wdat_ready),
    .fab_wdat_tag      (fab_wdat_tag),
    .fab_wdat_beat     (fab_wdat_beat),
    .fab_wdat_data     (fab_wdat_data),
    .fab_wdat_mask     (fab_wdat_mask),
    .fab_wdat_meta     (fab_wdat_meta),
    .fab_cancel_valid  (fab_cancel_valid),
    .fab_cancel_tag    (fab_cancel_tag),
    .fab_rd_valid      (fab_rd_valid),
    .fab_rd_tag        (fab_rd_tag),
    .fab_rd_src        (fab_rd_src),
    .fab_rd_beat       (fab_rd_beat),
    .fab_rd_data       (fab_rd_data),
    .fab_rd_meta       (fab_rd_meta),
    .fab_rd_status     (fab_rd_status),
    .fab_wr_done_valid (fab_wr_done_valid),
    .fab_wr_done_tag   (fab_wr_done_tag),
    .fab_wr_done_src   (fab_wr_done_src),
    .phy_tx_valid      (phy_tx_valid),
    .phy_tx_first      (phy_tx_first),
    .phy_tx_control    (phy_tx_control),
    .phy_tx_data       (phy_tx_data),
    .phy_rx_valid      (phy_rx_valid),
    .phy_rx_first      (phy_rx_first),
    .phy_rx_control    (phy_rx_control),
    .phy_rx_data       (phy_rx_data),
    .ring_in_valid     (ring_in_valid),
    .ring_in_packet    (ring_in_packet),
    .ring_out_valid    (ring_out_valid),
    .ring_out_packet   (ring_out_packet),
    .ring_node_id      (NODE_ID),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out)
  );

  elara_dimm dimm (
    .clk_txphy      (clk_txphy),
    .clk_rxphy      (clk_rxphy),
    .rst_rxphy_n    (rst_rxphy_n),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_first   (phy_tx_first),
    .phy_tx_control (phy_tx_control),
    .phy_tx_data    (phy_tx_data),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_first   (phy_rx_first),
    .phy_rx_control (phy_rx_control),
    .phy_rx_data    (phy_rx_data)
  );

  function automatic void fail(string message);
    elara_reference::fail(message);
  endfunction

  // Clocks, mutually asynchronous; the PHY clock edges are placed by absolute
  // time so that a drift of 0.05% survives the 1 ps resolution.

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    verbose = $test$plusargs("verbose");
    rx_period = test_name == "drift" ? period * 0.9995 : period;
    tx_period = test_name == "drift" ? period * 1.0005 : period;
    random_seed(seed);
    elara_reference::board = new();
    elara_reference::board.core_period = period;
    elara_reference::board.verbose = verbose;
    dimm.keep_old_responses = $test$plusargs("dimm_keeps_old_responses");
    dimm.verbose = verbose;
    elara_reference::board.command_bound_cycles = COMMAND_BOUND;
    elara_reference::board.return_bound_cycles = RETURN_BOUND;
    dimm.tx_period = tx_period;
    dimm.rx_period = rx_period;
    if (crc_bytes_check() != 32'h0376_E6E7) begin
      fail("bench: CRC-32 self-check");
    end

    // every reset asserted with an edge before the first clock edge
    #(0.5);
    rst_core_n = 0;
    rst_txphy_n = 0;
    rst_rxphy_n = 0;
    rst_ring_n = 0;
  end

  initial begin
    #(1.0);
    forever begin
      #(period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    real edge_time;
    #(1.23);
    edge_time = $realtime;
    forever begin
      edge_time += tx_period / 2.0;
      #(edge_time - $realtime) clk_txphy = ~clk_txphy;
    end
  end

  initial begin
    real edge_time;
    #(1.51);
    edge_time = $realtime;
    forever begin
      edge_time += rx_period / 2.0;
      #(edge_time - $realtime) clk_rxphy = ~clk_rxphy;
    end
  end

  initial begin
    #(1.35);
    forever begin
      #(period * 4.0) clk_ring = ~clk_ring;
    end
  end

  // Fabric agent

  typedef struct {
    bit          write;
    bit          spec;
    logic [6:0]  tag;
    logic [7:0]  src;
    logic [33:0] addr;
    int          need;
    longint      not_before;
    int          cancel_offset;
  } command_request_t;

  typedef struct {
    logic [5:0]   tag;
    bit           beat;
    logic [255:0] data;
    logic [31:0]  mask;
    logic [7:0]   meta;
    int           need;
    longint       not_before;
  } beat_request_t;

  command_request_t command_queue [$];
  beat_request_t    beat_queue [$];
  longint           cancel_cycles [$];
  logic [6:0]       cancel_tags [$];
  int               read_issued [128] = '{default: 0};
  int               write_issued [64] = '{default: 0};
  int               read_dropped [128] = '{default: 0};
  int               write_dropped [64] = '{default: 0};
  longint           cycle = 0;
  longint           last_accept_cycle = -1000;
  bit               last_accept_write = 0;
  logic [6:0]       last_accept_tag = '0;
  longint           last_valid_cycle = -1000;
  real              last_disturb_time = -1.0e9;
  int               core_reset_edges = 0;
  int               core_low_edges = 0;
  longint           core_reset_end_cycle = -1000;
  real              core_reset_end_time = 0.0;
  bit               command_offered = 0;
  bit               beat_offered = 0;
  bit               first_cycle_command = 0;
  bit               first_cycle_beat = 0;
  bit               first_cycle_cancel = 0;
  int               ready_checks_after_reset = 0;
  longint           accepted_commands = 0;
  longint           accepted_beats = 0;
  longint           accepted_cancels = 0;
  longint           read_beats = 0;
  longint           completions = 0;
  longint           cancelled_beats = 0;
  longint           latency_commands_marked = 0;
  longint           command_offer_cycle = 0;
  bit               command_offer_asleep = 0;
  longint           beat_offer_cycle = 0;
  bit               beat_offer_asleep = 0;
  longint           last_cancel_cycle = -1000;
  int               asleep_checks = 0;

  // A tag's earlier commands count as answered once the model has closed them
  // (answered, lost to a reset, or failed)
  function automatic int read_answered(int tag);
    return elara_reference::board.read_closed[tag] + read_dropped[tag];
  endfunction

  function automatic int write_answered(int tag);
    return elara_reference::board.write_closed[tag] + write_dropped[tag];
  endfunction

  function automatic bit core_in_reset();
    return !rst_core_n || core_reset_edges < 2;
  endfunction

  function automatic bit command_may_go(command_request_t request, longint next_cycle);
    if (request.not_before > next_cycle) begin
      return 0;
    end
    if (request.write) begin
      return write_answered(request.tag[5:0]) >= request.need;
    end
    return read_answered(request.tag) >= request.need;
  endfunction

  function automatic bit beat_may_go(beat_request_t request, longint next_cycle);
    return request.not_before <= next_cycle && write_answered(request.tag) >= request.need;
  endfunction

  function automatic void schedule_cancel(longint at_cycle, logic [6:0] tag);
    int position;
    position = cancel_cycles.size();
    for (int i = 0; i < cancel_cycles.size(); i++) begin
      if (cancel_cycles[i] > at_cycle) begin
        position = i;
        break;
      end
    end
    cancel_cycles.insert(position, at_cycle);
    cancel_tags.insert(position, tag);
  endfunction

  // On a sleeping block the ingress region is clocked in the cycle after a
  // fabric valid appears, and the transfer is taken then.
  function automatic bit block_asleep();
    return core_config[0] && !core_in_reset() && elara_reference::board.outstanding() == 0 &&
           cycle - last_valid_cycle > 60 && cycle - last_cancel_cycle > 60 &&
           cycle - elara_reference::board.last_response_cycle > 60 &&
           $realtime - config_write_time > 200.0 * period && dimm.host_idle_cycles > 60 &&
           dimm.dimm_idle_cycles > 60 && dimm.init_answered;
  endfunction

  // A command from an idle block, with nothing to meet on the way, gets the
  // latency check
  function automatic bit command_uncontended(command_request_t request);
    if (elara_reference::board.outstanding() != 0) begin
      return 0;
    end
    if (cycle - elara_reference::board.last_response_cycle < 100 || cycle - last_accept_cycle < 100) begin
      return 0;
    end
    if (dimm.host_idle_cycles < 30 || dimm.dimm_idle_cycles < 30 || !dimm.init_answered) begin
      return 0;
    end
    if ($realtime - last_disturb_time < 2000.0 * period || dimm.hold_read_credits || dimm.hold_write_credits) begin
      return 0;
    end
    if (request.write) begin
      if (!elara_reference::board.staged[request.tag[5:0]][0].valid ||
          !elara_reference::board.staged[request.tag[5:0]][1].valid ||
          elara_reference::board.staged[request.tag[5:0]][0].cycle > cycle - 8 ||
          elara_reference::board.staged[request.tag[5:0]][1].cycle > cycle - 8) begin
        return 0;
      end
    end
    return 1;
  endfunction

  bit fabric_in_reset = 0;
  bit fabric_settled = 0;
  bit fabric_ended = 0;
  bit cancel_driven = 0;

  always @(posedge clk_core) begin
    cycle++;
    fabric_in_reset = core_in_reset();
    // The first edge in reset sets the clock-gate enables and the second resets the
    // gated output registers, so the outputs are judged from the third edge on.
    fabric_settled = fabric_in_reset && (rst_core_n || core_low_edges >= 2);
    fabric_ended = 0;
    if (!rst_core_n) begin
      core_reset_edges = 0;
      core_low_edges++;
    end else begin
      core_low_edges = 0;
      if (core_reset_edges < 2) begin
        core_reset_edges++;
        if (core_reset_edges == 2) begin
          fabric_ended = 1;
          core_reset_end_cycle = cycle;
          core_reset_end_time = $realtime;
          ready_checks_after_reset = 4;
        end
      end
    end

    // nothing is taken or returned while clk_core is in reset
    if (fabric_settled) begin
      if (fab_cmd_ready || fab_wdat_ready) begin
        fail("fabric ready while clk_core is in reset");
      end
      if (fab_rd_valid || fab_wr_done_valid) begin
        fail("fabric response while clk_core is in reset");
      end
    end
    if (!fabric_in_reset && !fabric_ended && ready_checks_after_reset > 0) begin
      ready_checks_after_reset--;
      if (fab_cmd_ready || fab_wdat_ready) begin
        fail("fabric ready before the configuration could have been transferred after a reset");
      end
    end

    if (!fabric_in_reset) begin
      if (fab_cmd_valid && fab_cmd_ready) begin
        command_request_t head;
        bit check;
        head = command_queue[0];
        check = command_uncontended(head);
        if (verbose) begin
          $display("%0.3f accept %s tag %0d line %h (queue %0d)", $realtime, head.write ? "write" : "read",
                   head.tag, head.addr, command_queue.size());
        end
        if (cycle - last_accept_cycle <= 12) begin
          elara_reference::board.clear_latency_check(last_accept_write, last_accept_tag);
        end
        latency_commands_marked += int'(check);
        elara_reference::board.fabric_command(cycle, head.write, head.spec, head.tag, head.src, head.addr, check);
        if (command_offer_asleep) begin
          asleep_checks++;
          if (cycle != command_offer_cycle + 1) begin
            fail($sformatf("command offered to a sleeping block in cycle %0d was taken in cycle %0d",
                           command_offer_cycle, cycle));
          end
        end
        if (head.cancel_offset > 0) begin
          schedule_cancel(cycle + head.cancel_offset, head.tag);
        end
        void'(command_queue.pop_front());
        accepted_commands++;
        last_accept_cycle = cycle;
        last_accept_write = head.write;
        last_accept_tag = head.tag;
        command_offered = 0;
      end
      if (fab_wdat_valid && fab_wdat_ready) begin
        beat_request_t head;
        head = beat_queue[0];
        elara_reference::board.fabric_beat(cycle, head.tag, head.beat, head.data, head.mask, head.meta);
        if (beat_offer_asleep) begin
          asleep_checks++;
          if (cycle != beat_offer_cycle + 1) begin
            fail($sformatf("write data offered to a sleeping block in cycle %0d was taken in cycle %0d",
                           beat_offer_cycle, cycle));
          end
        end
        void'(beat_queue.pop_front());
        accepted_beats++;
        beat_offered = 0;
      end
      if (fab_cancel_valid) begin
        last_cancel_cycle = cycle;
        elara_reference::board.fabric_cancel(cycle, fab_cancel_tag);
        accepted_cancels++;
      end
      if (fab_rd_valid && verbose) begin
        $display("%0.3f fab_rd tag %0d beat %0d status %0d src %h", $realtime, fab_rd_tag, fab_rd_beat, fab_rd_status,
                 fab_rd_src);
      end
      if (fab_rd_valid) begin
        elara_reference::board.read_beat(cycle, fab_rd_tag, fab_rd_src, fab_rd_beat, fab_rd_data, fab_rd_meta,
                                         fab_rd_status);
        read_beats++;
        cancelled_beats += int'(fab_rd_status == 2'd1);
      end
      if (fab_wr_done_valid && verbose) begin
        $display("%0.3f fab_wr_done tag %0d src %h", $realtime, fab_wr_done_tag, fab_wr_done_src);
      end
      if (fab_wr_done_valid) begin
        elara_reference::board.write_done(cycle, fab_wr_done_tag, fab_wr_done_src);
        completions++;
      end
      elara_reference::board.end_cycle(cycle);
    end
    if (fab_cmd_valid || fab_wdat_valid) begin
      last_valid_cycle = cycle;
    end

    // drive the next cycle
    if (!command_offered) begin
      if (command_queue.size() > 0) begin
        if (!in_reset_hold(fabric_ended, first_cycle_command) && command_may_go(command_queue[0], cycle + 1)) begin
          command_offered = 1;
          first_cycle_command = 0;
          command_offer_cycle = cycle + 1;
          command_offer_asleep = block_asleep() && !beat_offered;
        end
      end
    end
    fab_cmd_valid <= command_offered;
    if (command_offered) begin
      fab_cmd_write <= command_queue[0].write;
      fab_cmd_spec <= command_queue[0].spec;
      fab_cmd_tag <= command_queue[0].tag;
      fab_cmd_src <= command_queue[0].src;
      fab_cmd_addr <= command_queue[0].addr;
    end

    if (!beat_offered) begin
      if (beat_queue.size() > 0 && !in_reset_hold(fabric_ended, first_cycle_beat) &&
          beat_may_go(beat_queue[0], cycle + 1)) begin
        beat_offered = 1;
        first_cycle_beat = 0;
        beat_offer_cycle = cycle + 1;
        beat_offer_asleep = block_asleep() && !command_offered;
      end
    end
    fab_wdat_valid <= beat_offered;
    if (beat_offered) begin
      fab_wdat_tag <= beat_queue[0].tag;
      fab_wdat_beat <= beat_queue[0].beat;
      fab_wdat_data <= beat_queue[0].data;
      fab_wdat_mask <= beat_queue[0].mask;
      fab_wdat_meta <= beat_queue[0].meta;
    end

    cancel_driven = 0;
    if (command_offered && command_queue[0].cancel_offset == 0 && !command_queue[0].write) begin
      fab_cancel_valid <= 1'b1;
      fab_cancel_tag <= command_queue[0].tag;
      cancel_driven = 1;
    end else if (cancel_cycles.size() > 0 && cancel_cycles[0] <= cycle + 1 &&
                 !in_reset_hold(fabric_ended, first_cycle_cancel)) begin
      fab_cancel_valid <= 1'b1;
      fab_cancel_tag <= cancel_tags[0];
      void'(cancel_cycles.pop_front());
      void'(cancel_tags.pop_front());
      first_cycle_cancel = 0;
      cancel_driven = 1;
    end
    if (!cancel_driven) begin
      fab_cancel_valid <= 1'b0;
    end
  end

  // A first-cycle access waits for the edge at which the reset ends
  function automatic bit in_reset_hold(bit ended, bit first_cycle);
    return first_cycle && !ended;
  endfunction

  // Empties the fabric side, as a fabric reset with the block would
  function automatic void fabric_reset();
    foreach (command_queue[i]) begin
      if (command_queue[i].write) begin
        write_dropped[command_queue[i].tag[5:0]]++;
      end else begin
        read_dropped[command_queue[i].tag]++;
      end
    end
    command_queue.delete();
    beat_queue.delete();
    cancel_cycles.delete();
    cancel_tags.delete();
    command_offered = 0;
    beat_offered = 0;
  endfunction

  // Request builders

  function automatic logic [7:0] random_src();
    return 8'(random32());
  endfunction

  function automatic void queue_read(logic [6:0] tag, logic [33:0] addr, bit spec, int cancel_offset,
                                     longint not_before);
    command_request_t request;
    request.write = 0;
    request.spec = spec;
    request.tag = tag;
    request.src = random_src();
    request.addr = addr;
    request.need = read_issued[tag];
    request.not_before = not_before;
    request.cancel_offset = cancel_offset;
    read_issued[tag]++;
    command_queue.push_back(request);
  endfunction

  // beat_lead: cycles the beats are held back after the command (negative: the command waits)
  function automatic void queue_write(logic [5:0] tag, logic [33:0] addr, logic [63:0] mask, int beat_lead,
                                      bit beat1_first, longint not_before);
    command_request_t request;
    beat_request_t beats [2];
    logic [255:0] data [2];
    request.write = 1;
    request.spec = 0;
    request.tag = {1'b0, tag};
    request.src = random_src();
    request.addr = addr;
    request.need = write_issued[tag];
    request.not_before = not_before + (beat_lead < 0 ? -beat_lead : 0);
    request.cancel_offset = -1;
    for (int b = 0; b < 2; b++) begin
      beats[b].tag = tag;
      beats[b].beat = b[0];
      beats[b].data = random256();
      beats[b].mask = mask[32*b +: 32];
      beats[b].meta = 8'(random32());
      beats[b].need = write_issued[tag];
      beats[b].not_before = not_before + (beat_lead > 0 ? beat_lead : 0);
    end
    write_issued[tag]++;
    command_queue.push_back(request);
    if (beat1_first) begin
      beat_queue.push_back(beats[1]);
      beat_queue.push_back(beats[0]);
    end else begin
      beat_queue.push_back(beats[0]);
      beat_queue.push_back(beats[1]);
    end
  endfunction

  function automatic void queue_write_line(logic [5:0] tag, logic [33:0] addr, logic [511:0] line,
                                           longint not_before);
    command_request_t request;
    beat_request_t beat;
    request.write = 1;
    request.spec = 0;
    request.tag = {1'b0, tag};
    request.src = random_src();
    request.addr = addr;
    request.need = write_issued[tag];
    request.not_before = not_before;
    request.cancel_offset = -1;
    for (int b = 0; b < 2; b++) begin
      beat.tag = tag;
      beat.beat = b[0];
      beat.data = line[256*b +: 256];
      beat.mask = '1;
      beat.meta = 8'(random32());
      beat.need = write_issued[tag];
      beat.not_before = not_before;
      beat_queue.push_back(beat);
    end
    write_issued[tag]++;
    command_queue.push_back(request);
  endfunction

  function automatic int free_read_tag(int low, int high);
    int start;
    start = random_range(low, high);
    for (int i = 0; i <= high - low; i++) begin
      int tag;
      tag = low + (start - low + i) % (high - low + 1);
      if (read_issued[tag] == read_answered(tag)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int free_write_tag();
    int start;
    start = random_range(0, 63);
    for (int i = 0; i < 64; i++) begin
      int tag;
      tag = (start + i) % 64;
      if (write_issued[tag] == write_answered(tag)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic logic [63:0] random_mask(bit partial);
    logic [63:0] mask;
    if (!partial) begin
      return '1;
    end
    case (random_range(0, 3))
      0: mask = {32'h0, 32'hFFFF_FFFF};
      1: mask = {32'hFFFF_FFFF, 32'h0};
      2: mask = 64'h0;
      default: mask = {random32(), random32()};
    endcase
    if (mask == '1) begin
      mask[random_range(0, 63)] = 1'b0;
    end
    return mask;
  endfunction

  // Traffic generator

  typedef struct {
    int read_percent;
    int partial_percent;
    int spec_percent;
    int cancel_percent;
    int hot_lines;
    int offer_percent;
    int beat_spread;
    int reuse_percent;
    int error_percent;
    int read_tag_high;
    int queue_limit;
  } traffic_t;

  traffic_t    traffic;
  bit          traffic_on = 0;
  logic [33:0] hot_base = 34'h0_1234_5600;

  function automatic logic [33:0] traffic_addr();
    logic [33:0] addr;
    if (traffic.error_percent > 0 && random_percent(traffic.error_percent)) begin
      addr = {4'hF, 30'(random32())};
      return addr;
    end
    if (traffic.hot_lines > 0) begin
      return hot_base + 34'(random_range(0, traffic.hot_lines - 1));
    end
    addr = {2'(random32()), random32()};
    if (addr[33:30] == 4'hF) begin
      addr[33] = 1'b0;
    end
    return addr;
  endfunction

  function automatic void traffic_step();
    if (command_queue.size() >= traffic.queue_limit || random_range(0, 99) >= traffic.offer_percent) begin
      return;
    end
    if (random_percent(traffic.read_percent)) begin
      int tag;
      int cancel;
      bit spec;
      tag = -1;
      if (traffic.reuse_percent > 0 && random_percent(traffic.reuse_percent)) begin
        tag = random_range(0, traffic.read_tag_high);
        if (read_issued[tag] != read_answered(tag) + 1) begin
          tag = -1;
        end
      end
      if (tag < 0) begin
        tag = free_read_tag(0, traffic.read_tag_high);
      end
      if (tag < 0) begin
        return;
      end
      spec = random_percent(traffic.spec_percent);
      cancel = -1;
      if (spec && random_percent(traffic.cancel_percent)) begin
        cancel = random_range(0, 60);
      end
      queue_read(7'(tag), traffic_addr(), spec, cancel, 0);
    end else begin
      int tag;
      int lead;
      tag = -1;
      if (traffic.reuse_percent > 0 && random_percent(traffic.reuse_percent)) begin
        tag = random_range(0, 63);
        if (write_issued[tag] != write_answered(tag) + 1) begin
          tag = -1;
        end
      end
      if (tag < 0) begin
        tag = free_write_tag();
      end
      if (tag < 0) begin
        return;
      end
      lead = random_range(-traffic.beat_spread, traffic.beat_spread);
      queue_write(6'(tag), traffic_addr(), random_mask(random_percent(traffic.partial_percent)), lead,
                  random_percent(30), cycle + 1);
    end
  endfunction

  initial begin
    traffic = '{read_percent: 50, partial_percent: 25, spec_percent: 0, cancel_percent: 0, hot_lines: 0,
                offer_percent: 100, beat_spread: 0, reuse_percent: 0, error_percent: 0, read_tag_high: 127,
                queue_limit: 3};
    forever begin
      @(negedge clk_core);
      if (traffic_on && !core_in_reset()) begin
        traffic_step();
      end
    end
  end

  // PHY monitors: reset rules and bus figures

  int     tx_reset_edges = 0;
  int     tx_low_edges = 0;
  bit     tx_expect_first = 0;
  bit     measuring = 0;
  longint tx_window_cycles = 0;
  int     tx_idle_run = 0;
  int     tx_idle_runs [8] = '{default: 0};
  longint tx_window_halves = 0;
  longint tx_window_data = 0;
  longint rx_window_cycles = 0;
  longint rx_window_halves = 0;
  longint rx_window_data = 0;

  always @(posedge clk_txphy) begin
    bit in_reset;
    bit settled;
    in_reset = !rst_txphy_n || tx_reset_edges < 2;
    settled = in_reset && (rst_txphy_n || tx_low_edges >= 1);
    if (settled && phy_tx_valid) begin
      fail("phy_tx_valid while clk_txphy is in reset");
    end
    if (!in_reset && tx_expect_first && phy_tx_valid) begin
      tx_expect_first = 0;
      if (!phy_tx_first) begin
        fail("after a clk_txphy reset the first half sent is not a flit start");
      end
    end
    if (!rst_txphy_n) begin
      tx_reset_edges = 0;
      tx_low_edges++;
      tx_expect_first = 1;
    end else begin
      tx_low_edges = 0;
      if (tx_reset_edges < 2) begin
        tx_reset_edges++;
      end
    end
    if (measuring) begin
      tx_window_cycles++;
      tx_window_halves += longint'(phy_tx_valid);
      tx_window_data += longint'(phy_tx_valid && !phy_tx_control);
      if (!phy_tx_valid) begin
        tx_idle_run++;
      end else if (tx_idle_run > 0) begin
        tx_idle_runs[tx_idle_run > 7 ? 7 : tx_idle_run]++;
        tx_idle_run = 0;
      end
    end
  end

  always @(posedge clk_rxphy) begin
    if (measuring) begin
      rx_window_cycles++;
      rx_window_halves += longint'(phy_rx_valid);
      rx_window_data += longint'(phy_rx_valid && !phy_rx_control);
    end
  end

  // Rule 5 of Sending at the TX pins: while the host has anything outstanding, the bus is
  // idle for fewer than 8 cycles in a row. We judge outstanding from the pins so that it
  // never starts early or ends late. A command counts once the DIMM has received it, until
  // its response reaches the fabric port. A host flit counts once the DIMM has seen it,
  // until an intact DIMM control flit that acknowledges it is driven toward the host. The
  // fabric port shows a release up to 7 cycles late (6 of the return bound and our
  // sample), so a command holds an idle stretch only if it is still unanswered 7 cycles
  // after the stretch reached 8 cycles.
  localparam int FILL_IDLE_LIMIT = 8;
  localparam int FILL_RELEASE_CYCLES = 7;
  localparam int FILL_REPORTS = 3;

  string  fill_tag = "IDLE-OUTSTANDING";
  int     fill_reported = 0;
  real    fill_unsure_until = 0.0;
  int     fill_run = 0;
  real    fill_start = 0.0;
  int     fill_start_seq = -1;
  bit     fill_pending = 0;
  bit     fill_ended = 0;
  bit     fill_confirmed = 0;
  real    fill_deadline = 0.0;
  int     fill_length = 0;
  int     fill_unacked = 0;
  string  fill_what = "";
  int     fill_read_tags [$];
  int     fill_read_serials [$];
  int     fill_write_tags [$];
  int     fill_write_serials [$];
  int     fill_stretches = 0;
  int     fill_violations = 0;

  // Each case's name is printed with its first few stretches
  function automatic void fill_case(string name);
    if (fill_reported > FILL_REPORTS) begin
      $display("note: %s: %0d idle stretches with something outstanding in all", fill_tag, fill_reported);
    end
    fill_tag = name;
    fill_reported = 0;
  endfunction

  // A link that may lose flits toward the host, or is down, is not judged
  function automatic bit fill_watching();
    if (dimm.rx_loss_window) begin
      fill_unsure_until = $realtime + 300.0 * period;
    end
    return !core_in_reset() && rst_txphy_n && !dimm.host_window && dimm.link_up && dimm.init_answered &&
           !dimm.host_down && !dimm.awaiting_answer && $realtime > fill_unsure_until;
  endfunction

  function automatic void fill_open_judgement();
    fill_pending = 1;
    fill_ended = 0;
    fill_confirmed = 0;
    fill_deadline = $realtime + FILL_RELEASE_CYCLES * period;
    fill_stretches++;
    fill_read_tags.delete();
    fill_read_serials.delete();
    fill_write_tags.delete();
    fill_write_serials.delete();
    fill_unacked = 0;
    if (fill_start_seq >= 0) begin
      int unacked;
      unacked = (fill_start_seq - dimm.last_intact_ack) & 255;
      if (unacked >= 1 && unacked <= REPLAY_FLITS) begin
        fill_unacked = unacked;
        fill_confirmed = 1;
      end
    end
    for (int tag = 0; tag < 128; tag++) begin
      if (elara_reference::board.reads[tag].valid && elara_reference::board.reads[tag].received &&
          !elara_reference::board.reads[tag].first_beat_seen &&
          elara_reference::board.reads[tag].received_time < fill_start) begin
        fill_read_tags.push_back(tag);
        fill_read_serials.push_back(elara_reference::board.reads[tag].serial);
      end
    end
    for (int tag = 0; tag < 64; tag++) begin
      if (elara_reference::board.writes[tag].valid && elara_reference::board.writes[tag].received &&
          elara_reference::board.writes[tag].received_time < fill_start) begin
        fill_write_tags.push_back(tag);
        fill_write_serials.push_back(elara_reference::board.writes[tag].serial);
      end
    end
  endfunction

  // Commands still unanswered once a late release would have shown
  function automatic void fill_judge_commands();
    int reads;
    int writes;
    string first;
    reads = 0;
    writes = 0;
    first = "";
    foreach (fill_read_tags[i]) begin
      int tag;
      tag = fill_read_tags[i];
      if (elara_reference::board.reads[tag].valid && elara_reference::board.reads[tag].serial == fill_read_serials[i] &&
          !elara_reference::board.reads[tag].first_beat_seen) begin
        if (reads + writes == 0) begin
          first = $sformatf("read tag %0d", tag);
        end
        reads++;
      end
    end
    foreach (fill_write_tags[i]) begin
      int tag;
      tag = fill_write_tags[i];
      if (elara_reference::board.writes[tag].valid && elara_reference::board.writes[tag].serial == fill_write_serials[i]) begin
        if (reads + writes == 0) begin
          first = $sformatf("write tag %0d", tag);
        end
        writes++;
      end
    end
    fill_what = "";
    if (fill_unacked > 0) begin
      fill_what = $sformatf("%0d host flits unacknowledged", fill_unacked);
    end
    if (reads + writes > 0) begin
      fill_confirmed = 1;
      if (fill_what != "") begin
        fill_what = {fill_what, " and "};
      end
      fill_what = {fill_what, $sformatf("%0d reads and %0d writes unanswered (first %s)", reads, writes, first)};
    end
  endfunction

  always @(posedge clk_txphy) begin : rule5_fill
    bit watching;
    watching = fill_watching();

    // a judged stretch is reported once it has ended and its commands have had time to show
    if (fill_pending && $realtime >= fill_deadline && (fill_ended || !watching || phy_tx_valid)) begin
      fill_judge_commands();
      if (fill_confirmed) begin
        fill_violations++;
        fill_reported++;
        if (fill_reported <= FILL_REPORTS) begin
          string last;
          last = "";
          if (fill_reported == FILL_REPORTS) begin
            last = "; further stretches under this name are counted only";
          end
          fail({$sformatf("%s: the TX bus was idle for %0d cycles in a row from %0.3f ns with %s (bound: fewer than %0d cycles)",
                          fill_tag, fill_length, fill_start, fill_what, FILL_IDLE_LIMIT), last});
        end
      end
      fill_pending = 0;
    end

    if (watching && !phy_tx_valid) begin
      fill_run++;
      if (fill_run == 1) begin
        fill_start = $realtime;
        fill_start_seq = dimm.wire_max_seq;
      end
      if (fill_run == FILL_IDLE_LIMIT && !fill_pending) begin
        fill_open_judgement();
      end
      if (fill_pending && !fill_ended) begin
        fill_length = fill_run;
      end
    end else begin
      if (fill_pending) begin
        fill_ended = 1;
      end
      fill_run = 0;
    end
  end

  // Register ring agent

  typedef struct {
    longint      due;
    logic [47:0] packet;
    bit          check_data;
    bit          optional;
    int          id;
  } ring_expect_t;

  ring_expect_t ring_expected [$];
  logic [47:0]  ring_queue [$];
  int           ring_queue_id [$];
  logic [31:0]  ring_result [int];
  int           ring_next_id = 1;
  longint       ring_cycle = 0;
  int           ring_reset_edges = 0;
  int           ring_low_edges = 0;
  logic [31:0]  ring_config = CONFIG_RESET;
  logic [31:0]  ring_scratch = '0;
  logic [31:0]  core_config = CONFIG_RESET;
  bit           ring_first_cycle = 0;
  longint       ring_packets_in = 0;
  longint       ring_packets_out = 0;
  real          config_write_time = 0.0;
  int           config_writes = 0;

  function automatic ring_expect_t ring_response(logic [47:0] packet, int id);
    ring_expect_t outcome;
    logic [1:0] operation;
    logic [5:0] index;
    logic [31:0] data;
    operation = packet[47:46];
    index = packet[37:32];
    data = packet[31:0];
    outcome.due = ring_cycle + 2;
    outcome.optional = 0;
    outcome.id = id;
    outcome.check_data = 1;
    outcome.packet = packet;
    if ((operation == RING_READ || operation == RING_WRITE) && packet[45:42] == NODE_ID) begin
      logic [31:0] value;
      value = 0;
      case (index)
        REG_CONFIG: begin
          if (operation == RING_WRITE) begin
            ring_config = data;
            core_config = data;
            config_write_time = $realtime;
            config_writes++;
            set_dimm_expectations();
          end
          value = ring_config;
        end
        REG_SCRATCH: begin
          if (operation == RING_WRITE) begin
            ring_scratch = data;
          end
          value = ring_scratch;
        end
        REG_ID: value = ID_VALUE;
        REG_STATUS, REG_CREDITS, REG_LINK_ERRORS, REG_READ_LATENCY, REG_ERROR_ADDRESS, REG_ERROR_COUNT: begin
          outcome.check_data = 0;
        end
        default: value = 0;
      endcase
      outcome.packet = {operation == RING_READ ? RING_READ_RESP : RING_WRITE_RESP, packet[41:38], NODE_ID,
                       index, value};
    end
    return outcome;
  endfunction

  // ring_out is judged only once an edge in reset has cleared it, since a netlist
  // may start from random values
  bit ring_out_known = 0;

  always @(posedge clk_ring) begin : ring
    bit in_reset;
    bit settled;
    bit ended;
    bit judge_out;
    judge_out = ring_out_known;
    ring_cycle++;
    in_reset = !rst_ring_n || ring_reset_edges < 2;
    settled = in_reset && (rst_ring_n || ring_low_edges >= 1);
    ended = 0;
    if (!rst_ring_n) begin
      ring_reset_edges = 0;
      ring_low_edges++;
      ring_out_known = 1;
    end else begin
      ring_low_edges = 0;
      if (ring_reset_edges < 2) begin
        ring_reset_edges++;
        ended = ring_reset_edges == 2;
      end
    end

    // packets leave two cycles after they enter
    while (ring_expected.size() > 0 && ring_expected[0].due < ring_cycle) begin
      if (!ring_expected[0].optional) begin
        fail($sformatf("ring packet %h did not leave the node", ring_expected[0].packet));
      end
      void'(ring_expected.pop_front());
    end
    if (ring_out_valid && judge_out) begin
      ring_packets_out++;
      if (settled) begin
        fail("ring_out_valid while clk_ring is in reset");
      end
      if (ring_expected.size() == 0 || ring_expected[0].due != ring_cycle) begin
        fail($sformatf("ring packet %h left the node unexpected", ring_out_packet));
      end else begin
        ring_expect_t outcome;
        outcome = ring_expected.pop_front();
        if (ring_out_packet[47:32] != outcome.packet[47:32] ||
            (outcome.check_data && ring_out_packet[31:0] != outcome.packet[31:0])) begin
          fail($sformatf("ring packet out %h, expected %h", ring_out_packet, outcome.packet));
        end
        if (outcome.id > 0) begin
          ring_result[outcome.id] = ring_out_packet[31:0];
        end
      end
    end else if (ring_expected.size() > 0 && ring_expected[0].due == ring_cycle) begin
      if (!ring_expected[0].optional) begin
        fail($sformatf("ring packet %h did not leave the node in time", ring_expected[0].packet));
      end
      void'(ring_expected.pop_front());
    end

    if (ring_in_valid && !in_reset) begin
      ring_packets_in++;
      ring_expected.push_back(ring_response(ring_in_packet, ring_queue_id[0]));
      void'(ring_queue.pop_front());
      void'(ring_queue_id.pop_front());
    end else if (ring_in_valid) begin
      void'(ring_queue.pop_front());
      void'(ring_queue_id.pop_front());
    end

    if (ring_queue.size() > 0 && (!ring_first_cycle || ended)) begin
      ring_in_valid <= 1'b1;
      ring_in_packet <= ring_queue[0];
      ring_first_cycle = 0;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  task automatic ring_access(input bit write, input logic [5:0] index, input logic [31:0] data,
                             output logic [31:0] result);
    int id;
    int waited;
    id = ring_next_id++;
    ring_queue.push_back({write ? RING_WRITE : RING_READ, NODE_ID, BENCH_NODE, index, data});
    ring_queue_id.push_back(id);
    waited = 0;
    while (!ring_result.exists(id)) begin
      @(negedge clk_ring);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no ring response to the access of register %0d", index));
        result = 0;
        return;
      end
    end
    result = ring_result[id];
    ring_result.delete(id);
  endtask

  task automatic ring_read(input logic [5:0] index, output logic [31:0] result);
    ring_access(0, index, 0, result);
  endtask

  task automatic ring_write(input logic [5:0] index, input logic [31:0] data);
    logic [31:0] result;
    ring_access(1, index, data, result);
  endtask

  // Reading a status register twice 10 ring cycles apart gives a copy taken after the first call
  task automatic status_read(input logic [5:0] index, output logic [31:0] result);
    repeat (10) @(negedge clk_ring);
    ring_read(index, result);
  endtask

  // Run control

  task automatic cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // The host is up once it acknowledges the DIMM's first control flit after
  // the DIMM answered its initialization. Its first initialization flit comes
  // INIT_RETRY cycles after the reset ends.
  task automatic wait_for_link(int old_epoch, int limit = 6000, int inits = 1);
    int waited;
    real first;
    waited = 0;
    while (dimm.epoch < old_epoch + inits || !dimm.init_answered || dimm.host_ack == 255) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail("the link did not come up");
        return;
      end
    end
    first = (dimm.host_first_init_time - core_reset_end_time) / period;
    if (first < INIT_RETRY || first > INIT_RETRY + 16) begin
      fail($sformatf("first initialization flit %0.1f cycles after the reset ended", first));
    end
    cycles(20);
  endtask

  function automatic void set_dimm_expectations();
    dimm.host_ack_interval = core_config[15:8] < 8 ? 8 : int'(core_config[15:8]);
    dimm.host_replay_timeout = core_config[31:16] < 64 ? 64 : int'(core_config[31:16]);
  endfunction

  task automatic start_up();
    rst_core_n = 0;
    rst_txphy_n = 0;
    rst_rxphy_n = 0;
    rst_ring_n = 0;
    #(120.0);
    @(negedge clk_ring);
    rst_ring_n = 1;
    @(negedge clk_txphy);
    rst_txphy_n = 1;

    // Until the clk_txphy reset has acted, the PHY outputs of a netlist that
    // starts from random values may show anything.
    fork
      begin
        repeat (8) @(negedge clk_txphy);
        dimm.host_window = 0;
      end
    join_none
    @(negedge clk_rxphy);
    rst_rxphy_n = 1;
    @(negedge clk_core);
    rst_core_n = 1;
    set_dimm_expectations();
    wait_for_link(0);
  endtask

  // Drains every queue and waits for both PHY buses to fall idle
  task automatic wait_quiet(int limit = 20000);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || beat_queue.size() > 0 || cancel_cycles.size() > 0 ||
           elara_reference::board.outstanding() > 0 || dimm.host_idle_cycles < 40 || dimm.dimm_idle_cycles < 40) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("block not idle after %0d cycles: %0d commands queued, %0d outstanding, PHY idle %0d/%0d",
                       limit, command_queue.size(), elara_reference::board.outstanding(),
                       dimm.host_idle_cycles, dimm.dimm_idle_cycles));
        return;
      end
    end
  endtask

  task automatic wait_answered(int limit = 20000);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || beat_queue.size() > 0 || elara_reference::board.outstanding() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("commands not answered after %0d cycles: %0d queued, %0d outstanding",
                       limit, command_queue.size(), elara_reference::board.outstanding()));
        return;
      end
    end
  endtask

  task automatic disturbed();
    last_disturb_time = $realtime;
    dimm.disturb();
  endtask

  // The link delay changes only while both directions are idle, once the old delay has drained
  task automatic set_link_delay(int delay);
    wait_quiet();
    cycles(2 * dimm.link_delay + 8);
    dimm.link_delay = delay;
    disturbed();
  endtask

  // Resets, each asserted between edges of its clock

  task automatic reset_core(int length, bit first_cycle_access);
    disturbed();
    rst_core_n = 0;
    dimm.note_core_reset();
    elara_reference::board.core_reset();
    fabric_reset();
    repeat (length) @(negedge clk_core);
    if (first_cycle_access) begin
      int read_tag;
      int write_tag;
      read_tag = free_read_tag(0, 127);
      write_tag = free_write_tag();
      queue_read(7'(read_tag), traffic_addr(), 1, -1, 0);
      queue_write(6'(write_tag), traffic_addr(), '1, 0, 0, 0);
      schedule_cancel(0, 7'(read_tag));
      first_cycle_command = 1;
      first_cycle_beat = 1;
      first_cycle_cancel = 1;
    end
    rst_core_n = 1;
    core_config = ring_config;
    set_dimm_expectations();
  endtask

  task automatic reset_txphy(int length);
    disturbed();
    dimm.host_window = 1;
    rst_txphy_n = 0;
    repeat (length) @(negedge clk_txphy);
    rst_txphy_n = 1;
    repeat (150) @(negedge clk_txphy);
    dimm.host_window = 0;
    disturbed();
  endtask

  task automatic reset_rxphy(int length);
    disturbed();
    dimm.rx_loss_window = 1;
    dimm.host_rr_allowance += 2;
    repeat (12) @(negedge clk_rxphy);
    rst_rxphy_n = 0;
    repeat (length) @(negedge clk_rxphy);
    rst_rxphy_n = 1;
    repeat (16) @(negedge clk_rxphy);
    dimm.rx_loss_window = 0;
    disturbed();
  endtask

  // The DIMM stays quiet through the reset and sends from the given cycle after it.
  task automatic reset_rxphy_quiet(int length, int first_cycle = 1);
    dimm.quiet = 1;
    repeat (24) @(negedge clk_rxphy);
    dimm.reset_seen_low = 0;
    dimm.resume_cycle = first_cycle;
    dimm.resume_seq = -1;
    dimm.resume_at_reset_end = 1;
    dimm.quiet = 0;
    rst_rxphy_n = 0;
    repeat (length) @(negedge clk_rxphy);
    rst_rxphy_n = 1;
    repeat (first_cycle + 7) @(negedge clk_rxphy);
  endtask

  task automatic reset_ring(int length, bit first_cycle_access);
    foreach (ring_expected[i]) begin
      ring_expected[i].optional = 1;
    end
    rst_ring_n = 0;
    ring_config = CONFIG_RESET;
    ring_scratch = 0;
    repeat (length) @(negedge clk_ring);
    if (first_cycle_access) begin
      ring_queue.push_back({RING_READ, NODE_ID, BENCH_NODE, REG_ID, 32'h0});
      ring_queue_id.push_back(0);
      ring_first_cycle = 1;
    end
    rst_ring_n = 1;
  endtask

  task automatic wait_received(int tag);
    int waited;
    waited = 0;
    while (command_queue.size() > 0 || !elara_reference::board.reads[tag].valid ||
           !elara_reference::board.reads[tag].received) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("read tag %0d did not reach the DIMM", tag));
        return;
      end
    end
  endtask

  // Observations of the clk_core copy of CONFIG

  // With the block idle, the ingress region is clocked, and the fabric ready outputs
  // high, only while gating is off.
  task automatic check_gate(bit gate, string where);
    bit wrong;
    wait_quiet();
    cycles(60);
    wrong = 0;
    for (int i = 0; i < 24; i++) begin
      @(negedge clk_core);
      if (fab_cmd_ready != !gate || fab_wdat_ready != !gate) begin
        wrong = 1;
      end
    end
    if (wrong) begin
      fail($sformatf("%s: idle fabric ready does not match CONFIG.gate = %0d in clk_core", where, gate));
    end
  endtask

  // With the DIMM holding back its acknowledgement, the host replays after
  // the replay time-out of its clk_core copy of CONFIG. With stray_after set, the DIMM
  // sends an initialization flit that acknowledges the host's flit that many cycles
  // after receiving it, which the host must ignore while the link is up. With
  // alternative set, either time-out passes.
  task automatic check_timeout(int timeout, string where, int stray_after = -1, int alternative = -1);
    int tag;
    int replays;
    int waited;
    int effective;
    int other;
    real start;
    real measured;
    effective = timeout < 64 ? 64 : timeout;
    other = alternative < 0 ? effective : alternative < 64 ? 64 : alternative;
    wait_quiet();
    dimm.ack_freeze = 1;
    replays = dimm.host_replays;
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_received(tag);
    start = elara_reference::board.reads[tag].received_time;
    waited = 0;
    if (stray_after >= 0) begin
      cycles(stray_after);
      waited = stray_after;
      dimm.stray_init_ack = dimm.wire_max_seq;
    end
    while (dimm.host_replays == replays && waited < (effective > other ? effective : other) + 400) begin
      @(negedge clk_core);
      waited++;
    end
    dimm.ack_freeze = 0;
    measured = (dimm.host_replay_time - period - start) / period;
    if (dimm.host_replays == replays) begin
      fail($sformatf("%s: no replay within %0d cycles of an unacknowledged flit", where,
                     (effective > other ? effective : other) + 400));
    end else if ((measured < effective - 3 || measured > effective + 24) &&
                 (measured < other - 3 || measured > other + 24)) begin
      if (other != effective) begin
        fail($sformatf("%s: replay after %0.1f cycles, CONFIG.replay_timeout in clk_core should be %0d or %0d",
                       where, measured, effective, other));
      end else begin
        fail($sformatf("%s: replay after %0.1f cycles, CONFIG.replay_timeout in clk_core should be %0d",
                       where, measured, effective));
      end
    end else begin
      $display("note: %s: replay time-out %0.1f cycles for %0d", where, measured,
               measured < effective - 3 || measured > effective + 24 ? other : effective);
    end
    wait_quiet();
  endtask

  function automatic logic [31:0] config_value(bit gate, int ack_interval, int timeout);
    return {16'(timeout), 8'(ack_interval), 7'd0, gate};
  endfunction

  // Status checks at an idle block

  longint expected_link_errors = 0;
  longint expected_host_replays = 0;
  longint expected_unknown = 0;
  longint expected_error_count = 0;
  logic [33:0] expected_error_address = '0;

  task automatic check_idle_status(string where);
    logic [31:0] status;
    logic [31:0] credits;
    wait_quiet();
    status_read(REG_STATUS, status);
    status_read(REG_CREDITS, credits);
    if (status[3:0] != 4'b1001) begin
      fail($sformatf("%s: STATUS %h at idle, expected link up and configuration loaded only", where, status));
    end
    if (status[31:16] != 16'(expected_unknown)) begin
      fail($sformatf("%s: STATUS counts %0d responses for tags not outstanding, expected %0d",
                     where, status[31:16], expected_unknown));
    end
    if (credits[6:0] != 7'(dimm.read_capacity) || credits[14:8] != 7'(dimm.write_capacity) ||
        credits[20:16] != 0) begin
      fail($sformatf("%s: CREDITS %h at idle, expected %0d read and %0d write credits and an empty queue",
                     where, credits, dimm.read_capacity, dimm.write_capacity));
    end
  endtask

  task automatic check_link_counters(longint errors, longint replays, string where);
    logic [31:0] value;
    wait_quiet();
    status_read(REG_LINK_ERRORS, value);
    if (value[15:0] != 16'(errors) || value[31:16] != 16'(replays)) begin
      fail($sformatf("%s: LINK_ERRORS %0d errors and %0d replays, expected %0d and %0d",
                     where, value[15:0], value[31:16], errors, replays));
    end
  endtask

  task automatic check_error_registers(string where);
    logic [31:0] address;
    logic [31:0] count;
    wait_quiet();
    status_read(REG_ERROR_ADDRESS, address);
    status_read(REG_ERROR_COUNT, count);
    if (count[31:16] != 16'(elara_reference::board.error_responses)) begin
      fail($sformatf("%s: ERROR_COUNT %0d, expected %0d", where, count[31:16],
                     elara_reference::board.error_responses));
    end
    if (elara_reference::board.error_responses > 0 &&
        ({count[1:0], address} != elara_reference::board.last_error_address)) begin
      fail($sformatf("%s: ERROR_ADDRESS %h, expected %h", where, {count[1:0], address},
                     elara_reference::board.last_error_address));
    end
  endtask

  task automatic check_read_latency(string where);
    logic [31:0] value;
    real low;
    real high;
    wait_quiet();
    status_read(REG_READ_LATENCY, value);

    // the register saturates at 65,535
    low = elara_reference::board.worst_dimm_hold - 1.0;
    high = elara_reference::board.worst_accept_to_response + 1.0;
    low = low > 65535.0 ? 65535.0 : low;
    high = high > 65535.0 ? 65535.0 : high;
    if (real'(value[15:0]) < low || real'(value[15:0]) > high) begin
      fail($sformatf("%s: READ_LATENCY %0d outside %0.1f to %0.1f cycles", where, value[15:0], low, high));
    end
  endtask

  // Watchdog and end of run

  real watchdog_ns = 250000.0;

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Errors past the printed ones only end a run that has gone astray
  always @(negedge clk_core) begin
    if (elara_reference::error_count >= 20 * elara_reference::error_limit) begin
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("note: %0d commands, %0d beats, %0d cancels accepted; %0d read beats (%0d cancelled), %0d completions",
             accepted_commands, accepted_beats, accepted_cancels, read_beats, cancelled_beats, completions);
    $display("note: %0d transfers offered to a sleeping block", asleep_checks);
    $display("note: DIMM saw %0d link errors and %0d host replays, sent %0d replays, dropped %0d responses at initialization",
             dimm.link_errors, dimm.host_replays, dimm.replays_sent, dimm.responses_dropped);
    $display("note: rule 5 fill: %0d TX idle stretches of %0d cycles or more judged, %0d with something outstanding; %0d acknowledgements checked during host replays (worst %0.1f cycles)",
             fill_stretches, FILL_IDLE_LIMIT, fill_violations, dimm.replay_watch_checks, dimm.replay_watch_worst);
    $display("note: latency checks %0d commands (worst %0.2f of %0.1f), %0d reads (worst %0.2f of %0.1f)",
             elara_reference::board.command_latency_checks, elara_reference::board.worst_command_latency,
             COMMAND_BOUND, elara_reference::board.return_latency_checks,
             elara_reference::board.worst_return_latency, RETURN_BOUND);
    if (elara_reference::error_count > 0) begin
      $display("BENCH FAIL (%0d errors)", elara_reference::error_count);
      $error("bench failed");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  task automatic end_run();
    wait_quiet();
    elara_reference::board.final_check();
    finish_run();
  endtask

  initial begin
    #(2.0);
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "cancel":   test_cancel();
      "credits":  test_credits();
      "link":     test_link();
      "drift":    test_drift();
      "resets":   test_resets();
      "sleep":    test_sleep();
      "sweep":    test_sweep();
      "config":   test_config();
      "ring":     test_ring();
      "latency":  test_latency();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    end_run();
  end

  `include "elara_mc_tests.svh"

endmodule
