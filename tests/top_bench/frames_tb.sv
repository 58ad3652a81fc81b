// Output frames across a timer move or a SYNC during traffic (+test=NAME)
module frames_tb;
  import cgt_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // The channelizer drives this long after a clk_smp edge and samples this long before the next
  // one. RTL simulation switches the divided clocks in the same time step as clk_smp, so the
  // bench never acts right at an edge.
  localparam int DRIVE_DELAY_PS = 3000;
  localparam int SAMPLE_ADVANCE_PS = 1000;
  localparam int RESET_CYCLES = 20;
  localparam int SYNC_AFTER_RELEASE = 40;
  localparam int ERROR_PRINT_LIMIT = 40;

  // schedule in input frames, counted from the first sof after the start-up SYNC
  localparam int WRITE_FRAME = 10;
  localparam int COMMIT_FRAME = 26;
  localparam int COMMIT_TARGET = 28;
  localparam int SETUP_STATUS_FRAME = 38;
  localparam int EVENT_FRAME = 42;
  localparam int FIRST_JUDGED = 33;
  localparam int LAST_JUDGED = 52;
  localparam int LAST_FRAME = 56;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_TIMER_FRAMES = 80;

  // pins
  logic clk_smp = 1'b0;
  logic sync = 1'b0;
  logic rst_n = 1'b1;
  logic [95:0] in_data[4];
  logic in_sof[4];
  logic in_valid[4];
  logic in_type[4];
  wire [47:0] out_data[4];
  wire out_sof[4];
  wire out_valid[4];
  wire clk_d2_out;
  wire clk_d4_out;
  wire [9:0] scan_out;

  altair_cgt dut (
    .clk_smp    (clk_smp),
    .sync       (sync),
    .rst_n      (rst_n),
    .in0_data   (in_data[0]),
    .in0_sof    (in_sof[0]),
    .in0_valid  (in_valid[0]),
    .in0_type   (in_type[0]),
    .in1_data   (in_data[1]),
    .in1_sof    (in_sof[1]),
    .in1_valid  (in_valid[1]),
    .in1_type   (in_type[1]),
    .in2_data   (in_data[2]),
    .in2_sof    (in_sof[2]),
    .in2_valid  (in_valid[2]),
    .in2_type   (in_type[2]),
    .in3_data   (in_data[3]),
    .in3_sof    (in_sof[3]),
    .in3_valid  (in_valid[3]),
    .in3_type   (in_type[3]),
    .out0_data  (out_data[0]),
    .out0_sof   (out_sof[0]),
    .out0_valid (out_valid[0]),
    .out1_data  (out_data[1]),
    .out1_sof   (out_sof[1]),
    .out1_valid (out_valid[1]),
    .out2_data  (out_data[2]),
    .out2_sof   (out_sof[2]),
    .out2_valid (out_valid[2]),
    .out3_data  (out_data[3]),
    .out3_sof   (out_sof[3]),
    .out3_valid (out_valid[3]),
    .clk_d2_out (clk_d2_out),
    .clk_d4_out (clk_d4_out),
    .scan_clk   (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "steady";
  real period_ns = 8.695;
  int period_ps = 8695;
  int move_beats = 0;
  int sync_offset = -1;
  int corrupt_limit = 2;
  bit reverse_map = 1'b0;
  int output_source[256];

  // results
  int error_count = 0;
  int checks = 0;

  // time base
  int edge_count = 0;
  bit d2_before = 1'b0;
  bit d4_before = 1'b0;
  int last_d2_rise = -1;
  int rule_sync = -1;
  int rule_from = -1;
  int sync_edge = -1;
  int sync_start_edge = -1;
  int d4_rises_near_sync[$];

  // channelizer, by its own frame count
  bit traffic = 1'b0;
  int frame_seq = 0;
  int frame_beat = 0;
  int frame_length[MAX_FRAMES];
  int capture_edge[MAX_FRAMES];
  bit pins_valid = 1'b0;
  int pins_seq = 0;
  int pins_beat = 0;
  bit pins_config = 1'b0;
  int origin = -1;
  int event_edge = -1;
  int settle_edge = -1;

  // every captured beat
  int beat_count = 0;
  int beat_edge[MAX_BEATS];
  int beat_seq[MAX_BEATS];
  int beat_index[MAX_BEATS];
  bit beat_config[MAX_BEATS];

  // frames of the frame timer, as the specification sets them from the captured sof beats
  int timer_count = 0;
  int timer_start[MAX_TIMER_FRAMES];
  int timer_end[MAX_TIMER_FRAMES];
  int timer_number[MAX_TIMER_FRAMES];
  int timer_first_beat[MAX_TIMER_FRAMES];
  int timer_beats[MAX_TIMER_FRAMES];
  int timer_segment[MAX_TIMER_FRAMES];

  // output beats sampled before each edge
  logic [47:0] pre_data[4];
  logic pre_sof[4];
  logic pre_valid[4];
  bit valid_rose = 1'b0;

  // Output frames as received. One begins at every port-0 sof, and also after 128 beats
  // without one, so that beats sent without sof are judged too.
  int segment_count = 0;
  bit segment_open = 1'b0;
  int segment_launch[MAX_SEGMENTS];
  int segment_beats[MAX_SEGMENTS];
  bit segment_sof[MAX_SEGMENTS];
  bit segment_disagree[MAX_SEGMENTS];
  logic [23:0] segment_bins[MAX_SEGMENTS][4][256];
  int segment_frame[MAX_SEGMENTS];
  string segment_rule[MAX_SEGMENTS];
  bit segment_intact[MAX_SEGMENTS];

  cgt_rotator rotator;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("FAIL frames_tb: %s", text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // stimulus

  // The low two bits of I and Q stay 2'b10, because the rotator at phase zero may move a sample
  // by up to two LSBs and the fields must stay apart.
  function automatic logic [23:0] input_sample(int seq, int lane, int bin);
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = {lane[1:0], bin[7:0], 2'b10};
    quadrature = {seq[9:0], 2'b10};
    return {in_phase, quadrature};
  endfunction

  // Slot t takes source bin t, or 255 - t in the rev_ runs. The frequency table keeps its default
  // dest_bin, so each slot writes the output bin of its own source bin, and the reversed map writes
  // bin 255 first and bin 0 last.
  function automatic int slot_source(int slot);
    return reverse_map ? 255 - slot : slot;
  endfunction

  // source bin written into each output bin, -1 where no slot writes
  function automatic void build_output_source();
    for (int bin = 0; bin < 256; bin++) begin
      output_source[bin] = -1;
    end
    for (int slot = 0; slot < 256; slot++) begin
      output_source[slot_source(slot)] = slot_source(slot);
    end
  endfunction

  // table writes unmute every slot of every lane, then one commit
  function automatic bit config_for(int seq, int beat, output logic [95:0] data);
    int index;
    int lane;
    int slot;
    data = '0;
    if (seq >= WRITE_FRAME && seq < WRITE_FRAME + 16) begin
      index = 64 * (seq - WRITE_FRAME) + beat;
      lane = index / 256;
      slot = index % 256;
      data = config_beat(OPCODE_WRITE, lane, TABLE_SLOT, slot, slot_word(0, lane, slot_source(slot)));
      return 1'b1;
    end
    if (seq == COMMIT_FRAME && beat == 2) begin
      data = config_beat(OPCODE_COMMIT, 0, 0, 0, COMMIT_TARGET);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void drive_beat();
    logic [95:0] config_data;
    bit is_config;
    if (!traffic || frame_seq >= MAX_FRAMES) begin
      for (int port = 0; port < 4; port++) begin
        in_valid[port] = 1'b0;
        in_sof[port] = 1'b0;
        in_type[port] = 1'b0;
        in_data[port] = '0;
      end
      pins_valid = 1'b0;
      return;
    end
    is_config = config_for(frame_seq, frame_beat, config_data);
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = 1'b1;
      in_sof[port] = frame_beat == 0;
      in_type[port] = port == 0 && is_config;
      for (int i = 0; i < 4; i++) begin
        in_data[port][24 * i +: 24] = input_sample(frame_seq, port, 4 * frame_beat + i);
      end
      if (port == 0 && is_config) begin
        in_data[port] = config_data;
      end
    end
    pins_valid = 1'b1;
    pins_seq = frame_seq;
    pins_beat = frame_beat;
    pins_config = is_config;
    frame_beat++;
    if (frame_beat == frame_length[frame_seq]) begin
      frame_beat = 0;
      frame_seq++;
    end
  endfunction

  // the beat on the pins is captured at this clk_d4 edge
  function automatic void capture_beat(int cycle);
    if (!pins_valid || beat_count >= MAX_BEATS) begin
      return;
    end
    if (pins_beat == 0) begin
      capture_edge[pins_seq] = cycle;
      if (pins_seq == 0) begin
        origin = cycle;
      end
    end
    beat_edge[beat_count] = cycle;
    beat_seq[beat_count] = pins_seq;
    beat_index[beat_count] = pins_beat;
    beat_config[beat_count] = pins_config;
    beat_count++;
  endfunction

  // edges counted in the frames before the event
  function automatic string edge_text(int cycle);
    if (origin < 0) begin
      return $sformatf("edge %0d", cycle);
    end
    return $sformatf("frame %0d edge %0d", (cycle - origin) / FRAME_CYCLES, (cycle - origin) % FRAME_CYCLES);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // frame timer of the specification

  function automatic void start_timer_frame(int cycle, int number);
    if (timer_count > 0 && timer_start[timer_count - 1] == cycle) begin
      timer_count--;
    end
    if (timer_count >= MAX_TIMER_FRAMES) begin
      return;
    end
    timer_start[timer_count] = cycle;
    timer_number[timer_count] = number & 16'hFFFF;
    timer_first_beat[timer_count] = -1;
    timer_beats[timer_count] = 0;
    timer_segment[timer_count] = -1;
    timer_count++;
  endfunction

  // The first port-0 sof after a SYNC starts frame 0 at once. While locked, the count starts a
  // frame every 256 edges, and a sof at a new position that repeats one frame later starts the
  // frame after the last one started.
  function automatic void build_timer();
    bit locked;
    bit relock;
    bit sync_taken;
    int candidate;
    int cycle;
    int last;
    locked = 1'b0;
    relock = 1'b0;
    sync_taken = 1'b0;
    candidate = -1;
    timer_count = 0;
    for (int index = 0; index < beat_count; index++) begin
      cycle = beat_edge[index];
      if (sync_edge >= 0 && !sync_taken && sync_edge < cycle) begin
        relock = 1'b1;
        sync_taken = 1'b1;
      end
      while (locked && timer_count < MAX_TIMER_FRAMES && timer_start[timer_count - 1] + FRAME_CYCLES <= cycle) begin
        start_timer_frame(timer_start[timer_count - 1] + FRAME_CYCLES, timer_number[timer_count - 1] + 1);
      end
      if (beat_index[index] == 0) begin
        last = timer_count - 1;
        if (!locked || relock) begin
          start_timer_frame(cycle, 0);
          locked = 1'b1;
          relock = 1'b0;
          candidate = -1;
        end else if (cycle == timer_start[last]) begin
          candidate = -1;
        end else if (candidate >= 0 && cycle == candidate + FRAME_CYCLES) begin
          start_timer_frame(cycle, timer_number[last] + 1);
          candidate = -1;
        end else begin
          candidate = cycle;
        end
      end
      if (locked) begin
        last = timer_count - 1;
        if (timer_beats[last] == 0) begin
          timer_first_beat[last] = index;
        end
        timer_beats[last]++;
      end
    end
    for (int frame = 0; frame < timer_count; frame++) begin
      timer_end[frame] = frame + 1 < timer_count ? timer_start[frame + 1] : timer_start[frame] + FRAME_CYCLES;
    end
  endfunction

  function automatic bit timer_full(int frame);
    return timer_end[frame] - timer_start[frame] == FRAME_CYCLES && timer_beats[frame] == 64;
  endfunction

  // output beats due for a frame: its length in clk_d2 periods
  function automatic int timer_output_beats(int frame);
    int length;
    length = (timer_end[frame] - timer_start[frame]) / 2;
    return length > 128 ? 128 : length;
  endfunction

  function automatic bit timer_judged(int frame);
    return timer_start[frame] >= capture_edge[FIRST_JUDGED] && timer_start[frame] <= capture_edge[LAST_JUDGED];
  endfunction

  // bin of an output frame as the slot map and zero phase make it
  function automatic logic [23:0] expected_bin(int frame, int port, int bin);
    int index;
    int source;
    source = output_source[bin];
    if (bin / 4 >= timer_beats[frame] || source < 0 || source / 4 >= timer_beats[frame]) begin
      return 'x;
    end
    index = timer_first_beat[frame] + source / 4;
    if (beat_config[index]) begin
      return '0;
    end
    return rotator.rotate(input_sample(beat_seq[index], port, 4 * beat_index[index] + source % 4), 24'd0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // output frames

  function automatic void output_beat(int launch);
    bit any_valid;
    int segment;
    any_valid = 1'b0;
    for (int port = 0; port < 4; port++) begin
      any_valid |= pre_valid[port] === 1'b1;
    end
    if (any_valid && !valid_rose) begin
      valid_rose = 1'b1;
      note($sformatf("output valid rose at %s", edge_text(launch)));
    end
    if (!valid_rose) begin
      return;
    end
    checks++;
    for (int port = 0; port < 4; port++) begin
      if (pre_valid[port] !== 1'b1) begin
        fail($sformatf("port %0d valid %b at %s after it rose", port, pre_valid[port], edge_text(launch)));
      end
    end

    // frames are kept from a little before the first judged one
    if (origin < 0 || launch < origin + FRAME_CYCLES * (FIRST_JUDGED + 1) || segment_count >= MAX_SEGMENTS) begin
      return;
    end
    if (pre_sof[0] === 1'b1 || (segment_open && segment_beats[segment_count - 1] == 128)) begin
      segment = segment_count;
      segment_launch[segment] = launch;
      segment_beats[segment] = 0;
      segment_sof[segment] = pre_sof[0] === 1'b1;
      segment_disagree[segment] = 1'b0;
      segment_frame[segment] = -1;
      segment_rule[segment] = "";
      segment_intact[segment] = 1'b0;
      segment_count++;
      segment_open = 1'b1;
    end
    if (!segment_open) begin
      return;
    end
    segment = segment_count - 1;
    for (int port = 1; port < 4; port++) begin
      if (pre_sof[port] !== pre_sof[0]) begin
        segment_disagree[segment] = 1'b1;
      end
    end
    for (int port = 0; port < 4; port++) begin
      segment_bins[segment][port][2 * segment_beats[segment]] = pre_data[port][23:0];
      segment_bins[segment][port][2 * segment_beats[segment] + 1] = pre_data[port][47:24];
    end
    segment_beats[segment]++;
  endfunction

  function automatic bit has_status(int segment);
    return segment_beats[segment] == 128;
  endfunction

  // received bins of SEGMENT that differ from FRAME, the status word's frame number included
  function automatic int differences(int segment, int frame, bit show);
    int count;
    int shown;
    logic [23:0] seen;
    logic [23:0] expected;
    count = 0;
    shown = 0;
    for (int port = 0; port < 4; port++) begin
      for (int bin = 0; bin < 2 * segment_beats[segment]; bin++) begin
        seen = segment_bins[segment][port][bin];
        if (port == 0 && bin == 255) begin
          if (seen[15:0] !== 16'(timer_number[frame])) begin
            count++;
            if (show && shown < 3) begin
              $display("      status %06h: frame number %0d, expected %0d", seen, seen[15:0], timer_number[frame]);
              shown++;
            end
          end
          continue;
        end
        // a bin past the frame's captured beats is never right
        expected = expected_bin(frame, port, bin);
        if (bin / 4 >= timer_beats[frame] || seen !== expected) begin
          count++;
          if (show && shown < 3) begin
            $display("      port %0d bin %0d: %06h, expected %06h", port, bin, seen, expected);
            shown++;
          end
        end
      end
    end
    return count;
  endfunction

  function automatic int distance(int segment, int frame);
    int gap;
    gap = segment_launch[segment] - (timer_start[frame] + LATENCY_CYCLES);
    return gap < 0 ? -gap : gap;
  endfunction

  // Each output frame goes to the frame that more than half of its bins match, else to the one
  // that its status word names, else to the one due within a quarter frame of its launch. A frame
  // split half and half between two inputs is not placed by its bins.
  function automatic void assign_segment(int segment);
    int best;
    int best_count;
    int match_count;
    int received;
    logic [15:0] number;
    received = 8 * segment_beats[segment];
    best = -1;
    best_count = 0;
    for (int frame = 0; frame < timer_count; frame++) begin
      if (!timer_judged(frame) || timer_segment[frame] >= 0 || distance(segment, frame) > 3 * FRAME_CYCLES) begin
        continue;
      end
      match_count = received - differences(segment, frame, 1'b0);
      if (match_count > best_count) begin
        best = frame;
        best_count = match_count;
      end
    end
    if (best >= 0 && 2 * best_count > received) begin
      segment_frame[segment] = best;
      segment_rule[segment] = "by its bins";
      return;
    end
    if (has_status(segment) && segment_sof[segment]) begin
      number = segment_bins[segment][0][255][15:0];
      for (int frame = 0; frame < timer_count; frame++) begin
        if (timer_judged(frame) && timer_segment[frame] < 0 && 16'(timer_number[frame]) === number &&
            distance(segment, frame) <= 2 * FRAME_CYCLES) begin
          segment_frame[segment] = frame;
          segment_rule[segment] = "by its status word";
          return;
        end
      end
    end
    for (int frame = 0; frame < timer_count; frame++) begin
      if (timer_judged(frame) && timer_segment[frame] < 0 && distance(segment, frame) <= FRAME_CYCLES / 4) begin
        segment_frame[segment] = frame;
        segment_rule[segment] = "by its launch";
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // verdict

  // At a move only the output frames of the two input frames ahead of the cut frame may be
  // corrupted. The frames that judge_run leaves in flight are held to that here, and when the cut
  // frame is 16 edges or longer the earlier of the two must be intact at the normal latency too.
  function automatic void check_move_frames();
    int cut;
    int cut_length;
    int segment;
    int latency;
    string role;

    cut = -1;
    for (int index = 0; index < timer_count; index++) begin
      if (timer_end[index] == settle_edge && !timer_full(index)) begin
        cut = index;
      end
    end
    checks++;
    if (cut < 2) begin
      fail($sformatf("no cut frame ends at the sof that moves the timer, %s", edge_text(settle_edge)));
      return;
    end
    cut_length = timer_end[cut] - timer_start[cut];
    note($sformatf("cut frame %0d, %0d edges from %s", timer_number[cut], cut_length, edge_text(timer_start[cut])));

    // frames after the cut frame start at the moving sof and are checked in judge_run
    for (int index = 0; index < cut - 1; index++) begin
      if (!timer_judged(index) || !timer_full(index) ||
          timer_start[index] + LATENCY_CYCLES + FRAME_CYCLES <= event_edge) begin
        continue;
      end
      if (index == cut - 2 && cut_length < 16) begin
        continue;
      end
      role = index == cut - 2 ? $sformatf("two before cut frame %0d of %0d edges", timer_number[cut], cut_length) :
                                "ahead of the move";
      checks++;
      segment = timer_segment[index];
      if (segment < 0) begin
        fail($sformatf("frame %0d, %s, is never sent", timer_number[index], role));
        continue;
      end
      latency = segment_launch[segment] - timer_start[index];
      if (!segment_intact[segment]) begin
        fail($sformatf("frame %0d, %s, is not sent intact: %0d beats, %0d bins differ", timer_number[index], role,
                       segment_beats[segment], differences(segment, index, 1'b0)));
      end else if (latency != LATENCY_CYCLES) begin
        fail($sformatf("frame %0d, %s, leaves %0d cycles after its sof, not %0d", timer_number[index], role, latency,
                       LATENCY_CYCLES));
      end
    end
  endfunction

  function automatic void judge_run();
    int corrupted;
    int lost;
    int extra;
    int intact_before;
    int frame;
    int difference_count;
    int latency;
    logic [23:0] status;
    string shape;
    string verdict;

    build_timer();
    corrupted = 0;
    lost = 0;
    extra = 0;
    intact_before = 0;

    $display("output frames, edges counted in the frames before the event:");
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment_launch[segment] < capture_edge[FIRST_JUDGED] + LATENCY_CYCLES - 8 ||
          segment_launch[segment] > capture_edge[LAST_JUDGED] + LATENCY_CYCLES + 8) begin
        continue;
      end
      checks++;
      assign_segment(segment);
      frame = segment_frame[segment];
      shape = $sformatf("%0d beats", segment_beats[segment]);
      if (!segment_sof[segment]) begin
        shape = {shape, " without sof"};
      end
      if (segment_disagree[segment]) begin
        shape = {shape, ", sof differs between ports"};
      end
      status = has_status(segment) ? segment_bins[segment][0][255] : 'x;
      if (frame < 0) begin
        extra++;
        $display("  at %s: %s, status %06h, carries no frame due here: corrupted", edge_text(segment_launch[segment]), shape,
                 status);
        if (move_beats > 0) begin
          fail($sformatf("output frame at %s carries no frame due, which a move must not send",
                         edge_text(segment_launch[segment])));
        end
        continue;
      end
      timer_segment[frame] = segment;
      difference_count = differences(segment, frame, 1'b0);
      latency = segment_launch[segment] - timer_start[frame];
      segment_intact[segment] = segment_sof[segment] && !segment_disagree[segment] && difference_count == 0 &&
                                segment_beats[segment] == timer_output_beats(frame);
      // A frame that the move or the relock cut short can never come out whole, so it is listed
      // and left out of the count.
      if (!timer_full(frame)) begin
        verdict = "corrupted";
        if (segment_intact[segment]) begin
          verdict = "intact";
        end
        $display("  at %s: %s, status %06h, cut frame %0d (%0d edges, %0d output beats due) %s, latency %0d, %0d bins differ: %s, not counted",
                 edge_text(segment_launch[segment]), shape, status, timer_number[frame], timer_end[frame] - timer_start[frame],
                 timer_output_beats(frame), segment_rule[segment], latency, difference_count, verdict);
      end else if (segment_intact[segment]) begin
        $display("  at %s: %s, status %06h, frame %0d, latency %0d: intact", edge_text(segment_launch[segment]), shape,
                 status, timer_number[frame], latency);
      end else begin
        corrupted++;
        $display("  at %s: %s, status %06h, frame %0d %s, latency %0d, %0d of %0d bins differ: corrupted",
                 edge_text(segment_launch[segment]), shape, status, timer_number[frame], segment_rule[segment], latency,
                 difference_count, 8 * segment_beats[segment]);
      end
      if (!segment_intact[segment]) begin
        void'(differences(segment, frame, 1'b1));
      end
    end

    // Frames due that never came. Frames whose output ended before the event, and frames that
    // began at or after the sof that moved or relocked the timer, must be intact at the normal
    // latency. Only the frames in between are in flight.
    for (int index = 0; index < timer_count; index++) begin
      if (!timer_judged(index)) begin
        continue;
      end
      if (timer_segment[index] < 0) begin
        if (timer_full(index)) begin
          lost++;
          $display("  frame %0d (input from %s) never sent: lost", timer_number[index], edge_text(timer_start[index]));
        end else if (timer_output_beats(index) > 0) begin
          $display("  cut frame %0d (%0d edges from %s) never sent, not counted", timer_number[index],
                   timer_end[index] - timer_start[index], edge_text(timer_start[index]));
        end
      end
      if (!timer_full(index)) begin
        continue;
      end
      if (timer_start[index] + LATENCY_CYCLES + FRAME_CYCLES <= event_edge) begin
        checks++;
        if (timer_segment[index] < 0 || !segment_intact[timer_segment[index]] ||
            segment_launch[timer_segment[index]] - timer_start[index] != LATENCY_CYCLES) begin
          fail($sformatf("frame %0d, on the wire before the event, is not intact at latency %0d", timer_number[index],
                         LATENCY_CYCLES));
        end else begin
          intact_before++;
        end
      end else if (timer_start[index] >= settle_edge) begin
        checks++;
        if (timer_segment[index] < 0 || !segment_intact[timer_segment[index]]) begin
          fail($sformatf("frame %0d, input after the event, is not sent intact", timer_number[index]));
        end else if (segment_launch[timer_segment[index]] - timer_start[index] != LATENCY_CYCLES) begin
          fail($sformatf("frame %0d, input after the event, leaves %0d cycles after its sof, not %0d", timer_number[index],
                         segment_launch[timer_segment[index]] - timer_start[index], LATENCY_CYCLES));
        end
      end else if (timer_segment[index] >= 0 && segment_intact[timer_segment[index]] &&
                   segment_launch[timer_segment[index]] - timer_start[index] != LATENCY_CYCLES) begin
        note($sformatf("frame %0d in flight is intact at latency %0d", timer_number[index],
                       segment_launch[timer_segment[index]] - timer_start[index]));
      end
    end

    if (move_beats > 0) begin
      check_move_frames();
    end

    // setup: copy ended, commit done and timer locked
    for (int index = 0; index < timer_count; index++) begin
      if (timer_start[index] == capture_edge[SETUP_STATUS_FRAME] && timer_segment[index] >= 0 &&
          has_status(timer_segment[index])) begin
        checks++;
        status = segment_bins[timer_segment[index]][0][255];
        if (status[23:21] !== 3'b100) begin
          fail($sformatf("status %06h of frame %0d: expected locked, not busy, no commit pending", status,
                         timer_number[index]));
        end
      end
    end
    checks++;
    if (intact_before < 3) begin
      fail($sformatf("only %0d intact output frames before the event", intact_before));
    end

    $display("%s: %0d corrupted, %0d lost, %0d output frames carrying no frame due; %0d in all, limit %0d", test_name,
             corrupted, lost, extra, corrupted + lost + extra, corrupt_limit);
    checks++;
    if (corrupted + lost + extra > corrupt_limit) begin
      fail($sformatf("%0d output frames corrupted or lost, more than %0d", corrupted + lost + extra, corrupt_limit));
    end
    checks++;
    if (!valid_rose) begin
      fail("output valid never rose");
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  // clk_d4 rises exactly at edges n + 4m from edge n + 8 after a SYNC sampled at edge n
  function automatic void check_divider(int cycle, bit d4_rose);
    if (rule_sync < 0 || cycle < rule_from) begin
      return;
    end
    checks++;
    if (d4_rose && ((cycle - rule_sync) & 3) != 0) begin
      fail($sformatf("clk_d4_out rose at %s, SYNC sampled at %s", edge_text(cycle), edge_text(rule_sync)));
    end
    if (!d4_rose && ((cycle - rule_sync) & 3) == 0) begin
      fail($sformatf("clk_d4_out did not rise at %s, SYNC sampled at %s", edge_text(cycle), edge_text(rule_sync)));
    end
  endfunction

  function automatic void drive_point();
    int cycle;
    bit d2_rose;
    bit d4_rose;
    cycle = edge_count;
    if (cycle == RESET_CYCLES + 1) begin
      rst_n = 1'b1;
    end
    sync = (cycle + 1 == sync_start_edge) || (cycle + 1 == sync_edge);
    if (cycle == sync_start_edge || cycle == sync_edge) begin
      rule_from = cycle + 8;
      if (rule_sync >= 0 && ((cycle - rule_sync) & 3) == 0) begin
        rule_from = cycle;
      end
      rule_sync = cycle;
    end

    d2_rose = clk_d2_out === 1'b1 && !d2_before;
    d4_rose = clk_d4_out === 1'b1 && !d4_before;
    check_divider(cycle, d4_rose);
    if (d4_rose && sync_edge >= 0 && cycle >= sync_edge - 8 && cycle <= sync_edge + 16) begin
      d4_rises_near_sync.push_back(cycle);
    end
    if (d2_rose) begin
      if (last_d2_rise >= 0) begin
        output_beat(last_d2_rise);
      end
      last_d2_rise = cycle;
    end
    if (d4_rose) begin
      capture_beat(cycle);
      if (!traffic && sync_start_edge >= 0 && cycle >= sync_start_edge + 12) begin
        traffic = 1'b1;
      end
      drive_beat();
    end
  endfunction

  function automatic void sample_point();
    for (int port = 0; port < 4; port++) begin
      pre_data[port] = out_data[port];
      pre_sof[port] = out_sof[port];
      pre_valid[port] = out_valid[port];
    end
    d2_before = clk_d2_out === 1'b1;
    d4_before = clk_d4_out === 1'b1;
  endfunction

  task automatic clock_loop();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    #(real'(low_ps) / 1000.0);
    forever begin
      edge_count++;
      clk_smp = 1'b1;
      #(real'(DRIVE_DELAY_PS) / 1000.0);
      drive_point();
      #(real'(high_ps - DRIVE_DELAY_PS) / 1000.0);
      clk_smp = 1'b0;
      #(real'(low_ps - SAMPLE_ADVANCE_PS) / 1000.0);
      sample_point();
      #(real'(SAMPLE_ADVANCE_PS) / 1000.0);
    end
  endtask

  task automatic wait_edge(int cycle);
    while (edge_count < cycle) begin
      @(posedge clk_smp);
    end
  endtask

  task automatic wait_capture(int seq);
    while (capture_edge[seq] < 0) begin
      @(posedge clk_smp);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  task automatic run_frames();
    sync_start_edge = RESET_CYCLES + 1 + SYNC_AFTER_RELEASE;
    wait_capture(0);
    note($sformatf("frame 0 starts at edge %0d", origin));
    event_edge = origin + FRAME_CYCLES * EVENT_FRAME;
    settle_edge = origin + FRAME_CYCLES * (EVENT_FRAME + 1);
    if (sync_offset >= 0) begin
      sync_edge = origin + FRAME_CYCLES * EVENT_FRAME + 100 + sync_offset;
      event_edge = sync_edge;
      wait_capture(EVENT_FRAME + 1);
      settle_edge = capture_edge[EVENT_FRAME + 1];
      note($sformatf("SYNC sampled at %s, next sof at %s", edge_text(sync_edge), edge_text(settle_edge)));
      foreach (d4_rises_near_sync[index]) begin
        $display("  clk_d4_out rises at %s", edge_text(d4_rises_near_sync[index]));
      end
    end
    if (move_beats > 0) begin
      wait_capture(EVENT_FRAME + 1);
      event_edge = capture_edge[EVENT_FRAME];
      settle_edge = capture_edge[EVENT_FRAME + 1];
      note($sformatf("sof at %s and %s, the timer moves at the second", edge_text(event_edge), edge_text(settle_edge)));
    end
    wait_capture(LAST_FRAME);
    wait_edge(capture_edge[LAST_JUDGED + 1] + LATENCY_CYCLES + 8);
  endtask

  initial begin
    string move_text;
    string event_name;
    for (int seq = 0; seq < MAX_FRAMES; seq++) begin
      frame_length[seq] = 64;
      capture_edge[seq] = -1;
    end
    for (int port = 0; port < 4; port++) begin
      in_data[port] = '0;
      in_sof[port] = 1'b0;
      in_valid[port] = 1'b0;
      in_type[port] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    rotator = new(COEF_WIDTH);

    // rev_ runs drive the same events with the reversed slot map
    event_name = test_name;
    if (test_name.len() > 4 && test_name.substr(0, 3) == "rev_") begin
      reverse_map = 1'b1;
      event_name = test_name.substr(4, test_name.len() - 1);
    end

    // The channelizer cuts its frame at beat 0 of frame h-1 to p beats, so that its sof comes at
    // beat p of h-1 and again at beat p of h
    if (event_name.len() > 6 && event_name.substr(0, 5) == "move_p") begin
      move_text = event_name.substr(6, event_name.len() - 1);
      move_beats = move_text.atoi();
      if (move_beats < 1 || move_beats > 63) begin
        fail($sformatf("no test %s", test_name));
      end else begin
        frame_length[EVENT_FRAME - 1] = move_beats;
      end
    end else if (event_name == "sync_in_phase") begin
      sync_offset = 0;
    end else if (event_name == "sync_out_of_phase") begin
      sync_offset = 1;
    end else if (event_name == "sync_out_of_phase_2") begin
      sync_offset = 2;
    end else if (event_name == "sync_out_of_phase_3") begin
      sync_offset = 3;
    end else if (event_name == "steady") begin
      corrupt_limit = 0;
    end else begin
      fail($sformatf("no test %s", test_name));
    end
    build_output_source();
    $display("frames_tb +test=%s, period %0d ps, %s slot map", test_name, period_ps, reverse_map ? "reversed" : "identity");

    if (error_count == 0) begin
      fork
        clock_loop();
      join_none
      #1.0;
      rst_n = 1'b0;
      fork
        begin
          run_frames();
        end
        begin
          #(real'((LAST_FRAME + 16) * FRAME_CYCLES) * period_ns);
          fail("watchdog: the run did not end");
        end
      join_any
      disable fork;
      judge_run();
    end

    $display("frames_tb +test=%s: %0d checks", test_name, checks);
    if (checks == 0) begin
      fail("nothing was checked");
    end
    if (error_count == 0) begin
      $display("PASS frames_tb");
    end else begin
      $display("FAIL frames_tb: %0d errors", error_count);
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
