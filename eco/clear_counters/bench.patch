--- a/tb/altair_cgt_tb.sv
+++ b/tb/altair_cgt_tb.sv
@@ -133,6 +133,18 @@
     int id;
   } config_item_t;
 
+  typedef struct {
+    int port;
+    int capture;
+    logic [95:0] data;
+  } timed_item_t;
+
+  // beats at a fixed capture edge, ahead of every queue, and sof added to data beats
+  timed_item_t timed_items[$];
+  int extra_sof_ports[$];
+  int extra_sof_captures[$];
+  bit junk_clears = 1'b0;
+
   config_item_t urgent_items[$];
   config_item_t bulk_items[$];
   config_item_t last_items[$];
@@ -163,6 +175,8 @@
   int last_status_number[8];
   int status_count[8];
   int status_numbers[int];
+  logic [23:0] status_by_number[int];
+  int select_by_number[int];
 
   // probed phases: bank frame, lane, subchannel, phase, SYNC epoch
   int phase_frames[$];
@@ -288,9 +302,16 @@
   endfunction
 
   function automatic void junk_beats(output beat_t beats[4]);
+    logic [95:0] clear;
     for (int port = 0; port < 4; port++) begin
       beats[port] = junk_beat(port);
     end
+    // clears on ports 0 and 1, every other one on port 0 with a bad CRC
+    if (junk_clears) begin
+      clear = config_beat(OPCODE_CLEAR, 0, 0, 0, 32'd0);
+      beats[0] = config_input(junk_count % 2 == 0 ? clear : clear ^ 96'h1);
+      beats[1] = config_input(clear);
+    end
     junk_count++;
   endfunction
 
@@ -306,6 +327,17 @@
     end
   endfunction
 
+  function automatic bit take_timed(int port, int capture, output logic [95:0] data);
+    foreach (timed_items[i]) begin
+      if (timed_items[i].port == port && timed_items[i].capture == capture) begin
+        data = timed_items[i].data;
+        timed_items.delete(i);
+        return 1;
+      end
+    end
+    return 0;
+  endfunction
+
   // Selects and commits go in beats 10 to 59, away from frame edges; table writes in any beat but 0;
   // items meant for a frame's end in its last beat
   function automatic bit take_config(int port, int beat_index, int capture, output logic [95:0] data);
@@ -373,13 +405,26 @@
               beats[port].sof = beat_index == corruptions[i].beat;
             end
           end
-          if (take_config(port, beat_index, capture, data)) begin
+          if (take_timed(port, capture, data) || take_config(port, beat_index, capture, data)) begin
             beats[port] = config_input(data);
             last_config_capture = capture;
           end
         end
       end
     end
+
+    // timed beats outside a frame, and sof on chosen data beats
+    for (int port = 0; port < 4; port++) begin
+      if (take_timed(port, capture, data)) begin
+        beats[port] = config_input(data);
+      end
+      foreach (extra_sof_captures[i]) begin
+        if (extra_sof_ports[i] == port && extra_sof_captures[i] == capture && beats[port].valid &&
+            !beats[port].configuration) begin
+          beats[port].sof = 1'b1;
+        end
+      end
+    end
     drive_pins(beats);
     for (int port = 0; port < 4; port++) begin
       if (beats[port].valid && beats[port].sof) begin
@@ -679,6 +724,8 @@
     if (select == 1) begin
       record_phase(frame.start, value);
     end
+    status_by_number[frame.number] = value;
+    select_by_number[frame.number] = select;
   endfunction
 
   function automatic void measure_latency(int port, int launch);
@@ -1316,6 +1363,14 @@
     if (!counter.allows(1, 50, 150) || counter.allows(2, 50, 150) || counter.allows(0, 120, 300)) begin
       fail("model counter window is wrong");
     end
+    // a clear at edge 208 loses the event at 208 and keeps the one after it
+    counter.add(208);
+    counter.add(209);
+    counter.clear_at(208);
+    if (counter.value_at(207) != 2 || counter.value_at(208) != 0 || counter.value_at(209) != 1 ||
+        !counter.cleared_in(150, 250) || counter.cleared_in(208, 300)) begin
+      fail("model counter clear is wrong");
+    end
     // a status word with a wrong frame number is refused
     frame = new(0, 1000, 77);
     problems = model.check_status(frame, 24'h40_004D, select);
@@ -2339,6 +2394,421 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // counter clear
+
+  localparam int CLEAR_CASE_COUNT = 20;
+  // lane 3 names port 2 in two slots, and its destination swaps leave two bins of port 3 unwritten
+  localparam int CLEAR_COLLISION_SLOT = 2;
+  localparam int CLEAR_GAP_BIN = 6;
+  localparam int CLEAR_ROUTE_SLOT = 40;
+
+  int clear_case_runs[string];
+
+  function automatic void clear_case_done(string name);
+    clear_case_runs[name] = 1;
+    note($sformatf("clear case ran: %s", name));
+  endfunction
+
+  function automatic logic [95:0] clear_beat();
+    return config_beat(OPCODE_CLEAR, 0, 0, 0, 32'd0);
+  endfunction
+
+  function automatic logic [95:0] bad_beat();
+    return config_beat(OPCODE_WRITE, 0, TABLE_SLOT, 1, 32'd0) ^ 96'h1;
+  endfunction
+
+  // a status select on ports 1 to 3, which is dropped and counted
+  function automatic logic [95:0] foreign_beat();
+    return config_beat(OPCODE_STATUS, 0, 0, 2, 32'd0);
+  endfunction
+
+  // a table write that leaves the default entry as it is
+  function automatic logic [95:0] idle_write();
+    return config_beat(OPCODE_WRITE, 1, TABLE_SLOT, 100, slot_word(1, 1, 100));
+  endfunction
+
+  function automatic logic [95:0] commit_beat(int target);
+    return config_beat(OPCODE_COMMIT, 0, 0, 0, target & 16'hFFFF);
+  endfunction
+
+  // a beat captured at beat BEAT of frame FRAME on PORT
+  function automatic void send_at(int port, int frame_index, int beat_index, logic [95:0] data);
+    timed_item_t item;
+    item.port = port;
+    item.capture = frame_edge(frame_index, beat_index);
+    item.data = data;
+    if (item.capture <= edge_count + 4) begin
+      fail($sformatf("test: the beat for frame %0d beat %0d was planned too late", frame_index, beat_index));
+    end
+    timed_items.push_back(item);
+  endfunction
+
+  function automatic void sof_at(int port, int frame_index, int beat_index);
+    extra_sof_ports.push_back(port);
+    extra_sof_captures.push_back(frame_edge(frame_index, beat_index));
+  endfunction
+
+  // a status select in beat 12 shows from the output frame that carries input frame FRAME - 1
+  function automatic void select_at(int frame_index, int value);
+    send_at(0, frame_index, 12, config_beat(OPCODE_STATUS, 0, 0, value, 32'd0));
+    select_edges.push_back(frame_edge(frame_index, 12));
+    select_values.push_back(value);
+  endfunction
+
+  // The channelizer moves its frames so that the timer moves at beat BEAT of frame FRAME: the new
+  // sof comes at that beat of the frame before and again a frame later, where frame FRAME + 1 begins
+  task automatic move_timer(int frame_index, int beat_index);
+    int moved_start;
+    if (edge_count + 4 >= frame_edge(frame_index - 1, 1)) begin
+      fail($sformatf("test: the move in frame %0d was planned too late", frame_index));
+    end
+    wait_beat(frame_index - 1, 1);
+    moved_start = frame_edge(frame_index, beat_index);
+    chan_next_start = frame_edge(frame_index - 1, beat_index);
+    wait_edge(moved_start + 1);
+    chan_origin = moved_start - (frame_index + 1) * FRAME_CYCLES;
+    note($sformatf("timer moved at beat %0d of frame %0d; frame %0d starts at edge %0d", beat_index, frame_index,
+                   frame_index + 1, moved_start));
+  endtask
+
+  // the status word of the output frame that carries input frame NUMBER
+  function automatic bit word_of(int number, int select, output logic [23:0] value);
+    value = '0;
+    if (!status_by_number.exists(number)) begin
+      fail($sformatf("the status word of output frame %0d was not checked", number));
+      return 0;
+    end
+    if (select_by_number[number] != select) begin
+      fail($sformatf("output frame %0d shows status select %0d, the test set %0d", number,
+                     select_by_number[number], select));
+      return 0;
+    end
+    value = status_by_number[number];
+    return 1;
+  endfunction
+
+  // WANTED is a count, -1 for any count above zero, or -2 where the test does not look
+  function automatic void expect_count(string label, int seen, int wanted);
+    if (wanted == -2) begin
+      return;
+    end
+    if ((wanted == -1 && seen == 0) || (wanted >= 0 && seen != wanted)) begin
+      fail($sformatf("%s reads %0d, the test expects %s", label, seen,
+                     wanted == -1 ? "a count above zero" : $sformatf("%0d", wanted)));
+    end else begin
+      note($sformatf("%s reads %0d as expected", label, seen));
+    end
+  endfunction
+
+  // the three byte counters of status select 2 or 3
+  function automatic void expect_bytes(string label, int number, int select, int high, int middle, int low);
+    logic [23:0] value;
+    string names[3];
+    if (!word_of(number, select, value)) begin
+      return;
+    end
+    if (select == 2) begin
+      names = '{"bad beats", "beats dropped on ports 1 to 3", "commits rejected"};
+    end else begin
+      names = '{"table writes dropped", "tag errors", "collisions"};
+    end
+    expect_count($sformatf("%s: frame %0d %s", label, number, names[0]), int'(value[23:16]), high);
+    expect_count($sformatf("%s: frame %0d %s", label, number, names[1]), int'(value[15:8]), middle);
+    expect_count($sformatf("%s: frame %0d %s", label, number, names[2]), int'(value[7:0]), low);
+  endfunction
+
+  // timer moves and the sof mismatches of every lane, status select 4
+  function automatic void expect_timer_counts(string label, int number, int moves, int lanes);
+    logic [23:0] value;
+    if (!word_of(number, 4, value)) begin
+      return;
+    end
+    expect_count($sformatf("%s: frame %0d timer moves", label, number), int'(value[23:16]), moves);
+    for (int lane = 0; lane < 4; lane++) begin
+      expect_count($sformatf("%s: frame %0d sof mismatches lane %0d", label, number, lane),
+                   int'(value[4 * lane +: 4]), lanes);
+    end
+  endfunction
+
+  // events that a counter took since its last clear, up to and including edge CYCLE
+  function automatic int taken_since_clear(cgt_counter counter, int cycle);
+    int after;
+    after = counter.last_clear(cycle - 1);
+    if (after < counter.base_edge) begin
+      after = counter.base_edge;
+    end
+    return counter.taken(after, cycle);
+  endfunction
+
+  // The stimulus must leave every counter above zero, and one saturated, when the clear comes;
+  // read from the model just before the clear edge, while its events are all known
+  function automatic void expect_all_counting(int clear_edge);
+    cgt_counter counters[$];
+    int saturated;
+    counters.push_back(model.bad_beats);
+    counters.push_back(model.dropped_ports);
+    counters.push_back(model.rejected_commits);
+    counters.push_back(model.dropped_writes);
+    counters.push_back(model.tag_errors);
+    counters.push_back(model.collisions);
+    counters.push_back(model.moves);
+    for (int lane = 0; lane < 4; lane++) begin
+      counters.push_back(model.mismatches[lane]);
+    end
+    saturated = 0;
+    foreach (counters[i]) begin
+      if (taken_since_clear(counters[i], clear_edge) == 0) begin
+        fail($sformatf("test: %s took no event before the clear at edge %0d", counters[i].name, clear_edge));
+      end
+      if (counters[i].value_at(clear_edge - 1) == counters[i].limit) begin
+        saturated++;
+      end
+    end
+    if (saturated == 0) begin
+      fail($sformatf("test: no counter is saturated at the clear at edge %0d", clear_edge));
+    end
+    note($sformatf("every counter took events before the clear at edge %0d, %0d saturated", clear_edge, saturated));
+  endfunction
+
+  // Clears around every counter. Edges below count in the frame that holds the clear, and a clear
+  // in beat j empties the counters after edge 4j + 8.
+  task automatic test_clear();
+    cgt_map map;
+    int collisions;
+    int unwritten;
+    int unmuted;
+    int overwritten;
+    int target;
+    int id;
+    int capture;
+    int accepted;
+    int full_frame;
+    int pending_frame;
+    int busy_frame;
+    int pair_frame;
+    int refused_frame;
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
+    send_at(0, -1, 61, clear_beat() ^ 96'h1);
+    send_at(1, -1, 62, clear_beat());
+    send_at(0, -1, 63, clear_beat());
+
+    // first beat accepted: the commit right after the clear is lost, the next one counted
+    send_at(0, 0, 1, clear_beat());
+    send_at(0, 0, 2, commit_beat(0));
+    send_at(0, 0, 3, commit_beat(0));
+
+    // counts for output frame 8, the first valid one
+    send_at(0, 1, 5, bad_beat());
+    send_at(0, 1, 6, bad_beat());
+    send_at(0, 2, 5, commit_beat(1));
+    for (int port = 1; port < 4; port++) begin
+      send_at(port, 2, 10, foreign_beat());
+      send_at(port, 3, 10, foreign_beat());
+      sof_at(port, 3, 20 + port);
+    end
+    sof_at(0, 3, 20);
+    select_at(5, 2);
+    select_at(10, 4);
+
+    // a move that counts, made before the select 4 clear
+    move_timer(12, 32);
+    expect_bytes("before the lock and first accepted beat", 8, 2, 2, 6, 2);
+    clear_case_done("clear before the lock");
+    clear_case_done("clear in the first accepted beat");
+
+    // Select 4, clear in beat 3 of frame 18. The mismatches of beat 4 (edge 19) are lost and those
+    // of beat 5 (edge 23) count; the word loaded at edge 16 of frame 19 shows only those.
+    for (int lane = 0; lane < 4; lane++) begin
+      sof_at(lane, 18, 4);
+      sof_at(lane, 18, 5);
+    end
+    send_at(0, 18, 3, clear_beat());
+    wait_output(16);
+    expect_timer_counts("select 4 before the clear", 15, 1, -1);
+    expect_timer_counts("select 4 after the clear", 16, 0, 1);
+    clear_case_done("select 4 all or none");
+    clear_case_done("sof mismatches at the clear edge");
+
+    // Clear in beat 10 of frame 23, clear edge 48. The move at edge 44 is taken at edge 46 and lost.
+    send_at(0, 23, 10, clear_beat());
+    move_timer(23, 11);
+    wait_output(24);
+    expect_timer_counts("move taken before the clear edge", 24, 0, -2);
+    clear_case_done("move at the clear edge");
+
+    // Clear in beat 10 of frame 29. The move at edge 48 is taken at edge 50 and counts.
+    send_at(0, 29, 10, clear_beat());
+    move_timer(29, 12);
+    wait_output(30);
+    expect_timer_counts("move taken after the clear edge", 30, 1, -2);
+    clear_case_done("move after the clear edge");
+
+    // map with two collisions and two unwritten locations a frame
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
+    wait_idle();
+    write_map(map);
+    commit_map(-1, target);
+
+    // while the commit is pending: dropped writes, a rejected commit, port beats, mismatches
+    pending_frame = capture_frame(edge_count + 4) + 1;
+    send_at(0, pending_frame, 20, idle_write());
+    send_at(0, pending_frame, 21, idle_write());
+    send_at(0, pending_frame, 22, commit_beat(target + 5));
+    for (int port = 1; port < 4; port++) begin
+      send_at(port, pending_frame, 30, foreign_beat());
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      sof_at(lane, pending_frame + 1, 30 + lane);
+    end
+
+    // bad beats past saturation
+    for (int index = 0; index < SATURATION_EVENTS; index++) begin
+      id = send_bulk(0, bad_beat());
+    end
+    wait_sent(id, capture);
+
+    // Select 2, clear in beat 2 with every counter counting. The bad beat of beat 3 and the port 1
+    // beat of beat 2 are taken at the clear edge 16 and lost; the bad beat of beat 4 and the port 2
+    // beat of beat 3 are taken at edge 20. The word loaded at edge 16 of the same frame is cleared.
+    full_frame = capture_frame(edge_count + 4) + 4;
+    if (full_frame < target + 3) begin
+      full_frame = target + 3;
+    end
+    select_at(full_frame - 3, 2);
+    send_at(0, full_frame, 2, clear_beat());
+    send_at(0, full_frame, 3, bad_beat());
+    send_at(0, full_frame, 4, bad_beat());
+    send_at(1, full_frame, 2, foreign_beat());
+    send_at(2, full_frame, 3, foreign_beat());
+    wait_edge(frame_edge(full_frame, 2) + CLEAR_EDGE - 1);
+    expect_all_counting(frame_edge(full_frame, 2) + CLEAR_EDGE);
+    clear_case_done("every counter counting, one saturated");
+    wait_output(full_frame - 2);
+    expect_bytes("select 2 before the clear in beat 2", full_frame - 4, 2, 255, -1, -1);
+    expect_bytes("select 2 after the clear in beat 2", full_frame - 3, 2, 0, 0, 0);
+    expect_bytes("select 2 counting from zero", full_frame - 2, 2, 1, 1, 0);
+    clear_case_done("select 2 all or none, clear in beat 2");
+    clear_case_done("bad beats and port beats at the clear edge");
+
+    // a visible route for the commit that stays pending across the next clear
+    wait_idle();
+    map = bench_spare.copy();
+    map.slot[0][CLEAR_ROUTE_SLOT][10] = 1'b0;
+    write_map(map);
+
+    // Select 3, clear in beat 3 while the commit for the frame after it is pending. Writes of
+    // beats 1 and 2 are dropped before the clear, beat 4's is taken at the clear edge 20 and lost,
+    // beat 5's counts. Collision slot 2 of the frame before is taken at edge 20 and lost, slot 3 at
+    // edge 21 counts; both tag errors of the frame two before count at edges 28 and 29.
+    pending_frame = capture_frame(edge_count + 4) + 5;
+    select_at(pending_frame - 3, 3);
+    accepted = model.accepted_commits;
+    send_at(0, pending_frame - 1, 20, commit_beat(pending_frame + 1));
+    send_at(0, pending_frame, 1, idle_write());
+    send_at(0, pending_frame, 2, idle_write());
+    send_at(0, pending_frame, 3, clear_beat());
+    send_at(0, pending_frame, 4, idle_write());
+    send_at(0, pending_frame, 5, idle_write());
+
+    // Clear in beat 5 during the copy. Rejected commits of beats 6 (edge 28) and 7 (edge 32)
+    // straddle the clear edge 28; so do the tag errors at edges 28 and 29, and both collisions
+    // (edges 20 and 21) are lost. A write in beat 20 is still dropped.
+    busy_frame = pending_frame + 4;
+    send_at(0, busy_frame, 5, clear_beat());
+    send_at(0, busy_frame, 6, commit_beat(busy_frame + 3));
+    send_at(0, busy_frame, 7, commit_beat(busy_frame + 3));
+    send_at(0, busy_frame, 20, idle_write());
+
+    // one bad beat and one port beat before the next clear
+    send_at(0, busy_frame + 1, 30, bad_beat());
+    send_at(3, busy_frame + 1, 30, foreign_beat());
+
+    wait_edge(frame_edge(pending_frame - 1, 21));
+    if (model.accepted_commits != accepted + 1) begin
+      fail("test: the model did not accept the commit before the pending clear");
+    end
+    wait_output(pending_frame + 1);
+    expect_bytes("select 3 before the clear in beat 3", pending_frame - 3, 3, 2, -1, -1);
+    expect_bytes("select 3 after the clear in beat 3", pending_frame - 2, 3, 1, 2, 1);
+    clear_case_done("select 3 all or none, clear in beat 3");
+    clear_case_done("dropped writes at the clear edge");
+    if (!carries(pending_frame + 1, 0, CLEAR_ROUTE_SLOT, 0, CLEAR_ROUTE_SLOT) ||
+        !silent(pending_frame, 0, CLEAR_ROUTE_SLOT)) begin
+      fail("the commit pending across the clear did not flip at its frame");
+    end
+    clear_case_done("clear while a commit is pending");
+
+    wait_output(busy_frame - 2);
+    expect_bytes("select 3 before the clear during the copy", busy_frame - 3, 3, 1, -1, -1);
+    expect_bytes("select 3 after the clear during the copy", busy_frame - 2, 3, 1, 1, 0);
+    clear_case_done("collisions and tag errors at the clear edge");
+    clear_case_done("clear while the tables are busy");
+    clear_case_done("status select kept across clears");
+
+    // Select 2, clears in beats 2 and 3: zero after edge 20. The bad beat of beat 4 and the port 1
+    // beat of beat 3 are taken at edge 20 and lost; beat 5 and the port 2 beat of beat 4 count.
+    pair_frame = busy_frame + 5;
+    select_at(pair_frame - 3, 2);
+    send_at(0, pair_frame, 2, clear_beat());
+    send_at(0, pair_frame, 3, clear_beat());
+    send_at(0, pair_frame, 4, bad_beat());
+    send_at(0, pair_frame, 5, bad_beat());
+    send_at(1, pair_frame, 3, foreign_beat());
+    send_at(2, pair_frame, 4, foreign_beat());
+
+    // Clear with a bad CRC and clears on ports 1 to 3 in beat 5: counted, nothing cleared
+    send_at(0, pair_frame + 1, 30, commit_beat(pair_frame + 1));
+    refused_frame = pair_frame + 4;
+    send_at(0, refused_frame, 5, clear_beat() ^ 96'h100);
+    for (int port = 1; port < 4; port++) begin
+      send_at(port, refused_frame, 5, clear_beat());
+    end
+
+    // Clear in beat 3, decoded at edge 16 where the status word is loaded. A clear counted as a
+    // bad beat would show in the word before it; the word after it is cleared.
+    send_at(0, refused_frame + 1, 3, clear_beat());
+
+    wait_output(pair_frame - 2);
+    expect_bytes("select 2 before the clears in beats 2 and 3", pair_frame - 4, 2, 1, 1, 1);
+    clear_case_done("rejected commits at the clear edge");
+    expect_bytes("select 2 after the clears in beats 2 and 3", pair_frame - 3, 2, 0, 0, 0);
+    expect_bytes("select 2 counting after the second clear", pair_frame - 2, 2, 1, 1, 0);
+    clear_case_done("clears in two beats in a row");
+
+    wait_output(refused_frame - 2);
+    expect_bytes("select 2 before the refused clears", refused_frame - 3, 2, 1, 1, 1);
+    expect_bytes("select 2 after the refused clears", refused_frame - 2, 2, 2, 4, 1);
+    clear_case_done("clear with a bad CRC");
+    clear_case_done("clear on ports 1 to 3");
+
+    wait_output(refused_frame - 1);
+    expect_bytes("select 2 after the clear in beat 3", refused_frame - 1, 2, 0, 0, 0);
+    clear_case_done("select 2, clear in beat 3 not counted");
+  endtask
+
+
+  // ---------------------------------------------------------------------------------------------
   // run
 
   task automatic finish_run();
@@ -2393,6 +2863,12 @@
       $display("FIGURE samples_per_cycle %0.4f", least);
       $display("FIGURE latency_cycles %0d", latency_value);
     end
+    if (test_name == "clear") begin
+      if (clear_case_runs.num() != CLEAR_CASE_COUNT) begin
+        fail($sformatf("only %0d of the %0d counter clear cases ran", clear_case_runs.num(), CLEAR_CASE_COUNT));
+      end
+      $display("SUMMARY %0d of %0d counter clear cases ran", clear_case_runs.num(), CLEAR_CASE_COUNT);
+    end
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2433,6 +2909,9 @@
     if (test_name == "retune") begin
       watchdog_frames = 200;
     end
+    if (test_name == "clear") begin
+      watchdog_frames = 120;
+    end
     seed = BENCH_SEED;
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -2468,6 +2947,7 @@
       "resets": test_resets();
       "reset_random": test_reset_random();
       "sync": test_sync();
+      "clear": test_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/cgt_model_pkg.sv
+++ b/tb/cgt_model_pkg.sv
@@ -20,10 +20,24 @@
   localparam int STATUS_WINDOW_BEFORE = 256;
   localparam int STATUS_WINDOW_AFTER = 792;
 
+  // Edges at which the counters take their events: after a beat's capture, after a moved frame's
+  // start, and after edge t or k of the frame that counts slot t or output location k
+  localparam int PORT0_COUNT_EDGE = 4;
+  localparam int FOREIGN_COUNT_EDGE = 8;
+  localparam int MISMATCH_COUNT_EDGE = 3;
+  localparam int MOVE_COUNT_EDGE = 2;
+  localparam int COLLISION_COUNT_EDGE = 18;
+  localparam int TAG_COUNT_EDGE = 22;
+
+  // clear edge after the capture of a clear beat, and the status load edge of a frame
+  localparam int CLEAR_EDGE = 8;
+  localparam int STATUS_LOAD_EDGE = 16;
+
   localparam int OPCODE_WRITE = 1;
   localparam int OPCODE_COMMIT = 2;
   localparam int OPCODE_PROBE = 3;
   localparam int OPCODE_STATUS = 4;
+  localparam int OPCODE_CLEAR = 5;
 
   localparam int TABLE_SLOT = 0;
   localparam int TABLE_FREQUENCY = 1;
@@ -172,7 +186,9 @@
     int base;
     int base_edge;
     int events[$];
+    int clears[$];
     int unknown_from;
+    int known_from;
 
     function new(string counter_name, int counter_limit);
       name = counter_name;
@@ -184,7 +200,47 @@
       base = 0;
       base_edge = cycle;
       events.delete();
+      clears.delete();
       unknown_from = -1;
+      known_from = -1;
+    endfunction
+
+    // a clear beat: zero after the clear edge, and the events up to it are lost
+    function void clear_at(int cycle);
+      clears.push_back(cycle);
+    endfunction
+
+    // the last clear at or before the edge, else -1
+    function int last_clear(int cycle);
+      int found;
+      found = -1;
+      foreach (clears[i]) begin
+        if (clears[i] <= cycle && clears[i] > base_edge && clears[i] > found) begin
+          found = clears[i];
+        end
+      end
+      return found;
+    endfunction
+
+    function bit cleared_in(int window_start, int window_end);
+      foreach (clears[i]) begin
+        if (clears[i] > window_start && clears[i] <= window_end) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // events taken after one edge and up to another
+    function int taken(int after, int cycle);
+      int count;
+      count = 0;
+      foreach (events[i]) begin
+        if (events[i] > after && events[i] <= cycle) begin
+          count++;
+        end
+      end
+      return count;
     endfunction
 
     function void add(int cycle);
@@ -198,12 +254,18 @@
 
     function int value_at(int cycle);
       int count;
-      if (unknown_from >= 0 && cycle >= unknown_from) begin
+      int start;
+      if (unknown_at(cycle)) begin
         return -1;
       end
       count = base;
+      start = base_edge;
+      if (last_clear(cycle) >= 0) begin
+        count = 0;
+        start = last_clear(cycle);
+      end
       foreach (events[i]) begin
-        if (events[i] > base_edge && events[i] <= cycle) begin
+        if (events[i] > start && events[i] <= cycle) begin
           count++;
         end
       end
@@ -230,11 +292,23 @@
     endfunction
 
     function void set_unknown(int cycle);
-      if (unknown_from < 0) begin
+      if (unknown_from < 0 || (known_from >= 0 && cycle >= known_from)) begin
         unknown_from = cycle;
+        known_from = -1;
+      end
+    endfunction
+
+    // a clear from which every event is known again
+    function void known_again(int cycle);
+      if (unknown_from >= 0 && cycle > unknown_from) begin
+        known_from = cycle;
       end
     endfunction
 
+    function bit unknown_at(int cycle);
+      return unknown_from >= 0 && cycle >= unknown_from && (known_from < 0 || cycle < known_from);
+    endfunction
+
     function void rebase(int value, int cycle);
       int kept[$];
       foreach (events[i]) begin
@@ -246,6 +320,7 @@
       base = value;
       base_edge = cycle;
       unknown_from = -1;
+      known_from = -1;
     endfunction
   endclass
 
@@ -593,7 +668,7 @@
         end else if (locked && cycle != current.start) begin
           if (candidate_valid && cycle == candidate_edge + FRAME_CYCLES) begin
             candidate_valid = 0;
-            moves.add(cycle);
+            moves.add(cycle + MOVE_COUNT_EDGE);
             skip_from.push_back(cycle);
             skip_to.push_back(cycle + LATENCY_CYCLES);
             tag_errors.set_unknown(cycle);
@@ -621,7 +696,7 @@
       end
       for (int lane = 1; lane < 4; lane++) begin
         if (beats[lane].valid && beats[lane].configuration) begin
-          dropped_ports.add(cycle);
+          dropped_ports.add(cycle + FOREIGN_COUNT_EDGE);
         end
       end
     endfunction
@@ -637,15 +712,34 @@
           continue;
         end
         if (beats[lane].sof && offset != 0) begin
-          mismatches[lane].add(cycle);
+          mismatches[lane].add(cycle + MISMATCH_COUNT_EDGE);
         end else if (!beats[lane].sof && offset == 0) begin
-          mismatches[lane].add(cycle);
+          mismatches[lane].add(cycle + MISMATCH_COUNT_EDGE);
         end else if (!beats[lane].sof && offset > 0 && offset < 4) begin
           stimulus_error($sformatf("lane %0d beat at edge %0d lies in beat 0 off the timer's grid", lane, cycle));
         end
       end
     endfunction
 
+    // Every status counter is zero after the clear edge. The tag errors that a SYNC or a move
+    // left unknown are known again once the clear edge lies a frame past every skip window,
+    // because every tag error counted after it then comes from a frame that the model computed.
+    function void clear_counters(int cycle);
+      bad_beats.clear_at(cycle);
+      dropped_ports.clear_at(cycle);
+      rejected_commits.clear_at(cycle);
+      dropped_writes.clear_at(cycle);
+      tag_errors.clear_at(cycle);
+      collisions.clear_at(cycle);
+      moves.clear_at(cycle);
+      for (int lane = 0; lane < 4; lane++) begin
+        mismatches[lane].clear_at(cycle);
+      end
+      if (tag_errors.unknown_from >= 0 && skip_closed(cycle - FRAME_CYCLES)) begin
+        tag_errors.known_again(cycle);
+      end
+    endfunction
+
     function void configure(int cycle, logic [95:0] data);
       int opcode;
       int lane;
@@ -661,7 +755,7 @@
       address = int'(data[87:80]);
       word = data[79:48];
       if (crc16(data[95:16], 80) != data[15:0]) begin
-        bad_beats.add(cycle);
+        bad_beats.add(cycle + PORT0_COUNT_EDGE);
         return;
       end
       busy = busy_flag.value_at(cycle);
@@ -670,7 +764,7 @@
           if (busy < 0) begin
             stimulus_error($sformatf("table write at edge %0d lies where busy is open", cycle));
           end else if (busy == 1) begin
-            dropped_writes.add(cycle);
+            dropped_writes.add(cycle + PORT0_COUNT_EDGE);
           end else if (table_select == TABLE_FREQUENCY) begin
             spare.frequency[lane][address] = word;
           end else begin
@@ -681,11 +775,11 @@
           target = int'(word[15:0]);
           distance = (target - current.number) & 16'hFFFF;
           if (pending || distance < 2 || distance > 32767) begin
-            rejected_commits.add(cycle);
+            rejected_commits.add(cycle + PORT0_COUNT_EDGE);
           end else if (busy < 0) begin
             stimulus_error($sformatf("commit at edge %0d lies where busy is open", cycle));
           end else if (busy == 1) begin
-            rejected_commits.add(cycle);
+            rejected_commits.add(cycle + PORT0_COUNT_EDGE);
           end else begin
             pending = 1;
             pending_frame = target;
@@ -704,8 +798,11 @@
           select_edges.push_back(cycle);
           select_values.push_back(address % 8);
         end
+        OPCODE_CLEAR: begin
+          clear_counters(cycle + CLEAR_EDGE);
+        end
         default: begin
-          bad_beats.add(cycle);
+          bad_beats.add(cycle + PORT0_COUNT_EDGE);
         end
       endcase
     endfunction
@@ -887,7 +984,7 @@
         end
         for (int port = 0; port < 4; port++) begin
           if (claims[port] > 1) begin
-            collisions.add(frame.start + FRAME_CYCLES + slot + 16);
+            collisions.add(frame.start + FRAME_CYCLES + slot + COLLISION_COUNT_EDGE);
           end
           if (winner[port] >= 0) begin
             lane = winner[port];
@@ -926,7 +1023,7 @@
               stimulus_error($sformatf("frame %0d leaves port 0 bin 255 unwritten", frame.number));
             end
             if (!is_first(frame) || first_resolved) begin
-              tag_errors.add(frame.start + 2 * FRAME_CYCLES + bin);
+              tag_errors.add(frame.start + 2 * FRAME_CYCLES + bin + TAG_COUNT_EDGE);
             end else begin
               stimulus_error("a tag error in a frame that may not be the NCO's first");
             end
@@ -1149,10 +1246,21 @@
       return frame.phase[lane][subchannel];
     endfunction
 
+    // the word of an output frame is loaded at edge 16 of the input frame three after it
+    function int load_edge(cgt_frame frame);
+      cgt_frame later;
+      later = frame_by_seq(frame.seq + 3);
+      if (later != null) begin
+        return later.start + STATUS_LOAD_EDGE;
+      end
+      return frame.start + 3 * FRAME_CYCLES + STATUS_LOAD_EDGE;
+    endfunction
+
     // checks a status word; returns an empty string when it is allowed
     function string check_status(cgt_frame frame, logic [23:0] observed, output int select);
       int window_start;
       int window_end;
+      int load;
       int lane;
       int subchannel;
       bit any;
@@ -1166,6 +1274,7 @@
       select = select_for(frame.output_start());
       window_start = frame.start - STATUS_WINDOW_BEFORE;
       window_end = frame.start + STATUS_WINDOW_AFTER;
+      load = load_edge(frame);
       case (select)
         0: begin
           if (observed[15:0] != frame.number[15:0]) begin
@@ -1195,23 +1304,23 @@
           end
         end
         2: begin
-          problems = {problems, counter_problem(bad_beats, observed[23:16], window_start, window_end)};
-          problems = {problems, counter_problem(dropped_ports, observed[15:8], window_start, window_end)};
-          problems = {problems, counter_problem(rejected_commits, observed[7:0], window_start, window_end)};
+          problems = {problems, counter_problem(bad_beats, observed[23:16], window_start, window_end, load)};
+          problems = {problems, counter_problem(dropped_ports, observed[15:8], window_start, window_end, load)};
+          problems = {problems, counter_problem(rejected_commits, observed[7:0], window_start, window_end, load)};
         end
         3: begin
-          if (tag_errors.unknown_from >= 0 && skip_closed(frame.start)) begin
-            tag_errors.rebase(int'(observed[15:8]), frame.start + STATUS_WINDOW_AFTER);
+          if (tag_errors.unknown_at(load) && skip_closed(frame.start)) begin
+            tag_errors.rebase(int'(observed[15:8]), load);
           end
-          problems = {problems, counter_problem(dropped_writes, observed[23:16], window_start, window_end)};
-          problems = {problems, counter_problem(tag_errors, observed[15:8], window_start, window_end)};
-          problems = {problems, counter_problem(collisions, observed[7:0], window_start, window_end)};
+          problems = {problems, counter_problem(dropped_writes, observed[23:16], window_start, window_end, load)};
+          problems = {problems, counter_problem(tag_errors, observed[15:8], window_start, window_end, load)};
+          problems = {problems, counter_problem(collisions, observed[7:0], window_start, window_end, load)};
         end
         4: begin
-          problems = {problems, counter_problem(moves, observed[23:16], window_start, window_end)};
+          problems = {problems, counter_problem(moves, observed[23:16], window_start, window_end, load)};
           for (int index = 0; index < 4; index++) begin
             problems = {problems, counter_problem(mismatches[index], observed[4 * index +: 4],
-                                                  window_start, window_end)};
+                                                  window_start, window_end, load)};
           end
         end
         default: begin
@@ -1233,7 +1342,17 @@
       return 1;
     endfunction
 
-    function string counter_problem(cgt_counter counter, int observed, int window_start, int window_end);
+    // Around a clear the word is exact: it holds the events after the clear edge up to the load
+    function string counter_problem(cgt_counter counter, int observed, int window_start, int window_end, int load);
+      int exact;
+      if (counter.cleared_in(window_start, window_end)) begin
+        exact = counter.value_at(load);
+        if (exact < 0 || observed == exact) begin
+          return "";
+        end
+        return $sformatf(" %s %0d, expected %0d (loaded at edge %0d, last clear at edge %0d);", counter.name, observed,
+                         exact, load, counter.last_clear(load));
+      end
       if (counter.allows(observed, window_start, window_end)) begin
         return "";
       end
