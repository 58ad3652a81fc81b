--- a/tb/cgt_model_pkg.sv
+++ b/tb/cgt_model_pkg.sv
@@ -189,6 +189,8 @@
     int clears[$];
     int unknown_from;
     int known_from;
+    // counts the event of its clear edge in the new count (the parser's counters)
+    bit keeps_clear_event;
 
     function new(string counter_name, int counter_limit);
       name = counter_name;
@@ -205,7 +207,7 @@
       known_from = -1;
     endfunction
 
-    // a clear beat: zero after the clear edge, and the events up to it are lost
+    // a clear beat: the count starts again at the clear edge, and the events before it are lost
     function void clear_at(int cycle);
       clears.push_back(cycle);
     endfunction
@@ -222,6 +224,14 @@
       return found;
     endfunction
 
+    // the edge after which the events in the count at an edge were taken
+    function int count_start(int cycle);
+      if (last_clear(cycle) < 0) begin
+        return base_edge;
+      end
+      return keeps_clear_event ? last_clear(cycle) - 1 : last_clear(cycle);
+    endfunction
+
     function bit cleared_in(int window_start, int window_end);
       foreach (clears[i]) begin
         if (clears[i] > window_start && clears[i] <= window_end) begin
@@ -258,12 +268,8 @@
       if (unknown_at(cycle)) begin
         return -1;
       end
-      count = base;
-      start = base_edge;
-      if (last_clear(cycle) >= 0) begin
-        count = 0;
-        start = last_clear(cycle);
-      end
+      count = last_clear(cycle) >= 0 ? 0 : base;
+      start = count_start(cycle);
       foreach (events[i]) begin
         if (events[i] > start && events[i] <= cycle) begin
           count++;
@@ -527,6 +533,10 @@
       dropped_ports = new("configuration beats dropped on ports 1 to 3", 255);
       rejected_commits = new("commits rejected", 255);
       dropped_writes = new("table writes dropped", 255);
+      bad_beats.keeps_clear_event = 1;
+      dropped_ports.keeps_clear_event = 1;
+      rejected_commits.keeps_clear_event = 1;
+      dropped_writes.keeps_clear_event = 1;
       tag_errors = new("tag errors", 255);
       collisions = new("collisions", 255);
       moves = new("timer moves", 255);
@@ -721,7 +731,8 @@
       end
     endfunction
 
-    // Every status counter is zero after the clear edge. The tag errors that a SYNC or a move
+    // Every status counter starts again at the clear edge. The parser's four hold the events of
+    // that edge, and the clk_smp counters hold zero after it. The tag errors that a SYNC or a move
     // left unknown are known again once the clear edge lies a frame past every skip window,
     // because every tag error counted after it then comes from a frame that the model computed.
     function void clear_counters(int cycle);
--- a/tb/altair_cgt_tb.sv
+++ b/tb/altair_cgt_tb.sv
@@ -1371,6 +1371,19 @@
         !counter.cleared_in(150, 250) || counter.cleared_in(208, 300)) begin
       fail("model counter clear is wrong");
     end
+    // a parser counter keeps the event at 208, and one at 255 reads 1 after it
+    counter.keeps_clear_event = 1;
+    if (counter.value_at(208) != 1 || counter.value_at(209) != 2) begin
+      fail("model counter that keeps the clear edge's event is wrong");
+    end
+    for (int index = 0; index < 300; index++) begin
+      counter.add(300 + index);
+    end
+    counter.add(700);
+    counter.clear_at(700);
+    if (counter.value_at(699) != 255 || counter.value_at(700) != 1) begin
+      fail("model counter saturated at a clear is wrong");
+    end
     // a status word with a wrong frame number is refused
     frame = new(0, 1000, 77);
     problems = model.check_status(frame, 24'h40_004D, select);
@@ -2396,19 +2409,45 @@
   // ---------------------------------------------------------------------------------------------
   // counter clear
 
-  localparam int CLEAR_CASE_COUNT = 20;
+  // sub-cases of a whole run
+  localparam int CLEAR_CASE_COUNT = 28;
   // lane 3 names port 2 in two slots, and its destination swaps leave two bins of port 3 unwritten
   localparam int CLEAR_COLLISION_SLOT = 2;
   localparam int CLEAR_GAP_BIN = 6;
   localparam int CLEAR_ROUTE_SLOT = 40;
-
+  // beat of the clear in the cases that read the word two frames on
+  localparam int CLEAR_BEAT = 5;
+  // Output frame 8 is the first valid one, and the first with known tags in every output buffer
+  // location comes some frames later, so a case that runs alone waits for this frame.
+  localparam int CLEAR_FIRST_FRAME = 12;
+
+  // +clear_case=NAME runs one case alone after the start-up; without it every case runs, in order
+  string clear_case = "";
+  string clear_cases[$] = {"first_accepted_beat", "every_counter", "bad_beat_after_clear",
+                           "rejected_commit_after_clear", "dropped_write_after_clear", "port_beats_beside_clear",
+                           "saturated_at_clear", "back_to_back_clears", "clk_smp_window"};
   int clear_case_runs[string];
+  int clear_cases_ended[string];
+  bit collision_map_in_use = 1'b0;
+
+  function automatic bit clear_case_on(string name);
+    return clear_case == "" || clear_case == name;
+  endfunction
 
   function automatic void clear_case_done(string name);
     clear_case_runs[name] = 1;
     note($sformatf("clear case ran: %s", name));
   endfunction
 
+  function automatic void clear_case_ended(string name);
+    clear_cases_ended[name] = 1;
+  endfunction
+
+  // every failure of a case names it, so that a run of one case shows what it caught
+  function automatic string case_label(string name, string text);
+    return $sformatf("clear case %s: %s", name, text);
+  endfunction
+
   function automatic logic [95:0] clear_beat();
     return config_beat(OPCODE_CLEAR, 0, 0, 0, 32'd0);
   endfunction
@@ -2505,6 +2544,7 @@
     logic [23:0] value;
     string names[3];
     if (!word_of(number, select, value)) begin
+      fail($sformatf("%s: no word of select %0d for frame %0d", label, select, number));
       return;
     end
     if (select == 2) begin
@@ -2521,6 +2561,7 @@
   function automatic void expect_timer_counts(string label, int number, int moves, int lanes);
     logic [23:0] value;
     if (!word_of(number, 4, value)) begin
+      fail($sformatf("%s: no word of select 4 for frame %0d", label, number));
       return;
     end
     expect_count($sformatf("%s: frame %0d timer moves", label, number), int'(value[23:16]), moves);
@@ -2532,12 +2573,7 @@
 
   // events that a counter took since its last clear, up to and including edge CYCLE
   function automatic int taken_since_clear(cgt_counter counter, int cycle);
-    int after;
-    after = counter.last_clear(cycle - 1);
-    if (after < counter.base_edge) begin
-      after = counter.base_edge;
-    end
-    return counter.taken(after, cycle);
+    return counter.taken(counter.count_start(cycle - 1), cycle);
   endfunction
 
   // The stimulus must leave every counter above zero, and one saturated, when the clear comes;
@@ -2570,63 +2606,98 @@
     note($sformatf("every counter took events before the clear at edge %0d, %0d saturated", clear_edge, saturated));
   endfunction
 
-  // Clears around every counter. Edges below count in the frame that holds the clear, and a clear
-  // in beat j empties the counters after edge 4j + 8.
-  task automatic test_clear();
+  // A case's clear goes in beat 5 of the frame this returns, far enough ahead for a status select
+  // three frames before it. Its clear edge 28 lies after the status load edge 16, so the word of
+  // output frame FRAME - 3 shows the counts before the clear and that of FRAME - 2 the new ones.
+  function automatic int next_clear_frame();
+    int frame_index;
+    frame_index = capture_frame(edge_count + 4) + 5;
+    return frame_index < CLEAR_FIRST_FRAME + 3 ? CLEAR_FIRST_FRAME + 3 : frame_index;
+  endfunction
+
+  // map with two collisions and two unwritten locations a frame
+  function automatic cgt_map collision_map();
     cgt_map map;
     int collisions;
     int unwritten;
     int unmuted;
     int overwritten;
-    int target;
-    int id;
-    int capture;
-    int accepted;
-    int full_frame;
-    int pending_frame;
-    int busy_frame;
-    int pair_frame;
-    int refused_frame;
+    map = bench_spare.copy();
+    for (int index = 0; index < 2; index++) begin
+      map.slot[3][CLEAR_COLLISION_SLOT + index][9:8] = 2'd2;
+      set_destination(map, 3, CLEAR_COLLISION_SLOT + index, CLEAR_GAP_BIN + index);
+      set_destination(map, 3, CLEAR_GAP_BIN + index, CLEAR_COLLISION_SLOT + index);
+    end
+    map_summary(map, collisions, unwritten, unmuted, overwritten);
+    if (collisions != 2 || unwritten != 2) begin
+      fail("test: the clear map does not hold two collisions and two unwritten locations");
+    end
+    return map;
+  endfunction
 
-    // clears offered from the first cycle after reset until SYNC, then before the first sof
-    offer_junk_after_reset = 1'b1;
-    junk_clears = 1'b1;
-    power_on(20);
-    wait_edge(edge_count + 2);
-    offer_junk_after_reset = 1'b0;
-    if (!chan_junk) begin
-      fail("no beats were offered after the reset");
+  // Frame 0. A clear in the first beat that the block accepts acts, and the rejected commit of the
+  // next beat is in the new count. Clears before the lock do nothing. Output frame 8 is the first
+  // valid one and shows select 2.
+  task automatic clear_first_accepted_beat(output bit planned);
+    planned = clear_case_on("first_accepted_beat");
+    if (!planned) begin
+      return;
     end
-    wait_edge(21 + SYNC_AFTER_RELEASE_CYCLES - 14);
-    request_sync(21 + SYNC_AFTER_RELEASE_CYCLES);
-    junk_clears = 1'b0;
     send_at(0, -1, 61, clear_beat() ^ 96'h1);
     send_at(1, -1, 62, clear_beat());
     send_at(0, -1, 63, clear_beat());
-
-    // first beat accepted: the commit right after the clear is lost, the next one counted
     send_at(0, 0, 1, clear_beat());
     send_at(0, 0, 2, commit_beat(0));
     send_at(0, 0, 3, commit_beat(0));
-
-    // counts for output frame 8, the first valid one
     send_at(0, 1, 5, bad_beat());
     send_at(0, 1, 6, bad_beat());
     send_at(0, 2, 5, commit_beat(1));
     for (int port = 1; port < 4; port++) begin
       send_at(port, 2, 10, foreign_beat());
       send_at(port, 3, 10, foreign_beat());
+    end
+    select_at(5, 2);
+  endtask
+
+  task automatic check_first_accepted_beat();
+    string name = "first_accepted_beat";
+    wait_output(8);
+    expect_bytes(case_label(name, "first valid word"), 8, 2, 2, 6, 3);
+    clear_case_done("clear before the lock");
+    clear_case_done("clear in the first accepted beat");
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // Clears around every counter. Edges below count in the frame that holds the clear, and a clear
+  // in beat j restarts the counters at edge 4j + 8: the parser's four count the events of that
+  // edge, and the clk_smp counters are zero after it.
+  task automatic plan_every_counter();
+    if (!clear_case_on("every_counter")) begin
+      return;
+    end
+    for (int port = 1; port < 4; port++) begin
       sof_at(port, 3, 20 + port);
     end
     sof_at(0, 3, 20);
-    select_at(5, 2);
     select_at(10, 4);
 
     // a move that counts, made before the select 4 clear
     move_timer(12, 32);
-    expect_bytes("before the lock and first accepted beat", 8, 2, 2, 6, 2);
-    clear_case_done("clear before the lock");
-    clear_case_done("clear in the first accepted beat");
+  endtask
+
+  task automatic clear_every_counter();
+    string name = "every_counter";
+    cgt_map map;
+    int target;
+    int id;
+    int capture;
+    int accepted;
+    int full_frame;
+    int pending_frame;
+    int busy_frame;
+    int pair_frame;
+    int refused_frame;
 
     // Select 4, clear in beat 3 of frame 18. The mismatches of beat 4 (edge 19) are lost and those
     // of beat 5 (edge 23) count; the word loaded at edge 16 of frame 19 shows only those.
@@ -2636,8 +2707,8 @@
     end
     send_at(0, 18, 3, clear_beat());
     wait_output(16);
-    expect_timer_counts("select 4 before the clear", 15, 1, -1);
-    expect_timer_counts("select 4 after the clear", 16, 0, 1);
+    expect_timer_counts(case_label(name, "select 4 before the clear"), 15, 1, -1);
+    expect_timer_counts(case_label(name, "select 4 after the clear"), 16, 0, 1);
     clear_case_done("select 4 all or none");
     clear_case_done("sof mismatches at the clear edge");
 
@@ -2645,30 +2716,20 @@
     send_at(0, 23, 10, clear_beat());
     move_timer(23, 11);
     wait_output(24);
-    expect_timer_counts("move taken before the clear edge", 24, 0, -2);
+    expect_timer_counts(case_label(name, "move taken before the clear edge"), 24, 0, -2);
     clear_case_done("move at the clear edge");
 
     // Clear in beat 10 of frame 29. The move at edge 48 is taken at edge 50 and counts.
     send_at(0, 29, 10, clear_beat());
     move_timer(29, 12);
     wait_output(30);
-    expect_timer_counts("move taken after the clear edge", 30, 1, -2);
+    expect_timer_counts(case_label(name, "move taken after the clear edge"), 30, 1, -2);
     clear_case_done("move after the clear edge");
 
-    // map with two collisions and two unwritten locations a frame
-    map = bench_spare.copy();
-    for (int index = 0; index < 2; index++) begin
-      map.slot[3][CLEAR_COLLISION_SLOT + index][9:8] = 2'd2;
-      set_destination(map, 3, CLEAR_COLLISION_SLOT + index, CLEAR_GAP_BIN + index);
-      set_destination(map, 3, CLEAR_GAP_BIN + index, CLEAR_COLLISION_SLOT + index);
-    end
-    map_summary(map, collisions, unwritten, unmuted, overwritten);
-    if (collisions != 2 || unwritten != 2) begin
-      fail("test: the clear map does not hold two collisions and two unwritten locations");
-    end
     wait_idle();
-    write_map(map);
+    write_map(collision_map());
     commit_map(-1, target);
+    collision_map_in_use = 1'b1;
 
     // while the commit is pending: dropped writes, a rejected commit, port beats, mismatches
     pending_frame = capture_frame(edge_count + 4) + 1;
@@ -2689,8 +2750,9 @@
     wait_sent(id, capture);
 
     // Select 2, clear in beat 2 with every counter counting. The bad beat of beat 3 and the port 1
-    // beat of beat 2 are taken at the clear edge 16 and lost; the bad beat of beat 4 and the port 2
-    // beat of beat 3 are taken at edge 20. The word loaded at edge 16 of the same frame is cleared.
+    // beat of beat 2 are taken at the clear edge 16 and are the new count; the bad beat of beat 4
+    // and the port 2 beat of beat 3 are taken at edge 20. The word loaded at edge 16 of the same
+    // frame shows the new count.
     full_frame = capture_frame(edge_count + 4) + 4;
     if (full_frame < target + 3) begin
       full_frame = target + 3;
@@ -2705,9 +2767,9 @@
     expect_all_counting(frame_edge(full_frame, 2) + CLEAR_EDGE);
     clear_case_done("every counter counting, one saturated");
     wait_output(full_frame - 2);
-    expect_bytes("select 2 before the clear in beat 2", full_frame - 4, 2, 255, -1, -1);
-    expect_bytes("select 2 after the clear in beat 2", full_frame - 3, 2, 0, 0, 0);
-    expect_bytes("select 2 counting from zero", full_frame - 2, 2, 1, 1, 0);
+    expect_bytes(case_label(name, "select 2 before the clear in beat 2"), full_frame - 4, 2, 255, -1, -1);
+    expect_bytes(case_label(name, "select 2 after the clear in beat 2"), full_frame - 3, 2, 1, 1, 0);
+    expect_bytes(case_label(name, "select 2 counting on"), full_frame - 2, 2, 2, 2, 0);
     clear_case_done("select 2 all or none, clear in beat 2");
     clear_case_done("bad beats and port beats at the clear edge");
 
@@ -2718,9 +2780,10 @@
     write_map(map);
 
     // Select 3, clear in beat 3 while the commit for the frame after it is pending. Writes of
-    // beats 1 and 2 are dropped before the clear, beat 4's is taken at the clear edge 20 and lost,
-    // beat 5's counts. Collision slot 2 of the frame before is taken at edge 20 and lost, slot 3 at
-    // edge 21 counts; both tag errors of the frame two before count at edges 28 and 29.
+    // beats 1 and 2 are dropped before the clear, beat 4's is taken at the clear edge 20 and
+    // beat 5's after it, and both are in the new count. Collision slot 2 of the frame before is
+    // taken at edge 20 and lost, slot 3 at edge 21 counts; both tag errors of the frame two before
+    // count at edges 28 and 29.
     pending_frame = capture_frame(edge_count + 4) + 5;
     select_at(pending_frame - 3, 3);
     accepted = model.accepted_commits;
@@ -2731,9 +2794,9 @@
     send_at(0, pending_frame, 4, idle_write());
     send_at(0, pending_frame, 5, idle_write());
 
-    // Clear in beat 5 during the copy. Rejected commits of beats 6 (edge 28) and 7 (edge 32)
-    // straddle the clear edge 28; so do the tag errors at edges 28 and 29, and both collisions
-    // (edges 20 and 21) are lost. A write in beat 20 is still dropped.
+    // Clear in beat 5 during the copy. The rejected commit of beat 6 is taken at the clear edge 28
+    // and that of beat 7 at edge 32, and both count. Of the tag errors at edges 28 and 29 the first
+    // is lost, and both collisions (edges 20 and 21) are lost. A write in beat 20 is still dropped.
     busy_frame = pending_frame + 4;
     send_at(0, busy_frame, 5, clear_beat());
     send_at(0, busy_frame, 6, commit_beat(busy_frame + 3));
@@ -2749,25 +2812,26 @@
       fail("test: the model did not accept the commit before the pending clear");
     end
     wait_output(pending_frame + 1);
-    expect_bytes("select 3 before the clear in beat 3", pending_frame - 3, 3, 2, -1, -1);
-    expect_bytes("select 3 after the clear in beat 3", pending_frame - 2, 3, 1, 2, 1);
+    expect_bytes(case_label(name, "select 3 before the clear in beat 3"), pending_frame - 3, 3, 2, -1, -1);
+    expect_bytes(case_label(name, "select 3 after the clear in beat 3"), pending_frame - 2, 3, 2, 2, 1);
     clear_case_done("select 3 all or none, clear in beat 3");
     clear_case_done("dropped writes at the clear edge");
     if (!carries(pending_frame + 1, 0, CLEAR_ROUTE_SLOT, 0, CLEAR_ROUTE_SLOT) ||
         !silent(pending_frame, 0, CLEAR_ROUTE_SLOT)) begin
-      fail("the commit pending across the clear did not flip at its frame");
+      fail(case_label(name, "the commit pending across the clear did not flip at its frame"));
     end
     clear_case_done("clear while a commit is pending");
 
     wait_output(busy_frame - 2);
-    expect_bytes("select 3 before the clear during the copy", busy_frame - 3, 3, 1, -1, -1);
-    expect_bytes("select 3 after the clear during the copy", busy_frame - 2, 3, 1, 1, 0);
+    expect_bytes(case_label(name, "select 3 before the clear during the copy"), busy_frame - 3, 3, 2, -1, -1);
+    expect_bytes(case_label(name, "select 3 after the clear during the copy"), busy_frame - 2, 3, 1, 1, 0);
     clear_case_done("collisions and tag errors at the clear edge");
     clear_case_done("clear while the tables are busy");
     clear_case_done("status select kept across clears");
 
-    // Select 2, clears in beats 2 and 3: zero after edge 20. The bad beat of beat 4 and the port 1
-    // beat of beat 3 are taken at edge 20 and lost; beat 5 and the port 2 beat of beat 4 count.
+    // Select 2, clears in beats 2 and 3 (clear edges 16 and 20). The bad beat of beat 4 and the
+    // port 1 beat of beat 3 are taken at edge 20 and are the second clear's new count; beat 5 and
+    // the port 2 beat of beat 4 count after it.
     pair_frame = busy_frame + 5;
     select_at(pair_frame - 3, 2);
     send_at(0, pair_frame, 2, clear_beat());
@@ -2790,21 +2854,260 @@
     send_at(0, refused_frame + 1, 3, clear_beat());
 
     wait_output(pair_frame - 2);
-    expect_bytes("select 2 before the clears in beats 2 and 3", pair_frame - 4, 2, 1, 1, 1);
+    expect_bytes(case_label(name, "select 2 before the clears in beats 2 and 3"), pair_frame - 4, 2, 1, 1, 2);
     clear_case_done("rejected commits at the clear edge");
-    expect_bytes("select 2 after the clears in beats 2 and 3", pair_frame - 3, 2, 0, 0, 0);
-    expect_bytes("select 2 counting after the second clear", pair_frame - 2, 2, 1, 1, 0);
+    expect_bytes(case_label(name, "select 2 after the clears in beats 2 and 3"), pair_frame - 3, 2, 0, 0, 0);
+    expect_bytes(case_label(name, "select 2 counting after the second clear"), pair_frame - 2, 2, 2, 2, 0);
     clear_case_done("clears in two beats in a row");
 
     wait_output(refused_frame - 2);
-    expect_bytes("select 2 before the refused clears", refused_frame - 3, 2, 1, 1, 1);
-    expect_bytes("select 2 after the refused clears", refused_frame - 2, 2, 2, 4, 1);
+    expect_bytes(case_label(name, "select 2 before the refused clears"), refused_frame - 3, 2, 2, 2, 1);
+    expect_bytes(case_label(name, "select 2 after the refused clears"), refused_frame - 2, 2, 3, 5, 1);
     clear_case_done("clear with a bad CRC");
     clear_case_done("clear on ports 1 to 3");
 
     wait_output(refused_frame - 1);
-    expect_bytes("select 2 after the clear in beat 3", refused_frame - 1, 2, 0, 0, 0);
+    expect_bytes(case_label(name, "select 2 after the clear in beat 3"), refused_frame - 1, 2, 0, 0, 0);
     clear_case_done("select 2, clear in beat 3 not counted");
+    clear_case_ended(name);
+  endtask
+
+  // How software tells the revisions apart: a bad beat in the beat right after a clear reads 1 on
+  // A1, where A0 loses it. The bad beat of beat 2 makes the count before the clear above zero.
+  task automatic clear_bad_beat_after_clear();
+    string name = "bad_beat_after_clear";
+    int frame_index;
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 2);
+    send_at(0, frame_index, 2, bad_beat());
+    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
+    send_at(0, frame_index, CLEAR_BEAT + 1, bad_beat());
+    wait_output(frame_index - 2);
+    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 2, -1, -2, -2);
+    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 2, 1, 0, 0);
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // A commit for a frame long past is rejected whatever the tables do
+  task automatic clear_rejected_commit_after_clear();
+    string name = "rejected_commit_after_clear";
+    int frame_index;
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 2);
+    send_at(0, frame_index, 2, commit_beat(frame_index - 100));
+    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
+    send_at(0, frame_index, CLEAR_BEAT + 1, commit_beat(frame_index - 100));
+    wait_output(frame_index - 2);
+    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 2, -2, -2, -1);
+    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 2, 0, 0, 1);
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // A commit accepted in the frame before keeps the tables busy through the clear, so both writes
+  // are dropped; the second is taken at the clear edge.
+  task automatic clear_dropped_write_after_clear();
+    string name = "dropped_write_after_clear";
+    int frame_index;
+    int accepted;
+    wait_idle();
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 3);
+    accepted = model.accepted_commits;
+    send_at(0, frame_index - 1, 20, commit_beat(frame_index + 2));
+    send_at(0, frame_index, 2, idle_write());
+    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
+    send_at(0, frame_index, CLEAR_BEAT + 1, idle_write());
+    wait_output(frame_index - 2);
+    if (model.accepted_commits != accepted + 1) begin
+      fail(case_label(name, "test: the model did not accept the commit that keeps the tables busy"));
+    end
+    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 3, -1, -2, -2);
+    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 3, 1, -2, -2);
+    wait_idle();
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // Port beats in the slot of the clear, on one, two and three ports in three frames in a row.
+  // Each clear's word is the one after the word of the clear before.
+  task automatic clear_port_beats_beside_clear();
+    string name = "port_beats_beside_clear";
+    int frame_index;
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 2);
+    send_at(3, frame_index, 2, foreign_beat());
+    for (int count = 1; count <= 3; count++) begin
+      send_at(0, frame_index + count - 1, CLEAR_BEAT, clear_beat());
+      for (int port = 1; port < 4; port++) begin
+        if (count == 3 || (count == 2 && port < 3) || (count == 1 && port == 3)) begin
+          send_at(port, frame_index + count - 1, CLEAR_BEAT, foreign_beat());
+        end
+      end
+    end
+    wait_output(frame_index);
+    expect_bytes(case_label(name, "before the clears"), frame_index - 3, 2, -2, -1, -2);
+    for (int count = 1; count <= 3; count++) begin
+      expect_bytes(case_label(name, $sformatf("after the clear with %0d port beats", count)),
+                   frame_index + count - 3, 2, 0, count, 0);
+    end
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // Bad beats and port beats past saturation, then a clear with one bad beat after it and port
+  // beats on two ports beside it: 255 before the clear, 1 and 2 after it
+  task automatic clear_saturated_at_clear();
+    string name = "saturated_at_clear";
+    int frame_index;
+    int id;
+    int capture;
+    int port_ids[4];
+    for (int index = 0; index < SATURATION_EVENTS; index++) begin
+      id = send_bulk(0, bad_beat());
+      for (int port = 1; port < 4; port++) begin
+        if (3 * index < SATURATION_EVENTS) begin
+          port_ids[port] = send_bulk(port, foreign_beat());
+        end
+      end
+    end
+    wait_sent(id, capture);
+    for (int port = 1; port < 4; port++) begin
+      wait_sent(port_ids[port], capture);
+    end
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 2);
+    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
+    send_at(0, frame_index, CLEAR_BEAT + 1, bad_beat());
+    send_at(1, frame_index, CLEAR_BEAT, foreign_beat());
+    send_at(2, frame_index, CLEAR_BEAT, foreign_beat());
+    wait_output(frame_index - 2);
+    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 2, 255, 255, -2);
+    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 2, 1, 2, 0);
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // Clears in beats 5 and 6, with clear edges 28 and 32. The port 1 beat of slot 5 is the first
+  // clear's count and is lost at the second; the bad beat of beat 7 and the port 2 beat of slot 6
+  // are the second clear's count.
+  task automatic clear_back_to_back_clears();
+    string name = "back_to_back_clears";
+    int frame_index;
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 2);
+    send_at(0, frame_index, 2, bad_beat());
+    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
+    send_at(0, frame_index, CLEAR_BEAT + 1, clear_beat());
+    send_at(0, frame_index, CLEAR_BEAT + 2, bad_beat());
+    send_at(1, frame_index, CLEAR_BEAT, foreign_beat());
+    send_at(2, frame_index, CLEAR_BEAT + 1, foreign_beat());
+    wait_output(frame_index - 2);
+    expect_bytes(case_label(name, "before the clears"), frame_index - 3, 2, -1, -2, -2);
+    expect_bytes(case_label(name, "after the clears"), frame_index - 2, 2, 1, 1, 0);
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  // The clk_smp counters still lose the events of edges 4j + 5 to 4j + 8. With the collision map in
+  // use, every frame has collisions at edges 20 and 21 and tag errors at edges 28 and 29.
+  // A clear in beat 3 (clear edge 20) loses the collision at 20 and keeps the one at 21; a clear
+  // in beat 5 (clear edge 28) loses the tag error at 28 and keeps the one at 29, and the sof
+  // mismatches of beat 6 (edge 27) but not those of beat 7 (edge 31).
+  task automatic clear_clk_smp_window();
+    string name = "clk_smp_window";
+    int frame_index;
+    int target;
+    if (!collision_map_in_use) begin
+      if (capture_frame(edge_count + 4) < CLEAR_FIRST_FRAME) begin
+        wait_beat(CLEAR_FIRST_FRAME, 1);
+      end
+      wait_idle();
+      write_map(collision_map());
+      commit_map(-1, target);
+      collision_map_in_use = 1'b1;
+      wait_idle();
+    end
+    frame_index = next_clear_frame();
+    select_at(frame_index - 3, 3);
+    send_at(0, frame_index, 3, clear_beat());
+    send_at(0, frame_index + 1, CLEAR_BEAT, clear_beat());
+    select_at(frame_index + 2, 4);
+    for (int lane = 0; lane < 4; lane++) begin
+      sof_at(lane, frame_index + 5, CLEAR_BEAT + 1);
+      sof_at(lane, frame_index + 5, CLEAR_BEAT + 2);
+    end
+    send_at(0, frame_index + 5, CLEAR_BEAT, clear_beat());
+    wait_output(frame_index + 3);
+    expect_bytes(case_label(name, "collision at the clear edge"), frame_index - 2, 3, 0, 2, 1);
+    expect_bytes(case_label(name, "tag error at the clear edge"), frame_index - 1, 3, 0, 1, 0);
+    expect_timer_counts(case_label(name, "sof mismatches before the clear edge"), frame_index + 3, 0, 1);
+    clear_case_done(name);
+    clear_case_ended(name);
+  endtask
+
+  task automatic test_clear();
+    bit first_planned;
+    bit known;
+
+    void'($value$plusargs("clear_case=%s", clear_case));
+    known = clear_case == "";
+    foreach (clear_cases[i]) begin
+      known |= clear_case == clear_cases[i];
+    end
+    if (!known) begin
+      fail($sformatf("unknown clear case %s", clear_case));
+      return;
+    end
+
+    // clears offered from the first cycle after reset until SYNC, then before the first sof
+    offer_junk_after_reset = 1'b1;
+    junk_clears = 1'b1;
+    power_on(20);
+    wait_edge(edge_count + 2);
+    offer_junk_after_reset = 1'b0;
+    if (!chan_junk) begin
+      fail("no beats were offered after the reset");
+    end
+    wait_edge(21 + SYNC_AFTER_RELEASE_CYCLES - 14);
+    request_sync(21 + SYNC_AFTER_RELEASE_CYCLES);
+    junk_clears = 1'b0;
+
+    clear_first_accepted_beat(first_planned);
+    plan_every_counter();
+    if (first_planned) begin
+      check_first_accepted_beat();
+    end
+    if (clear_case_on("every_counter")) begin
+      clear_every_counter();
+    end
+    if (clear_case_on("bad_beat_after_clear")) begin
+      clear_bad_beat_after_clear();
+    end
+    if (clear_case_on("rejected_commit_after_clear")) begin
+      clear_rejected_commit_after_clear();
+    end
+    if (clear_case_on("dropped_write_after_clear")) begin
+      clear_dropped_write_after_clear();
+    end
+    if (clear_case_on("port_beats_beside_clear")) begin
+      clear_port_beats_beside_clear();
+    end
+    if (clear_case_on("saturated_at_clear")) begin
+      clear_saturated_at_clear();
+    end
+    if (clear_case_on("back_to_back_clears")) begin
+      clear_back_to_back_clears();
+    end
+    if (clear_case_on("clk_smp_window")) begin
+      clear_clk_smp_window();
+    end
+
+    // a case alone may end before the run has checked three output frames
+    while (checked_frames < 3 || checked_status < 3) begin
+      @(posedge clk_smp);
+    end
   endtask
 
 
@@ -2864,10 +3167,14 @@
       $display("FIGURE latency_cycles %0d", latency_value);
     end
     if (test_name == "clear") begin
-      if (clear_case_runs.num() != CLEAR_CASE_COUNT) begin
+      if (clear_case == "" && clear_case_runs.num() != CLEAR_CASE_COUNT) begin
         fail($sformatf("only %0d of the %0d counter clear cases ran", clear_case_runs.num(), CLEAR_CASE_COUNT));
       end
-      $display("SUMMARY %0d of %0d counter clear cases ran", clear_case_runs.num(), CLEAR_CASE_COUNT);
+      if (clear_case != "" && !clear_cases_ended.exists(clear_case)) begin
+        fail($sformatf("clear case %s did not run to its end", clear_case));
+      end
+      $display("SUMMARY %0d of %0d counter clear cases ran%s", clear_case_runs.num(), CLEAR_CASE_COUNT,
+               clear_case == "" ? "" : $sformatf(", case %s alone", clear_case));
     end
     if (error_count == 0) begin
       $display("BENCH PASS");
@@ -2910,7 +3217,7 @@
       watchdog_frames = 200;
     end
     if (test_name == "clear") begin
-      watchdog_frames = 120;
+      watchdog_frames = 240;
     end
     seed = BENCH_SEED;
     void'($value$plusargs("seed=%d", seed));
