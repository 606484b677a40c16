--- a/rtl/elara_tx_framer.sv
+++ b/rtl/elara_tx_framer.sv
@@ -422,6 +422,8 @@
 
   // Initialization and acknowledgement timers. A replay request of our receiver keeps
   // re-arming the acknowledgement, so it is repeated every ACK_INTERVAL while it is set.
+  // The timer runs from the first advance or request that owes a control flit, and no
+  // later one holds it, so that the flit leaves within ACK_INTERVAL of the first.
   assign ack_limit = config_ack_interval > 8'd8 ? config_ack_interval - 8'd8 : 8'd0;
 
   always_ff @(posedge clk) begin
@@ -452,7 +454,7 @@
       if (pack_take && pack_control && !pack_first || choose_ack_only) begin
         ack_due   <= 1'b0;
         ack_timer <= 8'd0;
-      end else if ((rx_ack_update || rx_replay_request) && link_up) begin
+      end else if ((rx_ack_update || rx_replay_request) && !ack_due && link_up) begin
         ack_due <= 1'b1;
       end else if (ack_due && ack_timer != 8'hFF) begin
         ack_timer <= ack_timer + 8'd1;
