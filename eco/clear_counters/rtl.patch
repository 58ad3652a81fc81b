--- a/rtl/top/altair_cgt.sv
+++ b/rtl/top/altair_cgt.sv
@@ -94,6 +94,7 @@
   logic             select_strobe;
   logic             probe_strobe;
   logic [7:0]       moves;
+  logic             clear_counters;
   logic [15:0]      mismatches;
 
   logic [3:0]       table_write;
@@ -318,6 +319,7 @@
     .aligned        (aligned),
     .beat_sof       (beat_sof[0]),
     .frame_mismatch (frame_mismatch),
+    .clear_counters (clear_counters),
     .commit_pending (commit_pending),
     .commit_frame   (commit_frame),
     .stream_valid   (stream_valid),
@@ -373,7 +375,8 @@
     .bad_beats        (bad_beats),
     .dropped_beats    (dropped_beats),
     .rejected_commits (rejected_commits),
-    .dropped_writes   (dropped_writes)
+    .dropped_writes   (dropped_writes),
+    .clear_counters   (clear_counters)
   );
 
   // Space stage
@@ -386,6 +389,7 @@
     .slot_mute     (slot_mute),
     .slot_tag      (slot_tag),
     .slot_valid    (slot_valid),
+    .clear_counters (clear_counters),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data),
@@ -542,6 +546,7 @@
     .moves            (moves),
     .mismatches       (mismatches),
     .tag_error        (tag_error),
+    .clear_counters   (clear_counters),
     .status_word      (status_word)
   );
 
--- a/rtl/top/cgt_config_parser.sv
+++ b/rtl/top/cgt_config_parser.sv
@@ -4,7 +4,9 @@
 // pending until the timer flips the frequency page, and from the first beat of frame F+2 the
 // lanes copy the page in use into the spare page. Table writes are dropped from the commit
 // until that copy ends. A probe select reaches the lanes at the first clk_d4 edge of the
-// next frame, so every frame is probed on one subchannel.
+// next frame, so every frame is probed on one subchannel. A clear beat sets
+// clear_counters for one clk_d4 cycle, and every status counter of the top is zero after
+// the next clk_d4 edge.
 module cgt_config_parser (
   input  logic        clk,
   input  logic        rst_n,
@@ -33,13 +35,15 @@
   output logic [7:0]  bad_beats,
   output logic [7:0]  dropped_beats,
   output logic [7:0]  rejected_commits,
-  output logic [7:0]  dropped_writes
+  output logic [7:0]  dropped_writes,
+  output logic        clear_counters
 );
 
   localparam logic [3:0] OPCODE_WRITE = 4'd1;
   localparam logic [3:0] OPCODE_COMMIT = 4'd2;
   localparam logic [3:0] OPCODE_PROBE = 4'd3;
   localparam logic [3:0] OPCODE_STATUS = 4'd4;
+  localparam logic [3:0] OPCODE_CLEAR = 4'd5;
 
   typedef enum logic [2:0] {
     COMMIT_IDLE,
@@ -62,6 +66,7 @@
   logic        is_commit;
   logic        is_probe;
   logic        is_status;
+  logic        is_clear;
   logic        bad_beat;
   logic        write_dropped;
   logic [15:0] commit_distance;
@@ -147,7 +152,8 @@
   assign is_commit = beat_good & (opcode == OPCODE_COMMIT);
   assign is_probe = beat_good & (opcode == OPCODE_PROBE);
   assign is_status = beat_good & (opcode == OPCODE_STATUS);
-  assign bad_beat = config_beat & ~(is_write | is_commit | is_probe | is_status);
+  assign is_clear = beat_good & (opcode == OPCODE_CLEAR);
+  assign bad_beat = config_beat & ~(is_write | is_commit | is_probe | is_status | is_clear);
 
   assign busy = (|busy_lanes) | (commit_state != COMMIT_IDLE);
 
@@ -281,6 +287,16 @@
 
   assign commit_pending = commit_state == COMMIT_PENDING;
 
+  // Counter clear. The clk_smp counters see it on the four clk_smp edges up to the clk_d4
+  // edge where these counters clear, so a status word never shows half of them cleared.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_counters <= 1'b0;
+    end else begin
+      clear_counters <= config_beat & is_clear;
+    end
+  end
+
   // Saturating event counters
   assign foreign_count = {1'b0, foreign_config[0]} + {1'b0, foreign_config[1]} + {1'b0, foreign_config[2]};
 
@@ -289,6 +305,11 @@
       bad_beats <= 8'd0;
       dropped_beats <= 8'd0;
       rejected_commits <= 8'd0;
+      dropped_writes <= 8'd0;
+    end else if (clear_counters) begin
+      bad_beats <= 8'd0;
+      dropped_beats <= 8'd0;
+      rejected_commits <= 8'd0;
       dropped_writes <= 8'd0;
     end else begin
       if (bad_beat & (bad_beats != 8'hFF)) begin
--- a/rtl/top/cgt_frame_timer.sv
+++ b/rtl/top/cgt_frame_timer.sv
@@ -10,6 +10,7 @@
   input  logic        aligned,
   input  logic        beat_sof,
   input  logic [3:0]  frame_mismatch,
+  input  logic        clear_counters,
   input  logic        commit_pending,
   input  logic [15:0] commit_frame,
   input  logic        stream_valid,
@@ -233,6 +234,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       moves <= 8'd0;
+    end else if (clear_counters) begin
+      moves <= 8'd0;
     end else if (move & (moves != 8'hFF)) begin
       moves <= moves + 8'd1;
     end
@@ -251,6 +254,8 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         mismatches[4*lane+3:4*lane] <= 4'd0;
+      end else if (clear_counters) begin
+        mismatches[4*lane+3:4*lane] <= 4'd0;
       end else if (mismatch_captured[lane] & (mismatches[4*lane+3:4*lane] != 4'hF)) begin
         mismatches[4*lane+3:4*lane] <= mismatches[4*lane+3:4*lane] + 4'd1;
       end
--- a/rtl/top/cgt_space_stage.sv
+++ b/rtl/top/cgt_space_stage.sv
@@ -14,6 +14,7 @@
   output logic [3:0]       write_enable,
   output logic [3:0][8:0]  write_address,
   output logic [3:0][31:0] write_data,
+  input  logic             clear_counters,
   output logic [7:0]       collisions,
   output logic             stream_valid
 );
@@ -83,6 +84,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       collisions <= 8'd0;
+    end else if (clear_counters) begin
+      collisions <= 8'd0;
     end else if (collision_sum[8]) begin
       collisions <= 8'hFF;
     end else begin
--- a/rtl/top/cgt_status.sv
+++ b/rtl/top/cgt_status.sv
@@ -25,6 +25,7 @@
   input  logic [7:0]       moves,
   input  logic [15:0]      mismatches,
   input  logic [3:0]       tag_error,
+  input  logic             clear_counters,
   output logic [23:0]      status_word
 );
 
@@ -69,6 +70,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tag_errors <= 8'd0;
+    end else if (clear_counters) begin
+      tag_errors <= 8'd0;
     end else if (tag_error_sum[8]) begin
       tag_errors <= 8'hFF;
     end else begin
