// Reference model of Elara-MC as seen at the fabric and by the DIMM
package elara_reference;

  int error_count = 0;
  int error_limit = 25;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  typedef struct {
    logic [255:0] data;
    logic [31:0]  mask;
    logic [7:0]   meta;
    bit           valid;
    longint       cycle;
  } beat_t;

  typedef struct {
    bit           valid;
    int           serial;
    bit           write;
    bit           spec;
    logic [6:0]   tag;
    logic [7:0]   src;
    logic [33:0]  addr;
    longint       accept_cycle;
    real          accept_time;
    bit           latency_check;
    bit           received;
    real          received_time;
    logic [511:0] write_data;
    logic [63:0]  write_mask;
    logic [15:0]  write_meta;
    bit           executed;
    logic [511:0] read_data;
    logic [15:0]  read_meta;
    bit           dimm_error;
    bit           response_sent;
    real          response_time;
    real          cover_time;
    bit           cover_isolated;
    int           cover_group;
    bit           cancelled;
    longint       cancel_cycle;
    real          cancel_time;
    bit           must_not_send;
    bit           first_beat_seen;
    longint       first_beat_cycle;
  } command_t;

  typedef struct {
    bit          write;
    logic [6:0]  tag;
    int          serial;
  } line_entry_t;

  class reference_model;

    real    core_period = 1.25;
    bit     verbose;

    // latency bounds in core periods, measured at the pins (see the testbench)
    real    command_bound_cycles = 14.0;
    real    return_bound_cycles = 12.0;
    real    worst_command_latency;
    real    worst_return_latency;
    int     command_latency_checks;
    int     return_latency_checks;

    command_t reads [128];
    command_t writes [64];
    beat_t    staged [64][2];
    command_t old_commands [$];
    line_entry_t lines [logic [33:0]][$];
    logic [511:0] memory [logic [33:0]];
    logic [63:0]  memory_known [logic [33:0]];
    int       next_serial;
    int       read_closed [128];
    int       write_closed [64];

    // fabric events seen by the model
    longint   reads_accepted;
    longint   writes_accepted;
    longint   reads_answered;
    longint   reads_cancelled;
    longint   reads_cancelled_unsent;
    longint   reads_cancelled_sent;
    longint   reads_cancel_ignored;
    longint   writes_completed;
    longint   error_responses;
    logic [33:0] last_error_address;
    logic [33:0] error_addresses [$];
    longint   last_response_cycle;
    real      worst_accept_to_response;
    real      worst_dimm_hold;
    longint   other_response_cycle;
    int       other_response_group;
    int       group_returns[int];

    function new();
      for (int i = 0; i < 128; i++) begin
        reads[i].valid = 0;
      end
      for (int i = 0; i < 64; i++) begin
        writes[i].valid = 0;
        staged[i][0].valid = 0;
        staged[i][1].valid = 0;
      end
      for (int i = 0; i < 128; i++) begin
        read_closed[i] = 0;
      end
      for (int i = 0; i < 64; i++) begin
        write_closed[i] = 0;
      end
      other_response_cycle = -100;
    endfunction

    function automatic bit read_free(int tag);
      return !reads[tag].valid;
    endfunction

    function automatic bit write_free(int tag);
      return !writes[tag].valid && !staged[tag][0].valid && !staged[tag][1].valid;
    endfunction

    function automatic int outstanding();
      int count;
      count = 0;
      for (int i = 0; i < 128; i++) begin
        count += int'(reads[i].valid);
      end
      for (int i = 0; i < 64; i++) begin
        count += int'(writes[i].valid);
      end
      return count;
    endfunction

    function automatic int outstanding_reads();
      int count;
      count = 0;
      for (int i = 0; i < 128; i++) begin
        count += int'(reads[i].valid);
      end
      return count;
    endfunction

    function automatic int unsent();
      int count;
      count = 0;
      for (int i = 0; i < 128; i++) begin
        count += int'(reads[i].valid && !reads[i].received && !reads[i].must_not_send);
      end
      for (int i = 0; i < 64; i++) begin
        count += int'(writes[i].valid && !writes[i].received);
      end
      return count;
    endfunction

    // Fabric side

    function automatic void fabric_command(longint cycle, bit write, bit spec, logic [6:0] tag,
                                           logic [7:0] src, logic [33:0] addr, bit latency_check);
      command_t command;
      line_entry_t entry;
      command = '{default: 0};
      command.valid = 1;
      command.serial = next_serial++;
      command.write = write;
      command.spec = spec;
      command.tag = tag;
      command.src = src;
      command.addr = addr;
      command.accept_cycle = cycle;
      command.accept_time = $realtime;
      command.latency_check = latency_check;
      if (write) begin
        if (tag[6]) begin
          fail($sformatf("bench: write tag %0d has bit 6 set", tag));
        end
        if (writes[tag[5:0]].valid) begin
          fail($sformatf("bench: write tag %0d reused before its completion", tag[5:0]));
        end
        writes[tag[5:0]] = command;
        writes_accepted++;
      end else begin
        if (reads[tag].valid) begin
          fail($sformatf("bench: read tag %0d reused before its response", tag));
        end
        reads[tag] = command;
        reads_accepted++;
      end
      entry.write = write;
      entry.tag = tag;
      entry.serial = command.serial;
      lines[addr].push_back(entry);
    endfunction

    function automatic void clear_latency_check(bit write, logic [6:0] tag);
      if (write) begin
        writes[tag[5:0]].latency_check = 0;
      end else begin
        reads[tag].latency_check = 0;
      end
    endfunction

    function automatic void fabric_beat(longint cycle, logic [5:0] tag, bit beat, logic [255:0] data,
                                        logic [31:0] mask, logic [7:0] meta);
      if (staged[tag][beat].valid) begin
        fail($sformatf("bench: beat %0d of write tag %0d sent twice", beat, tag));
      end
      staged[tag][beat].valid = 1;
      staged[tag][beat].data = data;
      staged[tag][beat].mask = mask;
      staged[tag][beat].meta = meta;
      staged[tag][beat].cycle = cycle;
    endfunction

    // Only the first cancel of a read that follows its acceptance matters
    function automatic void fabric_cancel(longint cycle, logic [6:0] tag);
      if (reads[tag].valid && !reads[tag].cancelled && reads[tag].accept_cycle < cycle &&
          !reads[tag].first_beat_seen) begin
        reads[tag].cancelled = 1;
        reads[tag].cancel_cycle = cycle;
        reads[tag].cancel_time = $realtime;
      end
    endfunction

    function automatic void remove_from_line(logic [33:0] addr, int serial);
      if (!lines.exists(addr)) begin
        return;
      end
      for (int i = 0; i < lines[addr].size(); i++) begin
        if (lines[addr][i].serial == serial) begin
          lines[addr].delete(i);
          break;
        end
      end
      if (lines[addr].size() == 0) begin
        lines.delete(addr);
      end
    endfunction

    function automatic void read_beat(longint cycle, logic [6:0] tag, logic [7:0] src, bit beat,
                                      logic [255:0] data, logic [7:0] meta, logic [1:0] status);
      command_t read;
      real now;
      int position;
      now = $realtime;
      read = reads[tag];
      if (!read.valid) begin
        fail($sformatf("read response beat for tag %0d, which has no read outstanding", tag));
        return;
      end
      if (read.src != src) begin
        fail($sformatf("read tag %0d returned requester %0h, expected %0h", tag, src, read.src));
      end

      // second beat
      if (read.first_beat_seen) begin
        if (cycle != read.first_beat_cycle + 1) begin
          fail($sformatf("read tag %0d beat 1 not in the cycle after beat 0", tag));
        end
        if (beat != 1) begin
          fail($sformatf("read tag %0d second beat numbered %0d", tag, beat));
        end
        if (status != (read.dimm_error ? 2'd2 : 2'd0)) begin
          fail($sformatf("read tag %0d beat 1 status %0d", tag, status));
        end
        if (data !== read.read_data[511:256] || meta !== read.read_meta[15:8]) begin
          fail($sformatf("read tag %0d (line %h) beat 1 data or metadata wrong: got %h/%h expected %h/%h",
                         tag, read.addr, data, meta, read.read_data[511:256], read.read_meta[15:8]));
        end
        close_read(tag);
        reads_answered++;
        last_response_cycle = cycle;
        return;
      end

      if (beat != 0) begin
        fail($sformatf("read tag %0d response starts with beat 1", tag));
      end
      if (status == 2'd3) begin
        fail($sformatf("read tag %0d returned status 3", tag));
      end

      // responses other than the reads of one run contend for the return port
      if (cycle - other_response_cycle <= 8 &&
          (other_response_group != read.cover_group || status == 2'd1)) begin
        read.cover_isolated = 0;
      end
      other_response_cycle = cycle;
      other_response_group = status == 2'd1 ? -1 : read.cover_group;

      if (status == 2'd1) begin
        // cancelled beat
        if (!read.spec) begin
          fail($sformatf("read tag %0d is not speculative but was answered as cancelled", tag));
        end else if (!read.cancelled) begin
          fail($sformatf("read tag %0d answered as cancelled without a cancel after its acceptance", tag));
        end
        if (data !== '0 || meta !== '0) begin
          fail($sformatf("cancelled beat of read tag %0d carries nonzero data or metadata", tag));
        end
        if (read.received) begin
          if (!read.response_sent || read.response_time >= now) begin
            fail($sformatf("read tag %0d was framed but its cancelled beat came before its data returned", tag));
          end
          reads_cancelled_sent++;
        end else begin
          reads[tag].must_not_send = 1;
          remove_from_line(read.addr, read.serial);
          old_commands.push_back(reads[tag]);
          reads_cancelled_unsent++;
        end
        close_read(tag);
        reads_cancelled++;
        reads_answered++;
        last_response_cycle = cycle;
        note_round_trip(read, now);
        return;
      end

      // data beat 0
      if (!read.executed || !read.response_sent || read.response_time >= now) begin
        fail($sformatf("read tag %0d returned data before the DIMM sent it", tag));
        close_read(tag);
        return;
      end
      if (status != (read.dimm_error ? 2'd2 : 2'd0)) begin
        fail($sformatf("read tag %0d status %0d, expected %0d", tag, status, read.dimm_error ? 2 : 0));
      end
      if (data !== read.read_data[255:0] || meta !== read.read_meta[7:0]) begin
        fail($sformatf("read tag %0d (line %h) beat 0 data or metadata wrong: got %h/%h expected %h/%h",
                       tag, read.addr, data, meta, read.read_data[255:0], read.read_meta[7:0]));
      end
      if (read.spec && read.cancelled) begin
        // the release must have come no later than the cycle the cancel was applied in
        if (read.response_time > read.cancel_time + 3.0 * core_period) begin
          fail($sformatf("read tag %0d returned data although its cancel (cycle %0d) preceded the data's arrival",
                         tag, read.cancel_cycle));
        end
        reads_cancel_ignored++;
      end
      if (status == 2'd2) begin
        error_responses++;
        last_error_address = read.addr;
        error_addresses.push_back(read.addr);
      end
      // The reads of one run share the return port, two beats each, so the read in
      // position k of its run may come 2k cycles after the bound.
      position = group_returns.exists(read.cover_group) ? group_returns[read.cover_group] : 0;
      group_returns[read.cover_group] = position + 1;
      if (read.cover_isolated) begin
        real latency;
        latency = (now - read.cover_time) / core_period - 2.0 * position;
        return_latency_checks++;
        if (verbose) begin
          $display("%0.3f return latency tag %0d group %0d: %0.2f", now, tag, read.cover_group, latency);
        end
        if (latency > worst_return_latency) begin
          worst_return_latency = latency;
        end
        if (latency > return_bound_cycles) begin
          fail($sformatf("read tag %0d: %0.2f cycles from its covering control flit at the RX pins to beat 0, bound %0.1f",
                         tag, latency, return_bound_cycles));
        end
      end
      note_round_trip(read, now);
      reads[tag].first_beat_seen = 1;
      reads[tag].first_beat_cycle = cycle;
    endfunction

    function automatic void close_read(int tag);
      reads[tag].valid = 0;
      read_closed[tag]++;
    endfunction

    function automatic void note_round_trip(command_t read, real now);
      real cycles;
      cycles = (now - read.accept_time) / core_period;
      if (cycles > worst_accept_to_response) begin
        worst_accept_to_response = cycles;
      end
    endfunction

    // A second beat must follow at once
    function automatic void end_cycle(longint cycle);
      for (int i = 0; i < 128; i++) begin
        if (reads[i].valid && reads[i].first_beat_seen && cycle > reads[i].first_beat_cycle + 1) begin
          fail($sformatf("read tag %0d beat 1 missing", i));
          close_read(i);
        end
      end
    endfunction

    function automatic void write_done(longint cycle, logic [5:0] tag, logic [7:0] src);
      command_t write;
      write = writes[tag];
      if (!write.valid) begin
        fail($sformatf("write completion for tag %0d, which has no write outstanding", tag));
        return;
      end
      if (!write.executed || !write.response_sent || write.response_time >= $realtime) begin
        fail($sformatf("write tag %0d completed before the DIMM reported it done", tag));
      end
      if (write.src != src) begin
        fail($sformatf("write tag %0d completed with requester %0h, expected %0h", tag, src, write.src));
      end
      writes[tag].valid = 0;
      write_closed[tag]++;
      staged[tag][0].valid = 0;
      staged[tag][1].valid = 0;
      writes_completed++;
      last_response_cycle = cycle;
    endfunction

    // Every clk_core register is reset, so every outstanding command is lost.
    function automatic void core_reset();
      for (int i = 0; i < 128; i++) begin
        if (reads[i].valid) begin
          old_commands.push_back(reads[i]);
          close_read(i);
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (writes[i].valid) begin
          old_commands.push_back(writes[i]);
          write_closed[i]++;
        end
        writes[i].valid = 0;
        staged[i][0].valid = 0;
        staged[i][1].valid = 0;
      end
      lines.delete();
    endfunction

    // DIMM side

    // Commands from before a clk_core reset may still reach the DIMM until it
    // accepts an initialization flit, and never after.
    function automatic void dimm_init();
      command_t keep [$];
      foreach (old_commands[i]) begin
        if (old_commands[i].must_not_send && !old_commands[i].received) begin
          keep.push_back(old_commands[i]);
        end
      end
      old_commands.delete();
      foreach (keep[i]) begin
        keep[i].must_not_send = 1;
        old_commands.push_back(keep[i]);
      end
    endfunction

    function automatic int find_old(bit write, logic [6:0] tag, logic [33:0] addr);
      foreach (old_commands[i]) begin
        if (old_commands[i].write == write && old_commands[i].tag == tag &&
            old_commands[i].addr == addr) begin
          return i;
        end
      end
      return -1;
    endfunction

    function automatic void dimm_received(real half0_time, bit write, logic [6:0] tag,
                                          logic [33:0] addr, logic [15:0] meta, logic [63:0] mask);
      int index;
      command_t command;
      bit found;
      found = 0;
      if (write) begin
        if (writes[tag[5:0]].valid && !writes[tag[5:0]].received && writes[tag[5:0]].addr == addr) begin
          found = 1;
          command = writes[tag[5:0]];
        end
      end else begin
        if (reads[tag].valid && !reads[tag].received && reads[tag].addr == addr) begin
          found = 1;
          command = reads[tag];
        end
      end
      if (!found) begin
        index = find_old(write, tag, addr);
        if (index >= 0 && !old_commands[index].received) begin
          if (old_commands[index].must_not_send) begin
            fail($sformatf("%s tag %0d line %h reached the DIMM after it was answered as cancelled or lost to a reset",
                           write ? "write" : "read", tag, addr));
          end
          old_commands[index].received = 1;
          return;
        end
        fail($sformatf("the DIMM received a %s with tag %0d line %h that the fabric has not issued or that was sent already",
                       write ? "write" : "read", tag, addr));
        return;
      end

      if (write) begin
        if (!staged[tag[5:0]][0].valid || !staged[tag[5:0]][1].valid) begin
          fail($sformatf("write tag %0d was sent before both of its beats were staged", tag[5:0]));
        end else begin
          command.write_data = {staged[tag[5:0]][1].data, staged[tag[5:0]][0].data};
          command.write_mask = {staged[tag[5:0]][1].mask, staged[tag[5:0]][0].mask};
          command.write_meta = {staged[tag[5:0]][1].meta, staged[tag[5:0]][0].meta};
          if (mask !== command.write_mask) begin
            fail($sformatf("write tag %0d slot mask %h, expected %h", tag[5:0], mask, command.write_mask));
          end
          if (meta !== command.write_meta) begin
            fail($sformatf("write tag %0d slot metadata %h, expected %h", tag[5:0], meta, command.write_meta));
          end
        end
      end else if (meta !== '0 || mask !== '0) begin
        fail($sformatf("read tag %0d slot carries metadata or mask", tag));
      end

      // same-line order; an older cancelled read may have been dropped from the queue
      if (lines.exists(addr)) begin
        while (lines[addr].size() > 0 && lines[addr][0].serial != command.serial) begin
          line_entry_t older;
          older = lines[addr][0];
          if (!older.write && reads[older.tag].valid && reads[older.tag].serial == older.serial &&
              reads[older.tag].spec && reads[older.tag].cancelled) begin
            reads[older.tag].must_not_send = 1;
          end else begin
            fail($sformatf("same-line order: %s tag %0d to line %h reached the DIMM before the older %s tag %0d",
                           write ? "write" : "read", tag, addr, older.write ? "write" : "read", older.tag));
          end
          void'(lines[addr].pop_front());
        end
        remove_from_line(addr, command.serial);
      end

      if (!write && command.must_not_send) begin
        fail($sformatf("read tag %0d reached the DIMM after a younger command to its line", tag));
      end

      command.received = 1;
      command.received_time = half0_time;
      if (command.latency_check) begin
        real latency;
        latency = (half0_time - command.accept_time) / core_period;
        command_latency_checks++;
        if (verbose) begin
          $display("%0.3f command latency %s tag %0d: %0.2f", half0_time, write ? "write" : "read", tag, latency);
        end
        if (latency > worst_command_latency) begin
          worst_command_latency = latency;
        end
        if (latency > command_bound_cycles) begin
          fail($sformatf("%s tag %0d: %0.2f cycles from acceptance to its control flit at the TX pins, bound %0.1f",
                         write ? "write" : "read", tag, latency, command_bound_cycles));
        end
      end
      if (write) begin
        writes[tag[5:0]] = command;
      end else begin
        reads[tag] = command;
      end
    endfunction

    function automatic void apply_write(logic [33:0] addr, logic [511:0] data, logic [63:0] mask);
      if (!memory.exists(addr)) begin
        memory[addr] = '0;
        memory_known[addr] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        if (mask[i]) begin
          memory[addr][8*i +: 8] = data[8*i +: 8];
        end
      end
      memory_known[addr] |= mask;
    endfunction

    // The DIMM executes in the order it receives, which the model has checked
    // against acceptance order for each line.
    function automatic void dimm_write(logic [6:0] tag, logic [33:0] addr, logic [511:0] data,
                                       logic [63:0] mask, logic [15:0] meta);
      int index;
      command_t command;
      if (writes[tag[5:0]].valid && writes[tag[5:0]].received && !writes[tag[5:0]].executed &&
          writes[tag[5:0]].addr == addr) begin
        command = writes[tag[5:0]];
        if (data !== command.write_data) begin
          for (int i = 0; i < 64; i++) begin
            if (data[8*i +: 8] !== command.write_data[8*i +: 8]) begin
              fail($sformatf("write tag %0d line %h byte %0d: DIMM got %h, fabric gave %h",
                             tag[5:0], addr, i, data[8*i +: 8], command.write_data[8*i +: 8]));
              break;
            end
          end
        end
        writes[tag[5:0]].executed = 1;
      end else begin
        index = find_old(1, tag, addr);
        if (index < 0) begin
          fail($sformatf("the DIMM executed write tag %0d line %h with no matching command", tag[5:0], addr));
        end
      end
      apply_write(addr, data, mask);
    endfunction

    function automatic void dimm_read(logic [6:0] tag, logic [33:0] addr, logic [511:0] data,
                                      logic [15:0] meta, bit error);
      int index;
      if (memory.exists(addr)) begin
        for (int i = 0; i < 64; i++) begin
          if (memory_known[addr][i] && memory[addr][8*i +: 8] !== data[8*i +: 8]) begin
            fail($sformatf("bench: DIMM memory and reference differ at line %h byte %0d", addr, i));
            break;
          end
        end
      end

      // bytes never written are learnt from the DIMM
      apply_write(addr, data, ~(memory.exists(addr) ? memory_known[addr] : 64'h0));
      if (reads[tag].valid && reads[tag].received && !reads[tag].executed && reads[tag].addr == addr) begin
        reads[tag].executed = 1;
        reads[tag].read_data = data;
        reads[tag].read_meta = meta;
        reads[tag].dimm_error = error;
      end else begin
        index = find_old(0, tag, addr);
        if (index < 0) begin
          fail($sformatf("the DIMM executed read tag %0d line %h with no matching command", tag, addr));
        end
      end
    endfunction

    // First intact sending of the control flit that covers a read's data
    // (or carries a write completion)
    function automatic void dimm_response_sent(bit write, logic [6:0] tag, real half0_time,
                                               real half1_time, bit isolated, int group);
      if (write) begin
        if (writes[tag[5:0]].valid && writes[tag[5:0]].executed && !writes[tag[5:0]].response_sent) begin
          writes[tag[5:0]].response_sent = 1;
          writes[tag[5:0]].response_time = half1_time;
        end
      end else begin
        if (reads[tag].valid && reads[tag].executed && !reads[tag].response_sent) begin
          reads[tag].response_sent = 1;
          reads[tag].response_time = half1_time;
          reads[tag].cover_time = half0_time;
          reads[tag].cover_isolated = isolated;
          reads[tag].cover_group = group;
          if ((half1_time - reads[tag].received_time) / core_period > worst_dimm_hold) begin
            worst_dimm_hold = (half1_time - reads[tag].received_time) / core_period;
          end
        end
      end
    endfunction

    function automatic void final_check();
      for (int i = 0; i < 128; i++) begin
        if (reads[i].valid) begin
          fail($sformatf("read tag %0d line %h never answered (received by the DIMM %0d, executed %0d, sent %0d)",
                         i, reads[i].addr, reads[i].received, reads[i].executed, reads[i].response_sent));
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (writes[i].valid) begin
          fail($sformatf("write tag %0d line %h never completed (received by the DIMM %0d, executed %0d)",
                         i, writes[i].addr, writes[i].received, writes[i].executed));
        end
      end
    endfunction

  endclass

  reference_model board;

endpackage
