--- a/tb/elara_mc_tests.svh
+++ b/tb/elara_mc_tests.svh
@@ -673,9 +673,176 @@
     dimm.inject_dimm.delete();
     dimm.inject_host.delete();
     wait_quiet(40000);
+
+    // review case T1, and an acknowledgement owed through a series of DIMM flits
+    idle_request_step();
+    ack_series_step();
     check_idle_status("link");
   endtask
 
+  // A DIMM control flit fails on an idle link. The host has nothing else to send, so
+  // only its replay request brings a control flit, which must reach the PHY within
+  // ACK_INTERVAL. The DIMM then holds back its replay for a while, and its model checks
+  // that the request comes again every ACK_INTERVAL. At the pins we add the
+  // specification's 12 cycles from the input register to the acceptance check, and 6
+  // from an empty TX FIFO to the DIMM's sample of half 0 as in the command bound.
+  localparam int REQUEST_RX_CYCLES = 12;
+  localparam int REQUEST_TX_CYCLES = 6;
+
+  task automatic idle_request_step();
+    logic [31:0] earlier;
+    logic [31:0] counters;
+    real corrupted;
+    real last_request;
+    real measured;
+    int bound;
+    int repeats;
+    int replays;
+    int tag;
+    int waited;
+
+    // a read whose credit the DIMM keeps, to be returned alone later
+    wait_quiet();
+    dimm.hold_read_credits = 1;
+    dimm.read_credit_budget = 0;
+    tag = free_read_tag(0, 127);
+    queue_read(7'(tag), traffic_addr(), 0, -1, 0);
+    wait_quiet();
+    status_read(REG_LINK_ERRORS, earlier);
+
+    // the credit return is the only flit, and it fails
+    bound = dimm.host_ack_interval + REQUEST_RX_CYCLES + REQUEST_TX_CYCLES;
+    replays = dimm.replays_sent;
+    dimm.ignore_replay_requests = 1;
+    dimm.inject_dimm.push_back('{pick: PICK_NORMAL, action: DO_CORRUPT, skip: 0, tag: 0, bit_index: 300});
+    dimm.read_credit_budget = 1;
+    waited = 0;
+    while (dimm.inject_dimm.size() > 0 && waited < 200) begin
+      @(negedge clk_rxphy);
+      waited++;
+    end
+    if (dimm.inject_dimm.size() > 0) begin
+      fail("T1: the DIMM sent no control flit to return the held credit");
+      dimm.inject_dimm.delete();
+    end
+    corrupted = dimm.flit_half0_time + dimm.rx_period;
+
+    // first request at the pins, then its repeats until the DIMM's replay
+    waited = 0;
+    while (dimm.host_request_flit_time <= corrupted && waited < 2000) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (dimm.host_request_flit_time <= corrupted) begin
+      fail($sformatf("T1: on an idle link the host sent no control flit with its replay request within %0d cycles of a corrupted DIMM control flit (bound %0d cycles at the pins, ACK_INTERVAL %0d)",
+                     waited, bound, dimm.host_ack_interval));
+      $display("note: T1: meanwhile the DIMM replayed %0d times by its own time-out", dimm.replays_sent - replays);
+    end else begin
+      measured = (dimm.host_request_flit_time - (1 + dimm.link_delay) * tx_period - corrupted) / period;
+      if (measured > bound) begin
+        fail($sformatf("T1: the host's replay request reached the PHY %0.1f cycles after the corrupted DIMM control flit, bound %0d (ACK_INTERVAL %0d)",
+                       measured, bound, dimm.host_ack_interval));
+      end
+      repeats = 0;
+      last_request = dimm.host_request_flit_time;
+      for (int i = 0; i < 6 * dimm.host_ack_interval; i++) begin
+        @(negedge clk_core);
+        if (dimm.host_request_flit_time != last_request) begin
+          repeats++;
+          last_request = dimm.host_request_flit_time;
+        end
+      end
+      $display("note: T1: replay request at the PHY %0.1f cycles after the corrupted DIMM control flit (bound %0d), repeated %0d times in %0d cycles",
+               measured, bound, repeats, 6 * dimm.host_ack_interval);
+    end
+    dimm.ignore_replay_requests = 0;
+    dimm.hold_read_credits = 0;
+    wait_quiet();
+    status_read(REG_LINK_ERRORS, counters);
+    if (counters[15:0] != earlier[15:0] + 16'd1 || counters[31:16] != earlier[31:16]) begin
+      fail($sformatf("T1: LINK_ERRORS rose by %0d errors and %0d replays, expected 1 and 0",
+                     counters[15:0] - earlier[15:0], counters[31:16] - earlier[31:16]));
+    end
+  endtask
+
+  // The DIMM returns held credits one at a time in normal control flits sent back to
+  // back, to a host with nothing else to send. The host's acknowledgement first advances
+  // at the first flit, and a control flit with it must reach the PHY within ACK_INTERVAL
+  // of that, however many flits follow. The pin allowances are those of case T1.
+  localparam int SERIES_FLITS = 16;
+
+  task automatic ack_series_step();
+    int first_ack;
+    int waited;
+    int bound;
+    real first;
+    real acked;
+    real measured;
+
+    // credits of eight reads and eight writes held back
+    wait_quiet();
+    dimm.hold_read_credits = 1;
+    dimm.hold_write_credits = 1;
+    dimm.read_credit_budget = 0;
+    dimm.write_credit_budget = 0;
+    for (int i = 0; i < SERIES_FLITS / 2; i++) begin
+      queue_read(7'(free_read_tag(0, 127)), traffic_addr(), 0, -1, 0);
+      queue_write(6'(free_write_tag()), traffic_addr(), '1, 0, 0, 0);
+      wait_quiet();
+    end
+
+    // watch for the first acknowledgement at the pins
+    bound = dimm.host_ack_interval + REQUEST_RX_CYCLES + REQUEST_TX_CYCLES;
+    first_ack = dimm.host_ack;
+    acked = 0.0;
+    fork
+      begin
+        while (dimm.host_ack == first_ack) begin
+          @(negedge clk_txphy);
+        end
+        acked = $realtime - (1.5 + dimm.link_delay) * tx_period;
+      end
+    join_none
+
+    // one credit a flit, alternating kinds
+    first = 0.0;
+    for (int i = 0; i < SERIES_FLITS; i++) begin
+      if (i % 2 == 0) begin
+        dimm.read_credit_budget = 1;
+      end else begin
+        dimm.write_credit_budget = 1;
+      end
+      waited = 0;
+      while ((dimm.read_credit_budget != 0 || dimm.write_credit_budget != 0) && waited < 100) begin
+        @(negedge clk_rxphy);
+        waited++;
+      end
+      if (i == 0) begin
+        first = dimm.flit_half0_time + dimm.rx_period;
+      end
+    end
+    waited = 0;
+    while (acked == 0.0 && waited < 2000) begin
+      @(negedge clk_core);
+      waited++;
+    end
+    if (acked == 0.0) begin
+      fail($sformatf("series of %0d DIMM control flits: no acknowledgement from the host within 2000 cycles", SERIES_FLITS));
+    end else begin
+      measured = (acked - first) / period;
+      if (measured > bound) begin
+        fail($sformatf("series of %0d DIMM control flits: the host's acknowledgement reached the PHY %0.1f cycles after the first, bound %0d (ACK_INTERVAL %0d)",
+                       SERIES_FLITS, measured, bound, dimm.host_ack_interval));
+      end else begin
+        $display("note: series of %0d DIMM control flits: acknowledgement at the PHY %0.1f cycles after the first (bound %0d)",
+                 SERIES_FLITS, measured, bound);
+      end
+    end
+    dimm.hold_read_credits = 0;
+    dimm.hold_write_credits = 0;
+    wait_quiet();
+  endtask
+
   // clk_rxphy 0.05% fast, one idle cycle per 1,024 at the most, reads only. clk_txphy
   // is 0.05% slow, so the TX FIFO fills and holds back the framer.
   task automatic test_drift();
