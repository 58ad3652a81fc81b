// Configuration parser alone, with commits that name frames across the frame-number wrap
module config_parser_wrap_tb;
  import cgt_model_pkg::config_beat;
  import cgt_model_pkg::OPCODE_COMMIT;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.695;
  localparam int FRAME_CYCLES = 256;
  localparam int WRAP = 65536;
  localparam int COPY_CYCLES = 4 * 512;
  localparam int ERROR_PRINT_LIMIT = 20;

  // clk_d4 rises at the clk_smp edges n with n mod 4 equal to this
  localparam int D4_PHASE = 2;

  // Frames run in each scene after its last commit or copy
  localparam int SCENE_TAIL_FRAMES = 14;

  // The copy from frame F + 2 takes 512 clk_d4 cycles, so the tables are busy until the start of
  // frame F + 10. No case falls in that frame.
  localparam int BUSY_FRAMES_AFTER_TARGET = 10;

  // Commits in time order: scene, first frame number of the scene, frame N in which the beat
  // arrives, beat of that frame, frame F that it names, and whether the specification accepts it.
  // Each scene starts its frames afresh a few frames before its first commit; the parser sees
  // frames only through its frame number inputs.
  typedef struct {
    int scene;
    int first;
    int arrival;
    int beat;
    int target;
    bit accepted;
  } commit_case_t;

  localparam int CASE_COUNT = 22;
  localparam int SCENE_COUNT = 9;

  function automatic commit_case_t commit_case(int index);
    case (index)
      // F four to nine frames after N = 65530, on both sides of the wrap
      0: return '{0, 65528, 65530, 20, 65534, 1};
      1: return '{1, 65528, 65530, 20, 65535, 1};
      2: return '{2, 65528, 65530, 20, 0, 1};
      3: return '{3, 65528, 65530, 20, 3, 1};
      // the nearest frames allowed, in the last beat of the frame before the wrap and of 65535
      4: return '{4, 65532, 65534, 63, 0, 1};
      5: return '{5, 65533, 65535, 10, 0, 0};
      6: return '{5, 65533, 65535, 63, 1, 1};
      // frames that have passed, named after the wrap
      7: return '{6, 65533, 65535, 30, 65535, 0};
      8: return '{6, 65533, 0, 0, 0, 0};
      9: return '{6, 65533, 0, 20, 65535, 0};
      10: return '{6, 65533, 1, 20, 65534, 0};
      11: return '{6, 65533, 3, 20, 65530, 0};
      12: return '{6, 65533, 3, 40, 5, 1};
      // a commit pending across the wrap, then its copy, refuse others
      13: return '{7, 65531, 65533, 20, 1, 1};
      14: return '{7, 65531, 65535, 20, 2, 0};
      15: return '{7, 65531, 0, 63, 3, 0};
      16: return '{7, 65531, 1, 20, 5, 0};
      17: return '{7, 65531, 4, 20, 7, 0};
      18: return '{7, 65531, 12, 20, 14, 1};
      // the farthest frame, half the number range ahead across the wrap
      19: return '{8, 65533, 65535, 20, 32767, 0};
      20: return '{8, 65533, 65535, 30, 32766, 1};
      default: return '{8, 65533, 0, 20, 2, 0};
    endcase
  endfunction

  // The specification's rule, with d = (F - N) mod 65536
  function automatic bit in_range(int arrival, int target);
    int distance;
    distance = (target - arrival + WRAP) % WRAP;
    return distance >= 2 && distance <= 32767;
  endfunction

  function automatic int modulo(int value, int base);
    return ((value % base) + base) % base;
  endfunction

  // pins
  logic        clk_smp = 1'b0;
  logic [1:0]  divider = 2'd0;
  logic        clk_d4;
  logic        rst_n = 1'b0;
  logic        beat_strobe = 1'b0;
  logic [95:0] beat_data = '0;
  logic [3:0]  beat_config = 4'd0;
  logic        locked = 1'b1;
  logic        frame_toggle = 1'b0;
  logic [15:0] arrival_frame = 16'd0;
  logic        page_frequency = 1'b0;
  logic [3:0]  table_busy = 4'd0;
  logic [3:0]  table_write;
  logic        table_select;
  logic        table_page;
  logic [7:0]  table_address;
  logic [31:0] table_data;
  logic        table_copy;
  logic [7:0]  probe_subchannel;
  logic [1:0]  probe_lane;
  logic        probe_selected;
  logic [2:0]  status_select;
  logic        busy;
  logic        commit_pending;
  logic [15:0] commit_frame;
  logic [7:0]  bad_beats;
  logic [7:0]  dropped_beats;
  logic [7:0]  rejected_commits;
  logic [7:0]  dropped_writes;

  cgt_config_parser dut (
    .clk              (clk_d4),
    .rst_n            (rst_n),
    .clk_smp          (clk_smp),
    .beat_strobe      (beat_strobe),
    .beat_data        (beat_data),
    .beat_config      (beat_config),
    .locked           (locked),
    .frame_toggle     (frame_toggle),
    .arrival_frame    (arrival_frame),
    .page_frequency   (page_frequency),
    .table_busy       (table_busy),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .probe_subchannel (probe_subchannel),
    .probe_lane       (probe_lane),
    .probe_selected   (probe_selected),
    .status_select    (status_select),
    .busy             (busy),
    .commit_pending   (commit_pending),
    .commit_frame     (commit_frame),
    .bad_beats        (bad_beats),
    .dropped_beats    (dropped_beats),
    .rejected_commits (rejected_commits),
    .dropped_writes   (dropped_writes)
  );

  // Clocks: clk_d4 is a divider register on clk_smp, as at the top
  always #(PERIOD_NS / 2.0) clk_smp = ~clk_smp;

  always @(posedge clk_smp) begin
    divider <= divider + 2'd1;
  end

  assign clk_d4 = divider[1];

  int edge_count = 0;

  always @(posedge clk_smp) begin
    edge_count++;
  end

  // bench state
  int error_count = 0;
  int scene_origin = D4_PHASE;
  int scene_first = 0;
  int scene = -1;
  int busy_end = -1;
  int busy_start = -1;
  bit flip_armed = 1'b0;
  int expected_rejected = 0;
  int decoded_cases = 0;
  int pending_case = -1;
  int flips[$];
  int copies[$];
  int expected_flips[$];
  int expected_copies[$];

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at edge %0d: %s", edge_count, text);
    end
  endfunction

  // Frame index of edge n in the scene, its position and its frame number
  function automatic int index_of(int edge_number);
    return (edge_number - scene_origin - modulo(edge_number - scene_origin, FRAME_CYCLES)) / FRAME_CYCLES;
  endfunction

  function automatic int position_of(int edge_number);
    return modulo(edge_number - scene_origin, FRAME_CYCLES);
  endfunction

  function automatic int number_of(int edge_number);
    return modulo(scene_first + index_of(edge_number), WRAP);
  endfunction

  function automatic int scene_index(int number);
    return modulo(number - scene_first, WRAP);
  endfunction

  function automatic bit d4_edge(int edge_number);
    return modulo(edge_number - D4_PHASE, 4) == 0;
  endfunction

  // the case whose beat the lane captured at edge n, or -1
  function automatic int case_at(int edge_number);
    commit_case_t item;
    if (!d4_edge(edge_number) || scene < 0) begin
      return -1;
    end
    for (int index = 0; index < CASE_COUNT; index++) begin
      item = commit_case(index);
      if (item.scene == scene && item.first == scene_first && index_of(edge_number) == scene_index(item.arrival) &&
          position_of(edge_number) == 4 * item.beat) begin
        return index;
      end
    end
    return -1;
  endfunction

  // The tables are busy from an accepted commit until its copy ends
  function automatic bit tables_busy_at(int self);
    commit_case_t item;
    commit_case_t other;
    item = commit_case(self);
    for (int index = 0; index < self; index++) begin
      other = commit_case(index);
      if (other.scene == item.scene && other.accepted &&
          scene_index(item.arrival) == scene_index(other.target) + BUSY_FRAMES_AFTER_TARGET) begin
        fail($sformatf("case %0d: test arrives in the frame in which the copy of case %0d ends", self, index));
      end
      if (other.scene == item.scene && other.accepted &&
          scene_index(item.arrival) < scene_index(other.target) + BUSY_FRAMES_AFTER_TARGET) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Verdict of a commit, after the clk_d4 edge that decodes it
  function automatic void check_decode(int index, int decode_edge);
    commit_case_t item;
    bit rule;
    bit still_pending;
    item = commit_case(index);
    decoded_cases++;
    rule = in_range(item.arrival, item.target) && !tables_busy_at(index);
    if (rule != item.accepted) begin
      fail($sformatf("case %0d: the case table says %s, the specification's rule %s", index,
                     item.accepted ? "accepted" : "rejected", rule ? "accepted" : "rejected"));
    end
    if (item.accepted) begin
      if (!commit_pending || commit_frame !== item.target[15:0] || !busy) begin
        fail($sformatf("case %0d: commit in frame %0d for frame %0d not accepted (pending %b, frame %0d, busy %b)",
                       index, item.arrival, item.target, commit_pending, commit_frame, busy));
      end
      pending_case = index;
      expected_flips.push_back(item.target);
      expected_copies.push_back(modulo(item.target + 2, WRAP));
    end else begin
      expected_rejected++;
      // an earlier commit stays pending until its frame begins
      still_pending = pending_case >= 0 && index_of(decode_edge) < scene_index(commit_case(pending_case).target);
      if (commit_pending !== still_pending ||
          (still_pending && commit_frame !== commit_case(pending_case).target[15:0])) begin
        fail($sformatf("case %0d: commit in frame %0d for frame %0d leaves pending %b for frame %0d", index,
                       item.arrival, item.target, commit_pending, commit_frame));
      end
    end
    if (rejected_commits !== expected_rejected[7:0]) begin
      fail($sformatf("case %0d: %0d rejected commits counted, expected %0d", index, rejected_commits,
                     expected_rejected));
    end
    $display("case %0d: commit in frame %0d, beat %0d, for frame %0d: %s, %0d rejected so far", index, item.arrival,
             item.beat, item.target, item.accepted ? "accepted" : "rejected", rejected_commits);
  endfunction

  // Outputs after edge n
  function automatic void observe(int edge_number);
    int index;
    if (d4_edge(edge_number)) begin
      index = case_at(edge_number - 4);
      if (index >= 0) begin
        check_decode(index, edge_number);
      end
      if (table_copy) begin
        copies.push_back(number_of(edge_number));
        if (position_of(edge_number) != 0) begin
          fail($sformatf("table copy at bin %0d of frame %0d, not at the frame's first beat", position_of(edge_number),
                         number_of(edge_number)));
        end
        busy_start = edge_number + 4;
        busy_end = edge_number + 4 + COPY_CYCLES;
      end
    end

    // The timer takes the commit at the end of frame F - 1 and flips the frequency page for F
    if (position_of(edge_number) == 253) begin
      flip_armed = commit_pending && commit_frame == modulo(number_of(edge_number) + 1, WRAP);
    end
    if (position_of(edge_number) == 255 && flip_armed) begin
      page_frequency = ~page_frequency;
      flips.push_back(number_of(edge_number + 1));
      flip_armed = 1'b0;
    end
    if (commit_pending && pending_case >= 0 && index_of(edge_number) > scene_index(commit_case(pending_case).target)) begin
      fail($sformatf("commit for frame %0d still pending in frame %0d", commit_case(pending_case).target,
                     number_of(edge_number)));
    end
  endfunction

  // Inputs for edge n + 1
  function automatic void drive(int edge_number);
    int index;
    commit_case_t item;
    // The timer toggles at each frame begin one edge before the frame's edge 0, and shows N from
    // bin 3
    if (number_of(edge_number + 1) != number_of(edge_number)) begin
      frame_toggle = ~frame_toggle;
    end
    arrival_frame = position_of(edge_number) >= 3 ? number_of(edge_number) : modulo(number_of(edge_number) - 1, WRAP);
    beat_strobe = d4_edge(edge_number);
    if (d4_edge(edge_number)) begin
      index = case_at(edge_number);
      if (index >= 0) begin
        item = commit_case(index);
        beat_data = config_beat(OPCODE_COMMIT, 0, 0, 0, item.target);
        beat_config = 4'b0001;
      end else begin
        beat_data = {3{edge_number}};
        beat_config = 4'b0000;
      end
      table_busy = (edge_number >= busy_start && edge_number < busy_end) ? 4'hF : 4'h0;
    end
  endfunction

  function automatic string frames_text(int frames[$]);
    string text;
    text = "";
    foreach (frames[i]) begin
      text = {text, i > 0 ? ", " : "", $sformatf("%0d", frames[i])};
    end
    return text == "" ? "none" : text;
  endfunction

  task automatic step();
    @(negedge clk_smp);
    observe(edge_count);
    drive(edge_count);
  endtask

  function automatic int scene_frames(int number);
    commit_case_t item;
    int last;
    last = 0;
    for (int index = 0; index < CASE_COUNT; index++) begin
      item = commit_case(index);
      if (item.scene == number) begin
        if (scene_index(item.arrival) > last) begin
          last = scene_index(item.arrival);
        end
        if (item.accepted && scene_index(item.target) + 2 > last) begin
          last = scene_index(item.target) + 2;
        end
      end
    end
    return last + SCENE_TAIL_FRAMES;
  endfunction

  task automatic run_scene(int number);
    int frames;
    // the frame count restarts at a clk_d4 edge a little ahead
    scene = number;
    for (int index = 0; index < CASE_COUNT; index++) begin
      if (commit_case(index).scene == number) begin
        scene_first = commit_case(index).first;
      end
    end
    scene_origin = edge_count + 16;
    scene_origin = scene_origin + modulo(D4_PHASE - scene_origin, 4);
    frames = scene_frames(number);
    pending_case = -1;
    flips.delete();
    copies.delete();
    expected_flips.delete();
    expected_copies.delete();
    while (edge_count < scene_origin + frames * FRAME_CYCLES) begin
      step();
    end
    if (flips != expected_flips) begin
      fail($sformatf("scene %0d: flips at frames %s, expected %s", number, frames_text(flips),
                     frames_text(expected_flips)));
    end
    if (copies != expected_copies) begin
      fail($sformatf("scene %0d: table copies at frames %s, expected %s", number, frames_text(copies),
                     frames_text(expected_copies)));
    end
    if (busy || commit_pending) begin
      fail($sformatf("scene %0d: busy %b, pending %b at its end", number, busy, commit_pending));
    end
    $display("scene %0d from frame %0d: flips at frames %s, copies at frames %s", number, scene_first,
             frames_text(flips), frames_text(copies));
  endtask

  task automatic watchdog();
    #(real'((WRAP / 2 + 40 * SCENE_COUNT) * FRAME_CYCLES) * PERIOD_NS);
    $display("FAIL config_parser_wrap_tb: watchdog");
    $fatal(1, "watchdog");
  endtask

  initial begin
    fork
      watchdog();
    join_none

    // Reset, then the table fill, with the timer locked and frames counting from 0
    repeat (20) step();
    rst_n = 1'b1;
    busy_start = edge_count + 1;
    busy_end = edge_count + 1 + COPY_CYCLES;
    while (edge_count < busy_end + 64) begin
      step();
    end
    if (busy) begin
      fail("busy after the fill");
    end

    for (int number = 0; number < SCENE_COUNT; number++) begin
      run_scene(number);
    end

    if (decoded_cases != CASE_COUNT) begin
      fail($sformatf("%0d of %0d commits decoded", decoded_cases, CASE_COUNT));
    end
    if (rejected_commits !== expected_rejected[7:0] || bad_beats !== 8'd0 || dropped_beats !== 8'd0 ||
        dropped_writes !== 8'd0) begin
      fail($sformatf("status counts: rejected %0d (expected %0d), bad %0d, dropped beats %0d, dropped writes %0d",
                     rejected_commits, expected_rejected, bad_beats, dropped_beats, dropped_writes));
    end
    $display("config_parser_wrap_tb: %0d commits in %0d scenes, %0d rejected", decoded_cases, SCENE_COUNT,
             expected_rejected);
    if (error_count == 0) begin
      $display("PASS config_parser_wrap_tb");
    end else begin
      $error("%0d errors", error_count);
      $display("FAIL config_parser_wrap_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
