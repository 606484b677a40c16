// Runs of the Elara-MC testbench, one task per +test value

  // Sustained 1:1 mix of reads and writes; throughput figures
  task automatic test_workload();
    real tx_mbps;
    real rx_mbps;
    real tx_line_mbps;
    real rx_line_mbps;
    dimm.read_capacity = 32;
    dimm.write_capacity = 32;
    start_up();
    traffic.read_percent = 50;
    traffic.partial_percent = 25;
    traffic.offer_percent = 100;
    traffic.queue_limit = 4;
    traffic_on = 1;
    cycles(1500);
    measuring = 1;
    cycles(16000);
    measuring = 0;
    traffic_on = 0;
    wait_quiet();

    tx_mbps = real'(tx_window_halves) * 32.0 * 1000.0 / (real'(tx_window_cycles) * period);
    rx_mbps = real'(rx_window_halves) * 32.0 * 1000.0 / (real'(rx_window_cycles) * rx_period);
    tx_line_mbps = real'(tx_window_data) * 32.0 * 1000.0 / (real'(tx_window_cycles) * period);
    rx_line_mbps = real'(rx_window_data) * 32.0 * 1000.0 / (real'(rx_window_cycles) * rx_period);
    $display("FIGURE tx_mbps %0d", longint'($floor(tx_mbps + 1.0e-6)));
    $display("FIGURE rx_mbps %0d", longint'($floor(rx_mbps + 1.0e-6)));
    $display("FIGURE tx_line_mbps %0d", longint'($floor(tx_line_mbps + 1.0e-6)));
    $display("FIGURE rx_line_mbps %0d", longint'($floor(rx_line_mbps + 1.0e-6)));
    $display("note: window %0d TX and %0d RX cycles, line data limit %0.0f MB/s (90%% of %0.0f)",
             tx_window_cycles, rx_window_cycles, LINE_RATE_LIMIT, LINE_RATE_IDEAL);
    $display("note: idle gaps on the TX bus by length 1..7+: %0d %0d %0d %0d %0d %0d %0d", tx_idle_runs[1],
             tx_idle_runs[2], tx_idle_runs[3], tx_idle_runs[4], tx_idle_runs[5], tx_idle_runs[6], tx_idle_runs[7]);
    if (tx_mbps < 25600.0 || rx_mbps < 25600.0) begin
      fail($sformatf("PHY bus rate %0.0f / %0.0f MB/s, below 25600", tx_mbps, rx_mbps));
    end
    if (tx_line_mbps < LINE_RATE_LIMIT || rx_line_mbps < LINE_RATE_LIMIT) begin
      fail($sformatf("line data rate %0.0f / %0.0f MB/s, below %0.0f", tx_line_mbps, rx_line_mbps,
                     LINE_RATE_LIMIT));
    end
    check_idle_status("workload");
    check_link_counters(0, 0, "workload");
  endtask

  // Full and partial writes, reads and writes to a few lines, beats earlier and
  // after their commands, tag reuse in the next cycle, DIMM reordering and error status
  task automatic test_ordering();
    start_up();
    dimm.delay_min = 0;
    dimm.delay_max = 120;
    dimm.error_enable = 1;
    dimm.gap_percent = 10;
    traffic.read_percent = 50;
    traffic.partial_percent = 50;
    traffic.hot_lines = 6;
    traffic.offer_percent = 60;
    traffic.beat_spread = 12;
    traffic.reuse_percent = 25;
    traffic.error_percent = 6;
    traffic.read_tag_high = 119;
    traffic.queue_limit = 3;

    // bursts, most of them ending on picked writes
    for (int round = 0; round < 14; round++) begin
      if (round == 5) begin
        for (int tag = 120; tag < 128; tag++) begin
          dimm.spurious_tags.push_back(7'(tag));
        end
        expected_unknown += 8;
      end
      if (round == 7) begin
        wait_quiet();
        ring_write(REG_CONFIG, config_value(0, 32, 512));
        check_gate(0, "ordering, gating off");
      end
      if (round == 11) begin
        wait_quiet();
        ring_write(REG_CONFIG, CONFIG_RESET);
        check_gate(1, "ordering, gating on");
      end
      traffic.hot_lines = round % 3 == 2 ? 0 : 6;
      traffic_on = 1;
      cycles(random_range(150, 400));
      traffic_on = 0;
      cycles(random_range(20, 300));
    end
    wait_quiet();

    // A read and then a write of another line, staged long before, accepted in
    // consecutive cycles at an idle block. The write is first eligible one cycle after
    // the read is picked, so it takes the next slot of the read's control flit.
    traffic.hot_lines = 0;
    traffic.error_percent = 0;
    for (int i = 0; i < 4; i++) begin
      int read_tag;
      int write_tag;
      logic [33:0] read_addr;
      logic [33:0] write_addr;
      longint read_accepted;
      longint write_accepted;
      read_tag = free_read_tag(0, 119);
      write_tag = free_write_tag();
      read_addr = traffic_addr();
      write_addr = read_addr + 34'(random_range(1, 1000));
      queue_read(7'(read_tag), read_addr, 0, -1, cycle + 40);
      queue_write(6'(write_tag), write_addr, random_mask(i % 2 == 1), -40, i % 2 == 0, cycle + 1);
      while (command_queue.size() > 0) begin
        cycles(1);
      end
      read_accepted = elara_reference::board.reads[read_tag].accept_cycle;
      write_accepted = elara_reference::board.writes[write_tag].accept_cycle;
      wait_quiet();
      if (write_accepted != read_accepted + 1) begin
        fail($sformatf("read and staged write accepted %0d cycles apart, expected consecutive cycles",
                       write_accepted - read_accepted));
      end else if (dimm.write_place[write_tag] != dimm.read_place[read_tag] + 1) begin
        fail($sformatf("staged write tag %0d, accepted one cycle after read tag %0d, reached the DIMM in flit %0d slot %0d, the read in flit %0d slot %0d",
                       write_tag, read_tag, dimm.write_place[write_tag] / 4, dimm.write_place[write_tag] % 4,
                       dimm.read_place[read_tag] / 4, dimm.read_place[read_tag] % 4));
      end
      cycles(100);
    end
    check_idle_status("ordering");
    check_error_registers("ordering");
    check_read_latency("ordering");
    check_link_counters(0, 0, "ordering");
  endtask

  // Cancels at every position of the cancel table
  task automatic test_cancel();
    int outcome [$];
    int offsets [$];
    int unsent;
    int sent;
    int ignored;

    // queued: no read credit, so the reads wait in the queue
    dimm.hold_read_credits = 1;
    start_up();
    for (int i = 0; i < 12; i++) begin
      queue_read(7'(i), traffic_addr(), 1, i % 2 == 0 ? random_range(2, 40) : -1, 0);
    end
    cycles(300);
    if (elara_reference::board.reads_cancelled_unsent != 6) begin
      fail($sformatf("%0d queued reads answered as cancelled, expected 6",
                     elara_reference::board.reads_cancelled_unsent));
    end
    dimm.hold_read_credits = 0;
    wait_quiet();

    // a cancel swept over the pick: the read waits behind a write of its line
    // until the write's beats come, then both are picked in turn
    for (int d = -2; d <= 70; d++) begin
      logic [33:0] addr;
      longint start;
      longint unsent_before;
      longint sent_before;
      longint ignored_before;
      addr = traffic_addr();
      unsent_before = elara_reference::board.reads_cancelled_unsent;
      sent_before = elara_reference::board.reads_cancelled_sent;
      ignored_before = elara_reference::board.reads_cancel_ignored;
      queue_write(6'((d + 2) % 64), addr, '1, 100000, 0, 0);
      queue_read(7'(d + 2), addr, 1, -1, 0);
      cycles(40);
      start = cycle;
      foreach (beat_queue[i]) begin
        beat_queue[i].not_before = 0;
      end
      schedule_cancel(start + 3 + d, 7'(d + 2));
      wait_quiet();
      if (elara_reference::board.reads_cancelled_unsent > unsent_before) begin
        outcome.push_back(0);
      end else if (elara_reference::board.reads_cancelled_sent > sent_before) begin
        outcome.push_back(1);
      end else begin
        outcome.push_back(2);
      end
      offsets.push_back(d);
    end
    unsent = 0;
    sent = 0;
    ignored = 0;
    for (int i = 0; i < outcome.size(); i++) begin
      unsent += int'(outcome[i] == 0);
      sent += int'(outcome[i] == 1);
      ignored += int'(outcome[i] == 2);
      if (i > 0 && outcome[i] < outcome[i - 1]) begin
        fail($sformatf("cancel sweep: outcome %0d at offset %0d after outcome %0d at offset %0d",
                       outcome[i], offsets[i], outcome[i - 1], offsets[i - 1]));
      end
    end
    $display("note: cancel sweep: %0d dropped unsent, %0d discarded after the DIMM answered, %0d too late",
             unsent, sent, ignored);
    if (unsent == 0 || sent == 0 || ignored == 0) begin
      fail("cancel sweep did not reach every outcome");
    end

    // framed reads held at the DIMM
    dimm.delay_min = 80;
    dimm.delay_max = 80;
    for (int i = 0; i < 8; i++) begin
      queue_read(7'(i), traffic_addr(), 1, 30 + 5 * i, 0);
      cycles(3);
    end
    wait_quiet();
    dimm.delay_min = 0;
    dimm.delay_max = 0;

    // cancels that must be ignored
    begin
      longint ignored_before;
      longint cancelled_before;
      ignored_before = elara_reference::board.reads_cancel_ignored;
      cancelled_before = elara_reference::board.reads_cancelled;
      queue_read(7'd10, traffic_addr(), 0, 5, 0);
      queue_read(7'd11, traffic_addr(), 1, 0, 0);
      schedule_cancel(cycle + 1, 7'd12);
      queue_read(7'd12, traffic_addr(), 1, -1, cycle + 4);
      schedule_cancel(cycle + 2, 7'd99);
      queue_read(7'd13, traffic_addr(), 1, 4, 0);
      wait_quiet();
      if (elara_reference::board.reads_cancelled != cancelled_before + 1) begin
        fail("ignored cancels changed the outcome of reads");
      end
    end

    // A cancel of an idle tag, then a speculative read with that tag, which waits in the
    // queue behind a write of its line. The cancel came first and is ignored at every spacing.
    for (int d = 0; d < 4; d++) begin
      logic [33:0] addr;
      longint cancelled_before;
      addr = traffic_addr();
      cancelled_before = elara_reference::board.reads_cancelled;
      queue_write(6'(40 + d), addr, '1, 40, 0, 0);
      schedule_cancel(cycle + 3, 7'(20 + d));
      queue_read(7'(20 + d), addr, 1, -1, cycle + 3 + d);
      wait_quiet();
      if (elara_reference::board.reads_cancelled != cancelled_before) begin
        fail($sformatf("a cancel %0d cycles ahead of its read cancelled it", d));
      end
    end

    // many speculative reads with random cancels
    traffic.read_percent = 100;
    traffic.spec_percent = 80;
    traffic.cancel_percent = 60;
    traffic.offer_percent = 50;
    traffic.reuse_percent = 20;
    dimm.delay_max = 40;
    traffic_on = 1;
    cycles(3000);
    traffic_on = 0;
    wait_quiet();
    check_idle_status("cancel");
  endtask

  // Credit starvation of each kind
  task automatic test_credits();
    longint accepted_before;
    logic [31:0] credits;
    int received_before;

    // no read credit at all: the queue fills and stays full
    dimm.hold_read_credits = 1;
    start_up();
    accepted_before = accepted_commands;
    for (int i = 0; i < 24; i++) begin
      queue_read(7'(i), traffic_addr(), 0, -1, 0);
    end
    cycles(300);
    if (accepted_commands - accepted_before != QUEUE_DEPTH || dimm.reads_received != 0) begin
      fail($sformatf("with no read credit %0d reads accepted and %0d sent, expected %0d and none",
                     accepted_commands - accepted_before, dimm.reads_received, QUEUE_DEPTH));
    end
    status_read(REG_CREDITS, credits);
    if (credits[6:0] != 0 || credits[20:16] != 5'(QUEUE_DEPTH)) begin
      fail($sformatf("CREDITS %h with the queue full and no read credit", credits));
    end

    // a few credits let exactly that many reads through
    dimm.read_credit_budget = 4;
    cycles(300);
    if (dimm.reads_received != 4 || accepted_commands - accepted_before != QUEUE_DEPTH + 4) begin
      fail($sformatf("4 read credits: %0d reads sent, %0d accepted", dimm.reads_received,
                     accepted_commands - accepted_before));
    end

    // one at a time
    for (int i = 0; i < 6; i++) begin
      dimm.read_credit_budget += 1;
      cycles(60);
    end
    if (dimm.reads_received != 10) begin
      fail($sformatf("10 read credits returned, %0d reads sent", dimm.reads_received));
    end
    dimm.hold_read_credits = 0;
    wait_quiet();

    // writes pass reads that have no credit
    dimm.hold_read_credits = 1;
    dimm.read_credit_budget = 0;
    for (int i = 0; i < 16; i++) begin
      queue_read(7'(i), traffic_addr(), 0, -1, 0);
    end
    wait_answered();
    received_before = dimm.reads_received;
    for (int i = 0; i < 6; i++) begin
      queue_read(7'(20 + i), traffic_addr(), 0, -1, 0);
    end
    for (int i = 0; i < 10; i++) begin
      queue_write(6'(i), traffic_addr(), random_mask(i % 2 == 1), 0, 0, 0);
    end
    cycles(400);
    if (elara_reference::board.writes_completed < 10 || dimm.reads_received != received_before) begin
      fail("writes did not pass reads waiting for read credits");
    end
    status_read(REG_CREDITS, credits);
    if (credits[6:0] != 0 || credits[20:16] != 6) begin
      fail($sformatf("CREDITS %h with 6 reads waiting for credits", credits));
    end
    dimm.hold_read_credits = 0;
    wait_quiet();

    // reads pass writes that have no credit
    dimm.hold_write_credits = 1;
    for (int i = 0; i < 16; i++) begin
      queue_write(6'(i), traffic_addr(), '1, 0, 0, 0);
    end
    wait_answered();
    received_before = dimm.writes_received;
    for (int i = 0; i < 5; i++) begin
      queue_write(6'(20 + i), traffic_addr(), '1, 0, 0, 0);
    end
    for (int i = 0; i < 10; i++) begin
      queue_read(7'(40 + i), traffic_addr(), 0, -1, 0);
    end
    cycles(400);
    if (elara_reference::board.outstanding_reads() != 0 || dimm.writes_received != received_before) begin
      fail("reads did not pass writes waiting for write credits");
    end
    dimm.hold_write_credits = 0;
    wait_quiet();

    // both kinds starved under random traffic, released in bursts
    traffic.read_percent = 50;
    traffic.offer_percent = 80;
    traffic.hot_lines = 8;
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      dimm.hold_read_credits = 1;
      dimm.hold_write_credits = 1;
      dimm.read_credit_budget = 0;
      dimm.write_credit_budget = 0;
      cycles(300);
      dimm.read_credit_budget = random_range(1, 5);
      dimm.write_credit_budget = random_range(1, 5);
      cycles(200);
      dimm.hold_read_credits = 0;
      dimm.hold_write_credits = 0;
      cycles(200);
    end
    traffic_on = 0;
    wait_quiet();
    check_idle_status("credits");
  endtask

  // Faults that follow the primary fault of the next step
  injection_t extra_toward_host [$];
  injection_t extra_toward_dimm [$];

  // One injected fault at a time, with the counters of LINK_ERRORS after each
  task automatic inject_step(bit toward_host, pick_t pick, action_t action,
                             int errors_low, int errors_high, int replays_low, int replays_high,
                             string name);
    injection_t injection;
    logic [31:0] counters;
    logic [31:0] earlier;
    int waited;
    wait_quiet();
    status_read(REG_LINK_ERRORS, earlier);
    injection.pick = pick;
    injection.action = action;
    injection.skip = random_range(0, 3);
    injection.tag = 0;
    injection.bit_index = random_range(0, 511);
    if (toward_host) begin
      dimm.inject_dimm.push_back(injection);
    end else begin
      dimm.inject_host.push_back(injection);
    end
    foreach (extra_toward_host[i]) begin
      dimm.inject_dimm.push_back(extra_toward_host[i]);
    end
    foreach (extra_toward_dimm[i]) begin
      dimm.inject_host.push_back(extra_toward_dimm[i]);
    end
    extra_toward_host.delete();
    extra_toward_dimm.delete();
    traffic_on = 1;
    waited = 0;
    while (dimm.inject_dimm.size() + dimm.inject_host.size() > 0 && waited < 5000) begin
      cycles(1);
      waited++;
    end
    cycles(200);
    traffic_on = 0;
    if (waited >= 5000) begin
      fail($sformatf("%s: the fault was never injected", name));
      dimm.inject_dimm.delete();
      dimm.inject_host.delete();
    end
    wait_quiet();
    status_read(REG_LINK_ERRORS, counters);
    if (int'(counters[15:0] - earlier[15:0]) < errors_low || int'(counters[15:0] - earlier[15:0]) > errors_high ||
        int'(counters[31:16] - earlier[31:16]) < replays_low || int'(counters[31:16] - earlier[31:16]) > replays_high) begin
      fail($sformatf("%s: LINK_ERRORS rose by %0d errors and %0d replays, expected %0d..%0d and %0d..%0d",
                     name, counters[15:0] - earlier[15:0], counters[31:16] - earlier[31:16],
                     errors_low, errors_high, replays_low, replays_high));
    end
  endtask

  task automatic test_link();
    start_up();
    dimm.latency_mode = 0;
    traffic.read_percent = 50;
    traffic.partial_percent = 30;
    traffic.offer_percent = 30;
    traffic.queue_limit = 2;

    // toward the host
    inject_step(1, PICK_DATA, DO_CORRUPT, 1, 1, 0, 0, "corrupted read data flit");
    inject_step(1, PICK_NORMAL, DO_CORRUPT, 1, 1, 0, 0, "corrupted DIMM control flit");
    inject_step(1, PICK_ACK_ONLY, DO_CORRUPT, 1, 1, 0, 0, "corrupted DIMM acknowledge-only flit");
    inject_step(1, PICK_NORMAL, DO_LOSE, 0, 1, 0, 1, "lost DIMM control flit");
    inject_step(1, PICK_DATA, DO_DROP_SECOND, 1, 1, 0, 0, "dropped second half toward the host");
    inject_step(1, PICK_NORMAL, DO_DROP_FIRST, 1, 1, 0, 0, "dropped first half toward the host");

    // toward the DIMM, with writes so that runs are sent
    traffic.read_percent = 20;
    inject_step(0, PICK_WRITE_CONTROL, DO_CORRUPT, 0, 0, 1, 1, "corrupted host write control flit");
    for (int i = 0; i < 4; i++) begin
      inject_step(0, PICK_DATA, DO_CORRUPT, 0, 0, 1, 1, "corrupted host write data flit");
    end
    inject_step(0, PICK_ACK_ONLY, DO_CORRUPT, 0, 0, 1, 1, "corrupted host acknowledge-only flit");
    inject_step(0, PICK_CONTROL, DO_DROP_SECOND, 0, 0, 1, 1, "dropped second half toward the DIMM");
    inject_step(0, PICK_DATA, DO_DROP_FIRST, 0, 0, 1, 1, "dropped first half toward the DIMM");
    inject_step(0, PICK_NORMAL, DO_LOSE, 0, 0, 1, 2, "lost host control flit");
    if (dimm.host_replays_in_run == 0) begin
      $display("note: no host replay started inside a run in the data flit steps; forcing one");
    end

    // a replay requested while the host sends a run of write data
    traffic.read_percent = 0;
    traffic.offer_percent = 100;
    for (int i = 0; i < 6 && dimm.host_replays_in_run == 0; i++) begin
      inject_step(0, PICK_WRITE_CONTROL, DO_CORRUPT, 0, 0, 1, 2, "replay during a write run");
    end
    if (dimm.host_replays_in_run == 0) begin
      fail("no replay was started inside a run of write data");
    end
    traffic.read_percent = 50;
    traffic.offer_percent = 30;

    // the flit carrying the host's replay request fails too, in both directions
    extra_toward_dimm.push_back('{pick: PICK_REQUEST, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 300});
    inject_step(1, PICK_NORMAL, DO_CORRUPT, 1, 3, 1, 3, "replay request lost toward the DIMM");
    extra_toward_host.push_back('{pick: PICK_REPLAY, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 470});
    inject_step(1, PICK_DATA, DO_CORRUPT, 1, 2, 0, 1, "DIMM replay flit corrupted");
    extra_toward_host.push_back('{pick: PICK_REQUEST, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 100});
    inject_step(0, PICK_NORMAL, DO_CORRUPT, 1, 2, 1, 3, "DIMM replay request corrupted");

    // a line holding a valid replay flit image comes back as data while the
    // control flit announcing it fails: the control bit keeps it data
    begin
      int write_tag;
      int read_tag;
      logic [33:0] addr;
      flit_t image;
      logic [31:0] earlier;
      logic [31:0] later;
      injection_t announce;
      wait_quiet();
      status_read(REG_LINK_ERRORS, earlier);
      addr = traffic_addr();
      image = seal_own(make_trailer('0, 8'(dimm.tx_seq), 8'((dimm.expected - 1) & 255), 1'b1, 2'd0,
                                    KIND_REPLAY, 4'd0, 4'd0));
      write_tag = free_write_tag();
      queue_write_line(6'(write_tag), addr, image, 0);
      wait_quiet();
      read_tag = free_read_tag(0, 127);
      announce = '{pick: PICK_READ_SLOT, action: DO_CORRUPT, skip: 0,
                   tag: 7'(read_tag), bit_index: 20};
      dimm.inject_dimm.push_back(announce);
      queue_read(7'(read_tag), addr, 0, -1, 0);
      wait_quiet();
      if (dimm.image_flits != 1 || dimm.image_window > 128) begin
        fail($sformatf("replay image line: %0d image data flits sent, %0d flits behind the expected number",
                       dimm.image_flits, dimm.image_window));
      end
      status_read(REG_LINK_ERRORS, later);
      if (dimm.inject_dimm.size() != 0) begin
        fail("replay image line: the announcing control flit was not corrupted");
        dimm.inject_dimm.delete();
      end
      if (later[15:0] != earlier[15:0] + 1 || later[31:16] != earlier[31:16]) begin
        fail($sformatf("replay image line: LINK_ERRORS rose by %0d errors and %0d replays, expected 1 and 0",
                       later[15:0] - earlier[15:0], later[31:16] - earlier[31:16]));
      end
    end

    // The DIMM loses the host's acknowledgements, times out and re-sends flits that the
    // host has accepted already, runs of read data among them. The host drops them and
    // counts no link error.
    begin
      logic [31:0] earlier;
      logic [31:0] later;
      int replays;
      int stale;
      int waited;
      wait_quiet();
      status_read(REG_LINK_ERRORS, earlier);
      replays = dimm.replays_sent;
      stale = dimm.stale_replay_flits;
      traffic.read_percent = 80;
      traffic.offer_percent = 40;
      dimm.lose_host_acks = 1;
      traffic_on = 1;
      waited = 0;
      while (dimm.replays_sent < replays + 3 && waited < 8000) begin
        cycles(1);
        waited++;
      end
      dimm.lose_host_acks = 0;
      cycles(300);
      traffic_on = 0;
      wait_quiet();
      status_read(REG_LINK_ERRORS, later);
      $display("note: lost acknowledgements: %0d DIMM replays re-sent %0d flits the host had accepted",
               dimm.replays_sent - replays, dimm.stale_replay_flits - stale);
      if (dimm.replays_sent < replays + 3 || dimm.stale_replay_flits - stale < 20) begin
        fail("lost acknowledgements: the DIMM did not re-send flits that the host had accepted");
      end
      if (later != earlier) begin
        fail($sformatf("lost acknowledgements: LINK_ERRORS rose by %0d errors and %0d replays, expected none",
                       later[15:0] - earlier[15:0], later[31:16] - earlier[31:16]));
      end
      traffic.read_percent = 50;
      traffic.offer_percent = 30;
    end

    // an initialization flit from the DIMM while the link is up is ignored, so its
    // acknowledge field frees none of the host's flits
    begin
      int sent_before;
      sent_before = dimm.stray_inits_sent;
      check_timeout(dimm.host_replay_timeout, "initialization flit while the link is up", 100);
      if (dimm.stray_inits_sent != sent_before + 1) begin
        fail("the DIMM did not send its initialization flit while the link was up");
      end
    end

    // Review case C5: both directions fail at once with a round trip of over 96 cycles.
    // The host re-sends control flits long after their first sending, and each must carry
    // the acknowledgement and replay request of its re-sending. The DIMM model checks that
    // the host's acknowledgement never goes back and frees nothing the host did not receive.
    begin
      int refreshed;
      int requests;
      set_link_delay(48);
      refreshed = dimm.refreshed_acks;
      requests = dimm.refreshed_requests;
      traffic.read_percent = 60;
      traffic.offer_percent = 100;
      traffic.queue_limit = 4;
      for (int i = 0; i < 3; i++) begin
        extra_toward_host.push_back('{pick: PICK_NORMAL, action: DO_CORRUPT, skip: i, tag: 0, bit_index: 200 + i});
        inject_step(0, PICK_NORMAL, DO_CORRUPT, 1, 4, 1, 4, "C5, both directions fail with a long round trip");
      end
      set_link_delay(0);

      // The DIMM holds back its acknowledgement under a stream of reads until the host
      // times out. The host then re-sends control flits first sent so long ago that the
      // DIMM has sent over 256 flits since, and an old acknowledgement would fall among
      // the DIMM's unacknowledged flits.
      begin
        int replays;
        int waited;
        ring_write(REG_CONFIG, config_value(1, 32, 1100));
        set_dimm_expectations();
        traffic.read_percent = 100;
        replays = dimm.host_replays;
        dimm.ack_freeze = 1;
        traffic_on = 1;
        waited = 0;
        while (dimm.host_replays == replays && waited < 4000) begin
          cycles(1);
          waited++;
        end
        cycles(300);
        dimm.ack_freeze = 0;
        traffic_on = 0;
        wait_quiet();
        if (dimm.host_replays == replays) begin
          fail("C5: the host did not time out while the DIMM held back its acknowledgement");
        end
        ring_write(REG_CONFIG, CONFIG_RESET);
        set_dimm_expectations();
      end
      $display("note: C5: %0d re-sent host control flits carried a newer acknowledgement, %0d another replay request",
               dimm.refreshed_acks - refreshed, dimm.refreshed_requests - requests);
      if (dimm.refreshed_acks == refreshed || dimm.refreshed_requests == requests) begin
        fail("C5: no re-sent host control flit needed a newer acknowledgement and replay request");
      end
      traffic.read_percent = 50;
      traffic.offer_percent = 30;
      traffic.queue_limit = 2;
    end

    // Review case C7: with the same round trip the DIMM's replay request reaches the host
    // long after the replay it asked for has ended, and must start no second replay
    begin
      logic [31:0] earlier;
      logic [31:0] later;
      int replays;
      real late;
      set_link_delay(48);
      status_read(REG_LINK_ERRORS, earlier);
      replays = dimm.host_replays;
      dimm.inject_host.push_back('{pick: PICK_WRITE_CONTROL, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 90});
      queue_write(6'(free_write_tag()), traffic_addr(), '1, 0, 0, 0);
      wait_quiet();
      status_read(REG_LINK_ERRORS, later);

      // last request at the host's pins, from the end of the host's replay there
      late = (dimm.last_request_sent_time - dimm.host_resend_end_time) / period + 2.0 * dimm.link_delay;
      $display("note: C7: the DIMM's last replay request reached the host %0.1f cycles after the replay ended", late);
      if (late < 8.0 || late > REPLAY_HOLDOFF - 40) begin
        fail($sformatf("C7: the late replay request came %0.1f cycles after the replay, not within 8 to %0d",
                       late, REPLAY_HOLDOFF - 40));
      end
      if (dimm.host_replays != replays + 1 || later[31:16] != earlier[31:16] + 1) begin
        fail($sformatf("C7: one corrupted flit and a late replay request gave %0d host replays (LINK_ERRORS %0d)",
                       dimm.host_replays - replays, later[31:16] - earlier[31:16]));
      end
      set_link_delay(0);
    end

    // random faults under heavier traffic
    traffic.offer_percent = 70;
    traffic.queue_limit = 3;
    traffic_on = 1;
    for (int i = 0; i < 16; i++) begin
      injection_t fault;
      fault.pick = pick_t'(random_range(0, 3));
      fault.action = action_t'(random_range(0, 3));
      if (fault.pick == PICK_NORMAL && fault.action >= DO_DROP_FIRST) begin
        fault.pick = PICK_CONTROL;
      end
      fault.skip = random_range(0, 20);
      fault.tag = 0;
      fault.bit_index = random_range(0, 511);
      if (random_percent(50)) begin
        dimm.inject_dimm.push_back(fault);
      end else begin
        dimm.inject_host.push_back(fault);
      end
      cycles(random_range(100, 400));
    end
    traffic_on = 0;
    dimm.inject_dimm.delete();
    dimm.inject_host.delete();
    wait_quiet(40000);

    // review case T1, and an acknowledgement owed through a series of DIMM flits
    idle_request_step();
    ack_series_step();
    replay_ack_step();
    replay_single_ack_step();
    ack_inside_run_step();
    check_idle_status("link");
  endtask

  // A host replay of some 80 flits with ACK_INTERVAL 8, under 80% writes that the DIMM
  // answers after 50 to 300 cycles. The DIMM holds back its acknowledgement until 80 host
  // flits are unacknowledged, and then a host control flit is lost on the way, so the
  // replay re-sends them all while the DIMM's answers go on. Each DIMM control flit that
  // reaches the host during the replay must be acknowledged within ACK_INTERVAL by a
  // control flit other than a re-sent one (the DIMM model's rule 4 watch).
  localparam int LONG_REPLAY_FLITS = 80;

  task automatic replay_ack_step();
    int replays;
    int armed;
    int waited;
    int unacked;
    real earlier_worst;
    real worst;
    wait_quiet();
    ring_write(REG_CONFIG, config_value(1, 8, 512));
    set_dimm_expectations();
    cycles(400);
    dimm.delay_min = 50;
    dimm.delay_max = 300;
    traffic.read_percent = 20;
    traffic.offer_percent = 100;
    traffic.queue_limit = 4;
    armed = dimm.replay_watch_armed;
    replays = dimm.host_replays;
    earlier_worst = dimm.replay_watch_worst;
    dimm.replay_watch_worst = 0.0;

    // unacknowledged flits pile up
    dimm.ack_freeze = 1;
    traffic_on = 1;
    waited = 0;
    unacked = 0;
    while (unacked < LONG_REPLAY_FLITS && waited < 3000) begin
      cycles(1);
      waited++;
      unacked = dimm.wire_max_seq < 0 ? 0 : (dimm.wire_max_seq - dimm.last_ack_sent) & 255;
    end

    // one lost control flit, and the replay it brings
    dimm.inject_host.push_back('{pick: PICK_NORMAL, action: DO_LOSE, skip: 0, tag: 0, bit_index: 0});
    waited = 0;
    while (dimm.host_replays == replays && waited < 2000) begin
      cycles(1);
      waited++;
    end
    dimm.ack_freeze = 0;
    waited = 0;
    while (dimm.host_resending && waited < 2000) begin
      cycles(1);
      waited++;
    end
    traffic_on = 0;
    dimm.delay_min = 0;
    dimm.delay_max = 0;
    dimm.inject_host.delete();
    wait_quiet();
    worst = dimm.replay_watch_worst;
    dimm.replay_watch_worst = worst > earlier_worst ? worst : earlier_worst;
    $display("note: ACK-IN-REPLAY: the host replayed %0d times and re-sent %0d flits last; %0d DIMM control flits watched, acknowledged after %0.1f cycles at worst (bound %0d); %0d acknowledge-only flits inside re-sent runs so far",
             dimm.host_replays - replays, dimm.host_resent_flits, dimm.replay_watch_armed - armed, worst,
             dimm.host_ack_interval + dimm.REPLAY_ACK_ALLOWANCE, dimm.host_acks_in_resent_runs);
    if (dimm.host_replays == replays || dimm.replay_watch_armed == armed) begin
      fail($sformatf("ACK-IN-REPLAY: case not reached: %0d host replays, no DIMM control flit watched during a replay",
                     dimm.host_replays - replays));
    end
    ring_write(REG_CONFIG, CONFIG_RESET);
    set_dimm_expectations();
    traffic.read_percent = 50;
    traffic.offer_percent = 30;
    traffic.queue_limit = 2;
  endtask

  // Single DIMM control flits during host replays. The DIMM holds back its
  // acknowledgement, so the host replays some 100 flits after every REPLAY_TIMEOUT, and
  // during each replay the DIMM returns one held read credit in a normal control flit,
  // then another some 80 cycles later. Each advance of the host's acknowledgement is
  // then alone, and the DIMM model's rule 4 watch bounds it as in ACK-IN-REPLAY. The
  // flits move by one cycle from one advance to the next, so that the acknowledgement
  // falls due against both halves of the re-sent flits.
  localparam int SINGLE_ADVANCES = 8;
  localparam int SINGLE_UNACKED = 100;

  task automatic replay_single_ack_step();
    int armed;
    int checks;
    int waited;
    int unacked;
    int replays;
    int offset;
    int missed;
    int quiet;
    real earlier_worst;
    wait_quiet();
    ring_write(REG_CONFIG, config_value(1, 8, 512));
    set_dimm_expectations();
    cycles(400);

    // one held read credit for each advance
    dimm.hold_read_credits = 1;
    dimm.read_credit_budget = 0;
    for (int i = 0; i < SINGLE_ADVANCES; i++) begin
      queue_read(7'(free_read_tag(0, 127)), traffic_addr(), 0, -1, 0);
    end
    wait_quiet();

    // unacknowledged host flits under writes
    armed = dimm.replay_watch_armed;
    checks = dimm.replay_watch_checks;
    earlier_worst = dimm.replay_watch_worst;
    dimm.replay_watch_worst = 0.0;
    traffic.read_percent = 0;
    traffic.offer_percent = 100;
    traffic.queue_limit = 4;
    dimm.ack_freeze = 1;
    traffic_on = 1;
    waited = 0;
    unacked = 0;
    while (unacked < SINGLE_UNACKED && waited < 3000) begin
      cycles(1);
      waited++;
      unacked = dimm.wire_max_seq < 0 ? 0 : (dimm.wire_max_seq - dimm.last_ack_sent) & 255;
    end
    traffic_on = 0;

    // Writes left in the host may wait for the acknowledgement, so we wait only until the
    // DIMM has nothing more to send but the held credits.
    waited = 0;
    quiet = 0;
    while (quiet < 100 && waited < 3000) begin
      cycles(1);
      waited++;
      quiet = dimm.responses.size() == 0 && !dimm.normal_ready() ? quiet + 1 : 0;
    end
    if (quiet < 100) begin
      fail("ACK-IN-REPLAY-SINGLE: case not reached: the DIMM still had responses or credits to send after 3000 cycles");
    end

    // two advances in each replay, one cycle later each time
    missed = 0;
    for (int advance = 0; advance < SINGLE_ADVANCES; advance++) begin
      if (advance % 2 == 0) begin
        replays = dimm.host_replays;
        waited = 0;
        while (dimm.host_replays == replays && waited < 3000) begin
          @(negedge clk_rxphy);
          waited++;
        end
        offset = 0;
      end
      while (offset < 10 + 80 * (advance % 2) + advance) begin
        @(negedge clk_rxphy);
        offset++;
      end
      if (!dimm.host_resending) begin
        missed++;
        continue;
      end
      dimm.read_credit_budget = 1;
      waited = 0;
      while (dimm.read_credit_budget != 0 && waited < 100) begin
        @(negedge clk_rxphy);
        waited++;
        offset++;
      end
    end
    dimm.ack_freeze = 0;
    dimm.hold_read_credits = 0;
    wait_quiet();
    $display("note: ACK-IN-REPLAY-SINGLE: %0d of %0d single DIMM control flits watched during host replays, acknowledged after %0.1f cycles at worst (bound %0d)",
             dimm.replay_watch_checks - checks, SINGLE_ADVANCES, dimm.replay_watch_worst,
             dimm.host_ack_interval + dimm.REPLAY_ACK_ALLOWANCE);
    if (missed > 0 || dimm.replay_watch_armed - armed != SINGLE_ADVANCES) begin
      fail($sformatf("ACK-IN-REPLAY-SINGLE: case not reached: %0d DIMM control flits came after the host's replay had ended, %0d of %0d watched",
                     missed, dimm.replay_watch_armed - armed, SINGLE_ADVANCES));
    end
    dimm.replay_watch_worst = dimm.replay_watch_worst > earlier_worst ? dimm.replay_watch_worst : earlier_worst;
    ring_write(REG_CONFIG, CONFIG_RESET);
    set_dimm_expectations();
    traffic.read_percent = 50;
    traffic.offer_percent = 30;
    traffic.queue_limit = 2;
  endtask

  // The DIMM sends an acknowledge-only flit between the data flits of a run of three
  // read data flits, after the first and after the second. The host must accept it and
  // keep it out of the run's CRC, so no link error and no replay may follow.
  task automatic ack_inside_run_step();
    logic [31:0] earlier;
    logic [31:0] later;
    int sent;
    for (int position = 1; position <= 2; position++) begin
      wait_quiet();
      status_read(REG_LINK_ERRORS, earlier);
      sent = dimm.acks_sent_inside_runs;
      dimm.batch_reads = 3;
      dimm.ack_inside_run_after = position;
      dimm.acks_inside_runs = 1;
      for (int r = 0; r < 3; r++) begin
        queue_read(7'(free_read_tag(0, 127)), traffic_addr(), 0, -1, 0);
      end
      wait_quiet();
      dimm.batch_reads = 0;
      dimm.acks_inside_runs = 0;
      status_read(REG_LINK_ERRORS, later);
      if (dimm.acks_sent_inside_runs != sent + 1) begin
        fail($sformatf("ACK-ONLY-IN-RUN: case not reached: the DIMM sent no acknowledge-only flit after data flit %0d of a run",
                       position));
      end else if (later != earlier) begin
        fail($sformatf("ACK-ONLY-IN-RUN: an acknowledge-only flit after data flit %0d of a DIMM run of 3: LINK_ERRORS rose by %0d errors and %0d replays, expected 0 and 0",
                       position, later[15:0] - earlier[15:0], later[31:16] - earlier[31:16]));
      end
    end
  endtask

  // A DIMM control flit fails on an idle link. The host has nothing else to send, so
  // only its replay request brings a control flit, which must reach the PHY within
  // ACK_INTERVAL. The DIMM then holds back its replay for a while, and its model checks
  // that the request comes again every ACK_INTERVAL. At the pins we add the
  // specification's 12 cycles from the input register to the acceptance check, and 6
  // from an empty TX FIFO to the DIMM's sample of half 0 as in the command bound.
  localparam int REQUEST_RX_CYCLES = 12;
  localparam int REQUEST_TX_CYCLES = 6;

  task automatic idle_request_step();
    logic [31:0] earlier;
    logic [31:0] counters;
    real corrupted;
    real last_request;
    real measured;
    int bound;
    int repeats;
    int replays;
    int tag;
    int waited;

    // a read whose credit the DIMM keeps, to be returned alone later
    wait_quiet();
    dimm.hold_read_credits = 1;
    dimm.read_credit_budget = 0;
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_quiet();
    status_read(REG_LINK_ERRORS, earlier);

    // the credit return is the only flit, and it fails
    bound = dimm.host_ack_interval + REQUEST_RX_CYCLES + REQUEST_TX_CYCLES;
    replays = dimm.replays_sent;
    dimm.ignore_replay_requests = 1;
    dimm.inject_dimm.push_back('{pick: PICK_NORMAL, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 300});
    dimm.read_credit_budget = 1;
    waited = 0;
    while (dimm.inject_dimm.size() > 0 && waited < 200) begin
      @(negedge clk_rxphy);
      waited++;
    end
    if (dimm.inject_dimm.size() > 0) begin
      fail("T1: the DIMM sent no control flit to return the held credit");
      dimm.inject_dimm.delete();
    end
    corrupted = dimm.flit_half0_time + dimm.rx_period;

    // first request at the pins, then its repeats until the DIMM's replay
    waited = 0;
    while (dimm.host_request_flit_time <= corrupted && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (dimm.host_request_flit_time <= corrupted) begin
      fail($sformatf("T1: on an idle link the host sent no control flit with its replay request within %0d cycles of a corrupted DIMM control flit (bound %0d cycles at the pins, ACK_INTERVAL %0d)",
                     waited, bound, dimm.host_ack_interval));
      $display("note: T1: meanwhile the DIMM replayed %0d times by its own time-out", dimm.replays_sent - replays);
    end else begin
      measured = (dimm.host_request_flit_time - (1 + dimm.link_delay) * tx_period - corrupted) / period;
      if (measured > bound) begin
        fail($sformatf("T1: the host's replay request reached the PHY %0.1f cycles after the corrupted DIMM control flit, bound %0d (ACK_INTERVAL %0d)",
                       measured, bound, dimm.host_ack_interval));
      end
      repeats = 0;
      last_request = dimm.host_request_flit_time;
      for (int i = 0; i < 6 * dimm.host_ack_interval; i++) begin
        @(negedge clk_core);
        if (dimm.host_request_flit_time != last_request) begin
          repeats++;
          last_request = dimm.host_request_flit_time;
        end
      end
      $display("note: T1: replay request at the PHY %0.1f cycles after the corrupted DIMM control flit (bound %0d), repeated %0d times in %0d cycles",
               measured, bound, repeats, 6 * dimm.host_ack_interval);
    end
    dimm.ignore_replay_requests = 0;
    dimm.hold_read_credits = 0;
    wait_quiet();
    status_read(REG_LINK_ERRORS, counters);
    if (counters[15:0] != earlier[15:0] + 16'd1 || counters[31:16] != earlier[31:16]) begin
      fail($sformatf("T1: LINK_ERRORS rose by %0d errors and %0d replays, expected 1 and 0",
                     counters[15:0] - earlier[15:0], counters[31:16] - earlier[31:16]));
    end
  endtask

  // The DIMM returns held credits one at a time in normal control flits sent back to
  // back, to a host with nothing else to send. The host's acknowledgement first advances
  // at the first flit, and a control flit with it must reach the PHY within ACK_INTERVAL
  // of that, however many flits follow. The pin allowances are those of case T1.
  localparam int SERIES_FLITS = 16;

  task automatic ack_series_step();
    int first_ack;
    int waited;
    int bound;
    real first;
    real acked;
    real measured;

    // credits of eight reads and eight writes held back
    wait_quiet();
    dimm.hold_read_credits = 1;
    dimm.hold_write_credits = 1;
    dimm.read_credit_budget = 0;
    dimm.write_credit_budget = 0;
    for (int i = 0; i < SERIES_FLITS / 2; i++) begin
      queue_read(7'(free_read_tag(0, 127)), traffic_addr(), 0, -1, 0);
      queue_write(6'(free_write_tag()), traffic_addr(), '1, 0, 0, 0);
      wait_quiet();
    end

    // watch for the first acknowledgement at the pins
    bound = dimm.host_ack_interval + REQUEST_RX_CYCLES + REQUEST_TX_CYCLES;
    first_ack = dimm.host_ack;
    acked = 0.0;
    fork
      begin
        while (dimm.host_ack == first_ack) begin
          @(negedge clk_txphy);
        end
        acked = $realtime - (1.5 + dimm.link_delay) * tx_period;
      end
    join_none

    // one credit a flit, alternating kinds
    first = 0.0;
    for (int i = 0; i < SERIES_FLITS; i++) begin
      if (i % 2 == 0) begin
        dimm.read_credit_budget = 1;
      end else begin
        dimm.write_credit_budget = 1;
      end
      waited = 0;
      while ((dimm.read_credit_budget != 0 || dimm.write_credit_budget != 0) && waited < 100) begin
        @(negedge clk_rxphy);
        waited++;
      end
      if (i == 0) begin
        first = dimm.flit_half0_time + dimm.rx_period;
      end
    end
    waited = 0;
    while (acked == 0.0 && waited < 2000) begin
      @(negedge clk_core);
      waited++;
    end
    if (acked == 0.0) begin
      fail($sformatf("series of %0d DIMM control flits: no acknowledgement from the host within 2000 cycles", SERIES_FLITS));
    end else begin
      measured = (acked - first) / period;
      if (measured > bound) begin
        fail($sformatf("series of %0d DIMM control flits: the host's acknowledgement reached the PHY %0.1f cycles after the first, bound %0d (ACK_INTERVAL %0d)",
                       SERIES_FLITS, measured, bound, dimm.host_ack_interval));
      end else begin
        $display("note: series of %0d DIMM control flits: acknowledgement at the PHY %0.1f cycles after the first (bound %0d)",
                 SERIES_FLITS, measured, bound);
      end
    end
    dimm.hold_read_credits = 0;
    dimm.hold_write_credits = 0;
    wait_quiet();
  endtask

  // clk_rxphy 0.05% fast, one idle cycle per 1,024 at the most, reads only. clk_txphy
  // is 0.05% slow, so the TX FIFO fills and holds back the framer.
  task automatic test_drift();
    logic [31:0] counters;
    dimm.compensate = 1;
    dimm.read_capacity = 32;
    start_up();
    traffic.read_percent = 100;
    traffic.offer_percent = 100;
    traffic.queue_limit = 4;
    traffic_on = 1;
    cycles(24000);
    traffic_on = 0;
    wait_quiet();
    $display("note: drift run: %0d compensation gaps, %0d read data halves received",
             dimm.compensation_gaps, dimm.dimm_data_halves);
    if (dimm.compensation_gaps < 15) begin
      fail("drift run: too few compensation gaps");
    end
    check_link_counters(0, 0, "drift");
    check_idle_status("drift");
  endtask

  // Each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_resets();
    int old_epoch;
    int tag;
    logic [31:0] counters;
    start_up();
    dimm.latency_mode = 0;
    traffic.read_percent = 50;
    traffic.partial_percent = 30;
    traffic.offer_percent = 40;
    traffic.spec_percent = 30;
    traffic.cancel_percent = 30;
    dimm.delay_max = 30;
    dimm.gap_percent = 5;

    for (int round = 0; round < 2; round++) begin
      traffic_on = 1;
      cycles(600 + 37 * round);
      reset_txphy(10 + round);
      cycles(600);
      reset_rxphy(10 + 3 * round);
      cycles(600);
      reset_ring(9 + round, 1);
      cycles(400);
      old_epoch = dimm.epoch;
      reset_core(12 + round, 1);
      wait_for_link(old_epoch);
      cycles(800);
      traffic_on = 0;
      wait_quiet();
    end

    // counters cleared by the core reset; a clk_rxphy reset while the link is
    // quiet costs no link error
    dimm.delay_min = 60;
    dimm.delay_max = 60;
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_received(tag);
    reset_rxphy_quiet(10);
    dimm.delay_min = 0;
    dimm.delay_max = 0;
    wait_quiet();
    check_link_counters(0, 0, "after the clk_core reset and the quiet clk_rxphy reset");

    // a read response held at the DIMM starts in the first cycle in which the RX
    // FIFO must take it, so neither a link error nor a replay may follow
    dimm.quiet = 1;
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_received(tag);
    reset_rxphy_quiet(10, RX_RESTART_CYCLES + 1);
    if (dimm.resume_seq < 0) begin
      fail($sformatf("the DIMM sent no response flit in cycle %0d after the clk_rxphy reset", RX_RESTART_CYCLES + 1));
    end
    check_link_counters(0, 0, $sformatf("a response flit in cycle %0d after a clk_rxphy reset", RX_RESTART_CYCLES + 1));

    // A response held at the DIMM starts two cycles earlier, before the write side can
    // open, so it is lost. Its data flit then comes where a control flit is expected,
    // which the host counts as one link error before the DIMM replays.
    begin
      logic [31:0] earlier;
      logic [31:0] later;
      status_read(REG_LINK_ERRORS, earlier);
      dimm.quiet = 1;
      tag = free_read_tag(0, 127);
      queue_read(7'(tag), traffic_addr(), 0, -1, 0);
      wait_received(tag);
      dimm.rx_loss_window = 1;
      dimm.host_rr_allowance += 1;
      reset_rxphy_quiet(10, RX_RESTART_CYCLES - 1);
      dimm.rx_loss_window = 0;
      if (dimm.resume_seq < 0) begin
        fail($sformatf("the DIMM sent no response flit in cycle %0d after the clk_rxphy reset", RX_RESTART_CYCLES - 1));
      end
      wait_quiet();
      status_read(REG_LINK_ERRORS, later);
      if (later[15:0] != earlier[15:0] + 16'd1 || later[31:16] != earlier[31:16]) begin
        fail($sformatf("a response flit in cycle %0d after a clk_rxphy reset: LINK_ERRORS rose by %0d errors and %0d replays, expected 1 and 0 because the flit must be lost",
                       RX_RESTART_CYCLES - 1, later[15:0] - earlier[15:0], later[31:16] - earlier[31:16]));
      end
    end
    check_idle_status("resets");
  endtask

  // Core resets with every region asleep, with old responses held at the DIMM,
  // inside data runs and while the DIMM waits for a replay
  task automatic test_sleep();
    int old_epoch;
    dimm.latency_mode = 0;
    start_up();

    // every write tag staged, some with one beat only, and no commands
    for (int tag = 0; tag < 64; tag++) begin
      for (int b = 0; b < 2; b++) begin
        beat_request_t beat;
        if ((tag >= 48 && tag < 56 && b == 1) || (tag >= 56 && b == 0)) begin
          continue;
        end
        beat.tag = 6'(tag);
        beat.beat = b[0];
        beat.data = random256();
        beat.mask = random32();
        beat.meta = 8'(random32());
        beat.need = write_issued[tag];
        beat.not_before = 0;
        beat_queue.push_back(beat);
      end
    end
    while (beat_queue.size() > 0) begin
      cycles(1);
    end
    cycles(400);
    if (fab_cmd_ready || fab_wdat_ready || dimm.host_idle_cycles < 300) begin
      fail("block not asleep earlier the core reset");
    end
    old_epoch = dimm.epoch;
    reset_core(10, 0);
    wait_for_link(old_epoch);

    // every write tag again, command first; the stale half's beat comes last
    for (int tag = 0; tag < 64; tag++) begin
      queue_write(6'(tag), traffic_addr(), random_mask(tag % 4 == 3), 30 + random_range(0, 30),
                  tag >= 48 && tag < 56, cycle + 1);
    end
    wait_quiet();

    // responses held at the DIMM when the core resets
    dimm.delay_min = 100000;
    dimm.delay_max = 100000;
    for (int tag = 0; tag < 16; tag++) begin
      queue_read(7'(tag), hot_base + 34'(tag), 0, -1, 0);
    end
    for (int tag = 0; tag < 8; tag++) begin
      queue_write(6'(tag), hot_base + 34'(100 + tag), '1, 0, 0, 0);
    end
    while (dimm.reads_received < 16 || elara_reference::board.unsent() > 0) begin
      cycles(1);
    end
    cycles(50);
    old_epoch = dimm.epoch;
    reset_core(10, 0);
    dimm.delay_min = 0;
    dimm.delay_max = 20;
    wait_for_link(old_epoch);
    for (int tag = 0; tag < 16; tag++) begin
      queue_read(7'(tag), hot_base + 34'(200 + tag), 0, -1, 0);
    end
    for (int tag = 0; tag < 8; tag++) begin
      queue_write(6'(tag), hot_base + 34'(300 + tag), '1, 0, 0, 0);
    end
    wait_quiet();

    // inside a run of write data toward the DIMM
    traffic.read_percent = 0;
    traffic.offer_percent = 100;
    traffic.queue_limit = 4;
    for (int i = 0; i < 3; i++) begin
      traffic_on = 1;
      cycles(100);
      while (!dimm.host_in_run) begin
        @(posedge clk_txphy);
      end
      #(0.3 * i);
      old_epoch = dimm.epoch;
      reset_core(9, 0);
      wait_for_link(old_epoch);
      cycles(200);
      traffic_on = 0;
      wait_quiet();
    end

    // inside a run of read data from the DIMM
    traffic.read_percent = 100;
    for (int i = 0; i < 3; i++) begin
      traffic_on = 1;
      cycles(100);
      while (!dimm.dimm_in_run) begin
        @(posedge clk_rxphy);
      end
      #(0.4 * i);
      old_epoch = dimm.epoch;
      reset_core(9, 0);
      wait_for_link(old_epoch);
      cycles(200);
      traffic_on = 0;
      wait_quiet();
    end

    // while the DIMM discards and waits for a replay
    traffic.read_percent = 50;
    for (int i = 0; i < 2; i++) begin
      injection_t fault;
      fault = '{pick: PICK_NORMAL, action: DO_CORRUPT, skip: 2, tag: 0, bit_index: 33 + i};
      dimm.inject_host.push_back(fault);
      traffic_on = 1;
      while (!dimm.discarding) begin
        @(posedge clk_txphy);
      end
      old_epoch = dimm.epoch;
      reset_core(9, 0);
      wait_for_link(old_epoch);
      cycles(200);
      traffic_on = 0;
      wait_quiet();
    end
    check_idle_status("sleep");
  endtask

  // clk_core reset swept over the halves of the flits being sent
  task automatic test_sweep();
    int old_epoch;
    dimm.latency_mode = 0;
    start_up();
    traffic.read_percent = 40;
    traffic.offer_percent = 80;
    for (int k = 0; k < 12; k++) begin
      traffic_on = 1;
      cycles(150);
      @(posedge clk_txphy iff (phy_tx_valid && phy_tx_first));
      #(period * 0.37 * k);
      old_epoch = dimm.epoch;
      reset_core(8 + k % 3, 0);
      wait_for_link(old_epoch);
      cycles(100);
      traffic_on = 0;
      wait_quiet();
    end

    // a reset between the host's initialization flit and the DIMM's answer
    for (int k = 0; k < 2; k++) begin
      int inits;
      old_epoch = dimm.epoch;
      reset_core(8, 0);
      inits = dimm.host_inits;
      while (dimm.host_inits == inits) begin
        @(posedge clk_txphy);
      end
      #(0.2 + 0.5 * k);
      old_epoch = dimm.epoch;
      reset_core(8, 0);
      wait_for_link(old_epoch);
    end
    traffic_on = 1;
    cycles(300);
    traffic_on = 0;
    check_idle_status("sweep");
  endtask

  // CONFIG across ring and core resets
  task automatic test_config();
    int old_epoch;
    real start;
    real risen;
    logic [31:0] value;
    start_up();

    // the gate bit reaches clk_core in time
    wait_quiet();
    cycles(50);
    ring_write(REG_CONFIG, config_value(0, 32, 512));
    start = config_write_time;
    risen = 0;
    for (int i = 0; i < 80; i++) begin
      @(negedge clk_core);
      if (fab_cmd_ready && risen == 0) begin
        risen = $realtime;
      end
    end
    if (risen == 0 || risen - start > 3.0 * 4.0 * 2.0 * period + 8.0 * period) begin
      fail($sformatf("CONFIG.gate = 0 took %0.1f ns to open the ingress region", risen - start));
    end
    ring_write(REG_CONFIG, config_value(1, 32, 512));
    check_gate(1, "gating back on");

    // ring resets after an odd and an even number of writes, in mid-traffic
    traffic.read_percent = 50;
    traffic.offer_percent = 50;
    ring_write(REG_CONFIG, config_value(1, 16, 200));
    traffic_on = 1;
    cycles(300);
    reset_ring(10, 0);
    cycles(500);
    traffic_on = 0;
    ring_read(REG_CONFIG, value);
    check_gate(1, "ring reset after three writes");
    check_timeout(200, "ring reset after three writes");

    ring_write(REG_CONFIG, config_value(1, 16, 260));
    ring_write(REG_CONFIG, config_value(0, 20, 300));
    traffic_on = 1;
    cycles(300);
    reset_ring(10, 0);
    cycles(500);
    traffic_on = 0;
    check_gate(0, "ring reset after two writes");
    check_timeout(300, "ring reset after two writes");

    ring_write(REG_CONFIG, config_value(1, 8, 150));
    traffic_on = 1;
    cycles(300);
    reset_ring(10, 0);
    cycles(500);
    traffic_on = 0;
    check_gate(1, "ring reset after one write");
    check_timeout(150, "ring reset after one write");

    // core resets after one and after two writes since the last core reset
    old_epoch = dimm.epoch;
    reset_core(10, 0);
    wait_for_link(old_epoch);
    ring_write(REG_CONFIG, config_value(0, 32, 250));
    traffic_on = 1;
    cycles(200);
    old_epoch = dimm.epoch;
    reset_core(10, 0);
    wait_for_link(old_epoch);
    cycles(200);
    traffic_on = 0;
    check_gate(0, "core reset after one write");
    check_timeout(250, "core reset after one write");

    ring_write(REG_CONFIG, config_value(0, 32, 330));
    ring_write(REG_CONFIG, config_value(1, 24, 180));
    old_epoch = dimm.epoch;
    reset_core(10, 0);
    wait_for_link(old_epoch);
    check_gate(1, "core reset after two writes");
    check_timeout(180, "core reset after two writes");

    // a ring reset and then a core reset: the core takes the ring side's reset value
    reset_ring(10, 0);
    cycles(100);
    check_timeout(180, "ring reset keeps the core copy");
    old_epoch = dimm.epoch;
    reset_core(10, 0);
    wait_for_link(old_epoch);
    check_timeout(512, "core reset after a ring reset");

    // a ring reset while the transfer owed to a core reset is pending: the
    // transfer is made once both resets have ended, with the ring side's value
    ring_write(REG_CONFIG, config_value(0, 32, 140));
    check_timeout(140, "before the overlapping resets");
    old_epoch = dimm.epoch;
    disturbed();
    rst_core_n = 0;
    dimm.note_core_reset();
    elara_reference::board.core_reset();
    fabric_reset();
    repeat (10) @(negedge clk_core);
    reset_ring(10, 0);
    rst_core_n = 1;
    core_config = ring_config;
    set_dimm_expectations();
    wait_for_link(old_epoch);
    check_gate(1, "core and ring reset together");
    check_timeout(512, "core and ring reset together");

    // two writes in consecutive ring cycles: the second one is sent when the first completes.
    // The first value is far from the second, so that a lost second write shows.
    ring_queue.push_back({RING_WRITE, NODE_ID, BENCH_NODE, REG_CONFIG, config_value(1, 32, 400)});
    ring_queue_id.push_back(0);
    ring_queue.push_back({RING_WRITE, NODE_ID, BENCH_NODE, REG_CONFIG, config_value(1, 32, 90)});
    ring_queue_id.push_back(0);
    repeat (10) @(negedge clk_ring);
    set_dimm_expectations();
    check_timeout(90, "second of two back-to-back writes");

    // A ring reset while the second of two writes waits for the first transfer, from 0 to
    // 3 ring cycles after the second write entered. The ring-side registers take their
    // reset values, and the clk_core copy must keep the value before the writes or take a
    // written one. All of these have gating off and the reset value has it on, so at an
    // idle block the fabric ready outputs must stay high throughout.
    for (int delay = 0; delay < 4; delay++) begin
      bit closed;
      ring_write(REG_CONFIG, config_value(0, 20, 230));
      wait_quiet();
      ring_queue.push_back({RING_WRITE, NODE_ID, BENCH_NODE, REG_CONFIG, config_value(0, 20, 300)});
      ring_queue_id.push_back(0);
      ring_queue.push_back({RING_WRITE, NODE_ID, BENCH_NODE, REG_CONFIG, config_value(0, 20, 230)});
      ring_queue_id.push_back(0);
      while (ring_queue.size() > 0) begin
        @(negedge clk_ring);
      end
      repeat (delay) @(negedge clk_ring);
      closed = 0;
      fork
        reset_ring(10, 0);
        for (int i = 0; i < 8 * 12 + 400; i++) begin
          @(negedge clk_core);
          closed |= !fab_cmd_ready || !fab_wdat_ready;
        end
      join
      if (closed) begin
        fail($sformatf("CONFIG-RING-RESET: a ring reset %0d ring cycles after two back-to-back CONFIG writes closed the idle fabric ports, so the clk_core copy took CONFIG.gate = 1, which no write carried",
                       delay));
      end
      check_timeout(230, $sformatf("CONFIG-RING-RESET: ring reset %0d ring cycles after two writes", delay), -1, 300);
    end

    // below 64 acts as 64; a short acknowledgement interval under traffic
    ring_write(REG_CONFIG, config_value(1, 4, 20));
    set_dimm_expectations();
    check_timeout(20, "replay time-out below 64");
    traffic_on = 1;
    cycles(1500);
    traffic_on = 0;
    ring_write(REG_CONFIG, CONFIG_RESET);
    set_dimm_expectations();
    check_idle_status("config");
  endtask

  // length of the clk_core reset in the status copy step, in clk_ring cycles of 8 clk_core cycles
  localparam int STATUS_RESET_RING_CYCLES = 60;

  // Register ring: every register, pass-through, status copies
  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] first;
    int old_epoch;
    start_up();

    // every index, read and write
    for (int index = 0; index < 64; index++) begin
      ring_read(6'(index), value);
    end
    ring_read(REG_ID, value);
    for (int i = 0; i < 4; i++) begin
      ring_write(REG_SCRATCH, random32());
      ring_read(REG_SCRATCH, value);
    end
    ring_write(REG_CONFIG, config_value(1, 40, 700));
    set_dimm_expectations();
    ring_read(REG_CONFIG, value);
    for (int index = 1; index < 64; index++) begin
      if (index == REG_SCRATCH || index == REG_CONFIG) begin
        continue;
      end
      ring_read(6'(index), first);
      ring_write(6'(index), ~first);
      ring_read(6'(index), value);
      if (index <= 6 && value != first && index != REG_STATUS) begin
        fail($sformatf("register %0d changed from %h to %h after a write to a read-only register",
                       index, first, value));
      end
    end

    // other nodes' packets, and responses addressed to this node, pass unchanged
    for (int i = 0; i < 120; i++) begin
      logic [47:0] packet;
      packet = {random32(), random32()};
      if (i % 3 == 0) begin
        packet[47:46] = random_percent(50) ? RING_READ_RESP : RING_WRITE_RESP;
        packet[45:42] = NODE_ID;
      end else if (packet[45:42] == NODE_ID) begin
        packet[45:42] = NODE_ID + 4'd1;
      end
      ring_queue.push_back(packet);
      ring_queue_id.push_back(0);
      if (i % 40 == 39) begin
        repeat (60) @(negedge clk_ring);
      end
    end
    for (int i = 0; i < 20; i++) begin
      ring_queue.push_back({RING_READ, NODE_ID, 4'(random32()), REG_ID, random32()});
      ring_queue_id.push_back(0);
      ring_queue.push_back({RING_WRITE, NODE_ID, 4'(random32()), REG_SCRATCH, random32()});
      ring_queue_id.push_back(0);
    end
    repeat (80) @(negedge clk_ring);

    // status copies after traffic with DIMM errors and unknown responses
    dimm.error_enable = 1;
    dimm.delay_max = 50;
    traffic.error_percent = 10;
    traffic.read_tag_high = 119;
    traffic.offer_percent = 60;
    traffic_on = 1;
    cycles(1500);
    for (int tag = 120; tag < 124; tag++) begin
      dimm.spurious_tags.push_back(7'(tag));
    end
    expected_unknown += 4;
    cycles(1500);
    traffic_on = 0;
    wait_quiet();
    check_error_registers("ring");
    check_read_latency("ring");
    check_idle_status("ring");
    check_link_counters(0, 0, "ring");

    // ERROR_COUNT read in every ring cycle under reads that all end in DIMM errors.
    // Each value is one copy of the register, so a count n comes with the address
    // bits of the n-th error read. The status copies are taken at one phase of
    // clk_ring, so we let PHY gaps move the read returns against them.
    begin
      int first_id;
      int checked;
      int advanced;
      logic [15:0] last_count;
      dimm.error_every_read = 1;
      dimm.gap_percent = 20;
      traffic.read_percent = 100;
      traffic.error_percent = 0;
      traffic.offer_percent = 100;
      traffic.queue_limit = 4;
      traffic_on = 1;
      cycles(200);
      first_id = ring_next_id;
      for (int i = 0; i < 160; i++) begin
        ring_queue.push_back({RING_READ, NODE_ID, BENCH_NODE, REG_ERROR_COUNT, 32'h0});
        ring_queue_id.push_back(ring_next_id++);
      end
      while (ring_queue.size() > 0) begin
        @(negedge clk_ring);
      end
      repeat (4) @(negedge clk_ring);
      traffic_on = 0;
      dimm.error_every_read = 0;
      dimm.gap_percent = 0;
      traffic.read_percent = 50;
      traffic.error_percent = 10;
      traffic.offer_percent = 60;
      traffic.queue_limit = 3;
      wait_quiet();

      checked = 0;
      advanced = 0;
      last_count = 0;
      for (int id = first_id; id < first_id + 160; id++) begin
        logic [31:0] value;
        int count;
        logic [1:0] expected;
        if (!ring_result.exists(id)) begin
          continue;
        end
        value = ring_result[id];
        ring_result.delete(id);
        count = int'(value[31:16]);
        if (count > elara_reference::board.error_addresses.size()) begin
          fail($sformatf("ERROR_COUNT counts %0d errors, only %0d reads were answered with error status",
                         count, elara_reference::board.error_addresses.size()));
          continue;
        end
        expected = count == 0 ? 2'd0 : elara_reference::board.error_addresses[count - 1][33:32];
        if (value[1:0] != expected) begin
          fail($sformatf("ERROR_COUNT %h: count %0d with address bits %0d, but the read counted last has %0d",
                         value, count, value[1:0], expected));
        end
        advanced += int'(checked > 0 && value[31:16] != last_count);
        last_count = value[31:16];
        checked++;
      end
      $display("note: ERROR_COUNT read %0d times under error reads, the count moved %0d times", checked, advanced);
      if (checked != 160 || advanced < 30) begin
        fail($sformatf("ERROR_COUNT under error reads: %0d values, the count moved %0d times", checked, advanced));
      end
    end

    // STATUS bit 1 while the host discards and the DIMM holds back its replay
    dimm.ignore_replay_requests = 1;
    dimm.latency_mode = 0;
    begin
      injection_t fault;
      bit seen;
      int tag;
      fault = '{pick: PICK_NORMAL, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 77};
      dimm.inject_dimm.push_back(fault);
      dimm.delay_min = 0;
      dimm.delay_max = 0;
      tag = free_read_tag(0, 100);
      queue_read(7'(tag), traffic_addr(), 0, -1, 0);
      seen = 0;
      for (int i = 0; i < 30 && !seen; i++) begin
        ring_read(REG_STATUS, value);
        seen = value[1];
      end
      if (!seen) begin
        fail("STATUS never showed the receiver discarding");
      end
      dimm.ignore_replay_requests = 0;
      wait_quiet();
    end

    // STATUS bit 2 during a long replay: the DIMM holds back its acknowledgements
    begin
      bit seen;
      dimm.ack_freeze = 1;
      traffic.read_percent = 0;
      traffic.offer_percent = 100;
      traffic.error_percent = 0;
      traffic_on = 1;
      cycles(250);
      traffic_on = 0;
      seen = 0;
      for (int i = 0; i < 150 && !seen; i++) begin
        ring_read(REG_STATUS, value);
        seen = value[2];
      end
      dimm.ack_freeze = 0;
      if (!seen) begin
        fail("STATUS never showed a replay in progress");
      end
      wait_quiet();
    end

    // Status copies through a long clk_core reset. Every count is nonzero first, and each
    // read answered while clk_core is in reset must return the copy from before it.
    begin
      logic [31:0] copied [7];
      int judged;
      int wrong;
      wait_quiet();
      for (int index = REG_STATUS; index <= REG_ERROR_COUNT; index++) begin
        status_read(6'(index), copied[index]);
      end
      if (copied[REG_STATUS][31:16] == 0 || copied[REG_LINK_ERRORS][15:0] == 0 ||
          copied[REG_LINK_ERRORS][31:16] == 0 || copied[REG_ERROR_COUNT][31:16] == 0 ||
          copied[REG_CREDITS] == 0 || copied[REG_READ_LATENCY] == 0) begin
        fail($sformatf("STATUS-IN-CORE-RESET: case not reached: STATUS %h, CREDITS %h, LINK_ERRORS %h, READ_LATENCY %h, ERROR_COUNT %h",
                       copied[REG_STATUS], copied[REG_CREDITS], copied[REG_LINK_ERRORS],
                       copied[REG_READ_LATENCY], copied[REG_ERROR_COUNT]));
      end
      old_epoch = dimm.epoch;
      judged = 0;
      wrong = 0;
      fork
        reset_core(8 * STATUS_RESET_RING_CYCLES, 0);
        begin
          repeat (2) @(negedge clk_ring);
          while (!rst_core_n) begin
            for (int index = REG_STATUS; index <= REG_ERROR_COUNT && !rst_core_n; index++) begin
              ring_read(6'(index), value);

              // a response after the reset ended may carry a new copy
              if (rst_core_n) begin
                break;
              end
              judged++;
              if (value != copied[index] && wrong < 4) begin
                wrong++;
                fail($sformatf("STATUS-IN-CORE-RESET: register %0d read %h during a clk_core reset, the copy before it was %h",
                               index, value, copied[index]));
              end
            end
          end
        end
      join
      $display("note: STATUS-IN-CORE-RESET: %0d status reads answered during a clk_core reset of %0d ring cycles",
               judged, STATUS_RESET_RING_CYCLES);
      if (judged < 12) begin
        fail($sformatf("STATUS-IN-CORE-RESET: only %0d status reads answered during the clk_core reset", judged));
      end
      wait_for_link(old_epoch);
      expected_unknown = 0;
      elara_reference::board.error_responses = 0;
      elara_reference::board.error_addresses.delete();
    end

    // initialization answer lost: STATUS shows the link down, the host retries with a new token
    begin
      injection_t fault;
      int inits;
      fault = '{pick: PICK_INIT, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 5};
      dimm.inject_dimm.push_back(fault);
      old_epoch = dimm.epoch;
      inits = dimm.host_inits;
      reset_core(10, 0);
      cycles(400);
      status_read(REG_STATUS, value);
      if (value[0] != 0 || value[3] != 1) begin
        fail($sformatf("STATUS %h while the link is down, expected link down and configuration loaded", value));
      end
      wait_for_link(old_epoch, 4000, 2);
      if (dimm.host_inits < inits + 2 || dimm.host_init_interval < (INIT_RETRY - 2) * period ||
          dimm.host_init_interval > (INIT_RETRY + 2) * period) begin
        fail($sformatf("initialization retried after %0.1f cycles", dimm.host_init_interval / period));
      end
      expected_unknown = 0;
      elara_reference::board.error_responses = 0;
      elara_reference::board.error_addresses.delete();
      cycles(100);
      check_idle_status("ring after initialization retry");
    end
  endtask

  // Rule 5 steps. The TX pin monitor of the testbench judges every idle stretch; these
  // steps only reach the cases and name them.

  // One read whose data flit fails on the way to the host. The read stays unanswered
  // until the DIMM replays, which it holds back for 300 cycles.
  task automatic fill_read_retry_step();
    int tag;
    int waited;
    wait_quiet();
    cycles(200);
    fill_case("FILL-READ-RETRY");
    dimm.latency_mode = 0;
    dimm.ignore_replay_requests = 1;
    dimm.inject_dimm.push_back('{pick: PICK_DATA, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 77});
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    waited = 0;
    while (dimm.inject_dimm.size() > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (dimm.inject_dimm.size() > 0) begin
      fail("FILL-READ-RETRY: case not reached: the read data flit was not corrupted");
      dimm.inject_dimm.delete();
    end
    cycles(300);
    dimm.ignore_replay_requests = 0;
    wait_quiet();
    cycles(100);
    fill_case("IDLE-OUTSTANDING");
  endtask

  // One read answered after 900 cycles, and meanwhile a read data slot for a tag that is
  // not outstanding, which the host drops and counts in STATUS
  task automatic fill_unknown_tag_step();
    int tag;
    int sent_before;
    wait_quiet();
    cycles(200);
    fill_case("FILL-UNKNOWN-TAG");
    dimm.delay_min = 900;
    dimm.delay_max = 900;
    tag = free_read_tag(0, 63);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_received(tag);
    cycles(50);
    sent_before = dimm.spurious_sent;
    dimm.spurious_tags.push_back(7'(free_read_tag(64, 127)));
    expected_unknown += 1;
    wait_quiet();
    if (dimm.spurious_sent != sent_before + 1) begin
      fail("FILL-UNKNOWN-TAG: case not reached: the DIMM sent no read data slot for an unknown tag");
    end
    dimm.delay_min = 0;
    dimm.delay_max = 0;
    cycles(100);
    fill_case("IDLE-OUTSTANDING");
  endtask

  // The DIMM holds back its acknowledgement, so the host reaches 124 unacknowledged flits
  // and rule 2 holds back its next normal control flit. Under reads alone this happens
  // between runs. Under writes it happens at the end of a run, where the closing control
  // flit waits and acknowledge-only flits go after the run's last data flit.
  task automatic fill_rule2_step();
    for (int writes = 0; writes < 2; writes++) begin
      int waited;
      int unacked;
      wait_quiet();
      ring_write(REG_CONFIG, config_value(1, 32, 2000));
      set_dimm_expectations();
      cycles(200);
      if (writes == 0) begin
        fill_case("FILL-RULE2");
      end else begin
        fill_case("FILL-RULE2-CLOSE");
      end
      traffic.read_percent = writes == 0 ? 100 : 0;
      traffic.partial_percent = 0;
      traffic.offer_percent = 100;
      traffic.queue_limit = 4;
      dimm.ack_freeze = 1;
      traffic_on = 1;
      waited = 0;
      unacked = 0;
      while (unacked < REPLAY_FLITS - 5 && waited < 3000) begin
        cycles(1);
        waited++;
        unacked = dimm.wire_max_seq < 0 ? 0 : (dimm.wire_max_seq - dimm.last_ack_sent) & 255;
      end
      if (unacked < REPLAY_FLITS - 5) begin
        fail($sformatf("%s: case not reached: %0d host flits unacknowledged after %0d cycles", fill_tag, unacked, waited));
      end
      cycles(200);
      traffic_on = 0;
      dimm.ack_freeze = 0;
      wait_quiet();
      cycles(100);
      ring_write(REG_CONFIG, CONFIG_RESET);
      set_dimm_expectations();
    end
    fill_case("IDLE-OUTSTANDING");
    traffic.read_percent = 50;
    traffic.partial_percent = 25;
    traffic.queue_limit = 3;
  endtask

  // One read answered after 70,000 cycles: READ_LATENCY holds its largest value
  task automatic read_latency_saturation_step();
    logic [31:0] value;
    int tag;
    real hold;
    wait_quiet();
    dimm.delay_min = 70000;
    dimm.delay_max = 70000;
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_quiet(80000);
    dimm.delay_min = 0;
    dimm.delay_max = 0;
    status_read(REG_READ_LATENCY, value);
    hold = elara_reference::board.worst_dimm_hold;
    $display("note: READ-LATENCY-SAT: READ_LATENCY %0d after a DIMM hold of %0.0f cycles", value[15:0], hold);
    if (hold < 65536.0) begin
      fail($sformatf("READ-LATENCY-SAT: case not reached: the DIMM held the read only %0.0f cycles", hold));
    end else if (value[15:0] != 16'hFFFF) begin
      fail($sformatf("READ-LATENCY-SAT: READ_LATENCY %0d after a read round trip of at least %0.0f cycles, expected 65535",
                     value[15:0], hold));
    end
  endtask

  // Latency bounds from an idle block, RX runs of 1 to 3 read data flits,
  // bursts ending on picked writes, and the idle rules of the link
  task automatic test_latency();
    int tag;
    start_up();
    dimm.latency_mode = 1;

    for (int i = 0; i < 36; i++) begin
      logic [33:0] addr;
      addr = traffic_addr();
      if (i % 3 == 0) begin
        tag = free_read_tag(0, 127);
        queue_read(7'(tag), addr, random_percent(50), -1, 0);
      end else begin
        tag = free_write_tag();
        queue_write(6'(tag), addr, random_mask(i % 3 == 2), -30, random_percent(50), cycle + 1);
      end
      wait_quiet();
      cycles(random_range(100, 160));
    end

    for (int n = 1; n <= 3; n++) begin
      for (int i = 0; i < 4; i++) begin
        dimm.batch_reads = n;
        for (int r = 0; r < n; r++) begin
          tag = free_read_tag(0, 127);
          queue_read(7'(tag), traffic_addr(), 0, -1, cycle + 16 * r);
        end
        wait_quiet();
        cycles(120);
      end
    end
    dimm.batch_reads = 0;

    // bursts that end on picked writes with gating on
    for (int i = 0; i < 10; i++) begin
      for (int w = 0; w < 2 + i % 4; w++) begin
        queue_write(6'(free_write_tag()), traffic_addr(), random_mask(w % 2 == 1), -3, 0, cycle + 1);
      end
      wait_quiet();
      cycles(200);
    end

    // no idle bus while a command is outstanding, silence when nothing is
    dimm.delay_min = 200;
    dimm.delay_max = 200;
    tag = free_read_tag(0, 127);
    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
    wait_received(tag);
    cycles(30);
    for (int i = 0; i < 140; i++) begin
      cycles(1);
      if (dimm.host_idle_cycles > 16) begin
        fail($sformatf("the host left its bus idle for %0d cycles with a read outstanding", dimm.host_idle_cycles));
        break;
      end
    end
    dimm.delay_min = 0;
    dimm.delay_max = 0;
    wait_quiet();
    cycles(300);
    if (dimm.host_idle_cycles < 330) begin
      fail("the host sent flits with nothing outstanding");
    end

    // A DIMM control flit at an idle block is acknowledged by an acknowledge-only flit
    // within ACK_INTERVAL. The flit carries read data for a tag that is not outstanding.
    for (int i = 0; i < 2; i++) begin
      int sent_before;
      int closing;
      int waited;
      sent_before = dimm.spurious_sent;
      dimm.spurious_tags.push_back(7'(free_read_tag(0, 127)));
      expected_unknown += 1;
      while (dimm.spurious_sent == sent_before) begin
        cycles(1);
      end

      // the read data flit follows, then the control flit that closes the run
      closing = (dimm.last_normal_seq + 2) & 255;
      while (dimm.last_normal_seq != closing) begin
        cycles(1);
      end
      cycles(2);
      waited = 0;
      while (dimm.host_ack != closing && waited < dimm.host_ack_interval + 48) begin
        cycles(1);
        waited++;
      end
      if (dimm.host_ack != closing) begin
        fail($sformatf("the host did not acknowledge DIMM control flit %0d at an idle block within %0d cycles",
                       closing, dimm.host_ack_interval + 48));
      end
      wait_quiet();
      cycles(200);
    end
    fill_read_retry_step();
    fill_unknown_tag_step();
    fill_rule2_step();
    read_latency_saturation_step();

    if (elara_reference::board.command_latency_checks < 30 || elara_reference::board.return_latency_checks < 30) begin
      fail($sformatf("only %0d command and %0d read latency checks were made",
                     elara_reference::board.command_latency_checks, elara_reference::board.return_latency_checks));
    end
    check_idle_status("latency");
  endtask
