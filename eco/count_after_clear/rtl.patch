--- a/rtl/top/cgt_config_parser.sv
+++ b/rtl/top/cgt_config_parser.sv
@@ -5,8 +5,8 @@
 // lanes copy the page in use into the spare page. Table writes are dropped from the commit
 // until that copy ends. A probe select reaches the lanes at the first clk_d4 edge of the
 // next frame, so every frame is probed on one subchannel. A clear beat sets
-// clear_counters for one clk_d4 cycle, and every status counter of the top is zero after
-// the next clk_d4 edge.
+// clear_counters for one clk_d4 cycle. At the next clk_d4 edge the parser's four counters
+// load that edge's own event, and every other status counter of the top is zero after it.
 module cgt_config_parser (
   input  logic        clk,
   input  logic        rst_n,
@@ -307,10 +307,12 @@
       rejected_commits <= 8'd0;
       dropped_writes <= 8'd0;
     end else if (clear_counters) begin
-      bad_beats <= 8'd0;
-      dropped_beats <= 8'd0;
-      rejected_commits <= 8'd0;
-      dropped_writes <= 8'd0;
+      // The clear edge is also the one that counts the next beat and the port beats beside the
+      // clear, so those events load in place of zero instead of being lost.
+      bad_beats <= {7'd0, bad_beat};
+      dropped_beats <= {6'd0, foreign_count};
+      rejected_commits <= {7'd0, commit_reject};
+      dropped_writes <= {7'd0, write_dropped};
     end else begin
       if (bad_beat & (bad_beats != 8'hFF)) begin
         bad_beats <= bad_beats + 8'd1;
