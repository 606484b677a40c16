// Latency and clock gate checks inside Elara-MC, around the unchanged main testbench
package elara_probe;

  typedef struct {
    bit          write;
    logic [6:0]  tag;
    logic [33:0] addr;
    real         entered;
  } slot_entry_t;

  // command slots, as the first half of their control flit enters the TX FIFO
  slot_entry_t tx_slots [$];
  int          tx_probes = 0;

  // read data slots, by the covering control flit leaving the RX FIFO
  real         cover_time [128] = '{default: 0.0};
  int          cover_position [128] = '{default: 0};
  bit          cover_seen [128] = '{default: 0};
  int          rx_probes = 0;

  // regional gate enables: ingress, sched, txframe, rxreturn
  string       region_names [4] = '{"ingress", "sched", "txframe", "rxreturn"};
  logic        gate_enable [4] = '{default: 1'b1};
  int          gate_probes [4] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

endpackage

// TX FIFO write port
module elara_tx_fifo_probe (
  input logic         clk_free,
  input logic         valid,
  input logic         first,
  input logic         control,
  input logic         hold,
  input logic [255:0] data
);

  import elara_pkg::*;

  logic [255:0] half0;
  real          half0_time;
  bit           control_open = 0;

  initial begin
    elara_probe::tx_probes++;
  end

  always @(posedge clk_free) begin
    if (valid && !hold && first) begin
      half0 = data;
      half0_time = $realtime;
      control_open = control;
    end else if (valid && !hold && control_open) begin
      logic [511:0] flit;
      flit = {data, half0};
      control_open = 0;
      for (int i = 0; i < 3; i++) begin
        logic [143:0] slot;
        slot = flit[SLOT_BITS*i +: SLOT_BITS];
        if (slot[SLOT_OPCODE_LSB +: 4] == OP_READ || slot[SLOT_OPCODE_LSB +: 4] == OP_WRITE) begin
          elara_probe::tx_slots.push_back('{write: slot[SLOT_OPCODE_LSB +: 4] == OP_WRITE,
                                           tag: slot[SLOT_TAG_LSB +: 7], addr: slot[SLOT_ADDR_LSB +: 34],
                                           entered: half0_time});
        end
      end
    end
  end

endmodule

// RX FIFO read port
module elara_rx_fifo_probe (
  input logic         clk_free,
  input logic         valid,
  input logic         first,
  input logic         control,
  input logic [255:0] data
);

  import elara_pkg::*;

  logic [255:0] half0;
  real          half0_time;
  bit           control_open = 0;
  logic [6:0]   announced [$];

  initial begin
    elara_probe::rx_probes++;
  end

  // A normal control flit covers the read data announced by the normal control flit before it
  always @(posedge clk_free) begin
    if (valid && first) begin
      half0 = data;
      half0_time = $realtime;
      control_open = control;
    end else if (valid && control_open) begin
      logic [511:0] flit;
      flit = {data, half0};
      control_open = 0;
      if (flit[TRAILER_LSB + TR_KIND_LSB +: 2] == KIND_NORMAL) begin
        foreach (announced[k]) begin
          elara_probe::cover_time[announced[k]] = half0_time;
          elara_probe::cover_position[announced[k]] = k;
          elara_probe::cover_seen[announced[k]] = 1;
        end
        announced.delete();
        for (int i = 0; i < 3; i++) begin
          logic [143:0] slot;
          slot = flit[SLOT_BITS*i +: SLOT_BITS];
          if (slot[SLOT_OPCODE_LSB +: 4] == OP_READ_DATA) begin
            announced.push_back(slot[SLOT_TAG_LSB +: 7]);
          end
        end
      end
    end
  end

endmodule

// Regional clock gate, found by its instance name
module elara_gate_probe (
  input logic enable
);

  int region = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int r = 0; r < 4; r++) begin
      if (elara_probe::contains(path, {"cg_", elara_probe::region_names[r]})) begin
        region = r;
        elara_probe::gate_probes[r]++;
      end
    end
  end

  always @(enable or region) begin
    if (region >= 0) begin
      elara_probe::gate_enable[region] = enable;
    end
  end

endmodule

bind elara_tx_fifo elara_tx_fifo_probe tx_probe (
  .clk_free (clk_free),
  .valid    (txq_valid),
  .first    (txq_first),
  .control  (txq_control),
  .hold     (write_hold),
  .data     (txq_data)
);

bind elara_rx_fifo elara_rx_fifo_probe rx_probe (
  .clk_free (clk_free),
  .valid    (rxq_valid),
  .first    (rxq_first),
  .control  (rxq_control),
  .data     (rxq_data)
);

bind ICGx2_ASAP7_75t_L elara_gate_probe gate_probe (
  .enable (ENA)
);

module elara_mc_probe_tb;

  import elara_pkg::*;

  // The specification's bounds at the FIFO ports, in clk_core cycles
  localparam int COMMAND_BOUND = 8;
  localparam int RETURN_BOUND = 6;

  // Cycles an idle block is watched before its gates must be closed
  localparam int SETTLE_CYCLES = 4;

  elara_mc_tb tb ();

  int  command_checks = 0;
  int  worst_command = 0;
  int  return_checks = 0;
  int  worst_return = 0;
  int  gate_checks = 0;
  int  idle_cycles = 0;
  bit  gate_reported [4] = '{default: 0};
  int  model_returns = 0;
  bit  beat_pending = 0;
  int  beat_tag = 0;
  real beat_time = 0.0;
  bit  command_seen [int];

  function automatic void fail(string message);
    elara_reference::fail({"probe: ", message});
  endfunction

  function automatic string kind_name(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic int cycles_between(real earlier, real later);
    return int'((later - earlier) / tb.period + 0.5);
  endfunction

  // Accept to TX FIFO, judged ten cycles after the flit entered, once the main bench has
  // decided whether the command met contention
  task automatic judge_commands();
    while (elara_probe::tx_slots.size() > 0 &&
           $realtime - elara_probe::tx_slots[0].entered > 10.0 * tb.period) begin
      elara_probe::slot_entry_t entry;
      elara_reference::command_t command;
      int latency;
      entry = elara_probe::tx_slots.pop_front();
      command = entry.write ? elara_reference::board.writes[entry.tag[5:0]] : elara_reference::board.reads[entry.tag];
      if (command.addr != entry.addr || command.accept_time > entry.entered ||
          command_seen.exists(command.serial)) begin
        continue;
      end
      command_seen[command.serial] = 1;
      if (!command.latency_check) begin
        continue;
      end
      latency = cycles_between(command.accept_time, entry.entered);
      command_checks++;
      worst_command = latency > worst_command ? latency : worst_command;
      if (latency > COMMAND_BOUND) begin
        fail($sformatf("%s tag %0d: %0d cycles from acceptance to its control flit entering the TX FIFO, bound %0d",
                       kind_name(entry.write), entry.tag, latency, COMMAND_BOUND));
      end
    end
  endtask

  // RX FIFO to read data, for every read the main bench judges at the pins
  task automatic judge_return();
    int latency;
    int bound;
    if (!elara_probe::cover_seen[beat_tag]) begin
      fail($sformatf("read tag %0d returned data with no covering control flit seen at the RX FIFO", beat_tag));
      return;
    end
    latency = cycles_between(elara_probe::cover_time[beat_tag], beat_time);
    bound = RETURN_BOUND + 2 * elara_probe::cover_position[beat_tag];
    return_checks++;
    worst_return = latency - (bound - RETURN_BOUND) > worst_return ? latency - (bound - RETURN_BOUND) : worst_return;
    if (latency > bound) begin
      fail($sformatf("read tag %0d, position %0d of its run: %0d cycles from the covering control flit leaving the RX FIFO to beat 0, bound %0d",
                     beat_tag, elara_probe::cover_position[beat_tag], latency, bound));
    end
  endtask

  // Every event that the specification lists for a region has been absent for a while
  function automatic bit block_idle();
    int ack_interval;
    int settle;
    ack_interval = tb.core_config[15:8] == 0 ? 1 : int'(tb.core_config[15:8]);
    settle = 60 + 2 * tb.dimm.link_delay;
    return tb.block_asleep() && tb.dimm.dimm_idle_cycles > ack_interval + settle &&
           tb.dimm.host_idle_cycles > settle &&
           $realtime - tb.dimm.host_resend_end_time > (REPLAY_HOLDOFF + settle) * tb.period &&
           $realtime - tb.last_disturb_time > (REPLAY_HOLDOFF + 2000) * tb.period;
  endfunction

  always @(posedge tb.clk_core) begin
    beat_pending = tb.fab_rd_valid && !tb.fab_rd_beat && tb.fab_rd_status != RD_CANCELLED;
    beat_tag = int'(tb.fab_rd_tag);
    beat_time = $realtime;
  end

  always @(negedge tb.clk_core) begin
    judge_commands();

    // the main bench counts a read it judges as it takes beat 0
    if (elara_reference::board.return_latency_checks > model_returns) begin
      model_returns = elara_reference::board.return_latency_checks;
      if (elara_probe::rx_probes > 0 && beat_pending) begin
        judge_return();
      end
    end

    // one report for each gate in each idle stretch
    idle_cycles = block_idle() ? idle_cycles + 1 : 0;
    if (idle_cycles == 0) begin
      gate_reported = '{default: 0};
    end
    if (idle_cycles > SETTLE_CYCLES) begin
      gate_checks++;
      for (int r = 0; r < 4; r++) begin
        if (elara_probe::gate_enable[r] !== 1'b0 && !gate_reported[r]) begin
          fail($sformatf("the %s clock gate is open %0d cycles into an idle block", elara_probe::region_names[r],
                         idle_cycles));
          gate_reported[r] = 1;
        end
      end
    end
  end

  final begin
    bit wrong;
    wrong = 0;
    $display("note: probe: %0d commands checked at the TX FIFO (worst %0d of %0d cycles), %0d reads at the RX FIFO (worst %0d of %0d), gates closed in %0d idle cycles",
             command_checks, worst_command, COMMAND_BOUND, return_checks, worst_return, RETURN_BOUND, gate_checks);
    for (int r = 0; r < 4; r++) begin
      if (elara_probe::gate_probes[r] != 1) begin
        $display("ERROR: probe: %0d clock gates found for the %s region", elara_probe::gate_probes[r],
                 elara_probe::region_names[r]);
        wrong = 1;
      end
    end

    // A netlist of the whole block, as the mutant runs build it, has no FIFO modules
    // to bind to. Only the gates are checked then, and the log says so.
    if (elara_probe::tx_probes == 0 && elara_probe::rx_probes == 0) begin
      $display("note: probe: the design has no TX or RX FIFO module here, so the latency bounds were not checked in this build");
    end else if (elara_probe::tx_probes != 1 || elara_probe::rx_probes != 1) begin
      $display("ERROR: probe: %0d TX and %0d RX FIFO probes attached", elara_probe::tx_probes, elara_probe::rx_probes);
      wrong = 1;
    end else if (command_checks < elara_reference::board.command_latency_checks ||
                 return_checks != elara_reference::board.return_latency_checks) begin
      $display("ERROR: probe: %0d commands and %0d reads checked at the FIFOs, %0d and %0d at the pins",
               command_checks, return_checks, elara_reference::board.command_latency_checks,
               elara_reference::board.return_latency_checks);
      wrong = 1;
    end
    if (wrong) begin
      $display("BENCH FAIL (probe)");
    end
  end

endmodule
