// Phase accumulator entries across holds, moves, relocks and a reset in traffic (+test=NAME)
module phases_tb;
  import cgt_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // The channelizer drives this long after a clk_smp edge and the outputs are sampled this long
  // before the next one. RTL simulation switches the divided clocks in the same time step as
  // clk_smp, so the bench never acts right at an edge.
  localparam int DRIVE_DELAY_PS = 3000;
  localparam int SAMPLE_ADVANCE_PS = 1000;
  localparam int RESET_CYCLES = 20;
  localparam int SYNC_AFTER_RELEASE = 40;

  // schedule in input frames, counted from the first sof after the start-up SYNC
  localparam int WRITE_FRAME = 10;
  localparam int COMMIT_FRAME = 36;
  localparam int COMMIT_TARGET = 38;
  localparam int SELECT_FRAME = 42;
  localparam int PROBE_FRAME = 46;
  localparam int EVENT_FRAME = 54;
  localparam int FRAMES_AFTER = 12;
  localparam int MAX_FRAMES = 76;
  localparam int MAX_EDGES = 25000;

  // SYNC of a relock run, sampled at this beat's capture edge
  localparam int RELOCK_SYNC_BEAT = 8;

  // subchannels either side of a cut frame's last read that are not judged
  localparam int CUT_MARGIN = 8;

  // Reset runs: frequency writes from this frame on, rst_n falling at this beat of the fourth frame
  // after their flip, SYNC this many edges after the release, and output frames judged in full
  // once the identity map is in use
  localparam int RESET_WRITE_FRAME = 9;
  localparam int RESET_AFTER_FLIP = 4;
  localparam int RESET_BEAT = 20;
  localparam int RESET_SYNC_DELAY = 48;
  localparam int RESET_JUDGED_FRAMES = 3;
  localparam int STORED_PROBE_LANE = 1;
  localparam int STORED_PROBE_SUBCHANNEL = 1;

  // Increments near badly approximable fractions of a cycle. No multiple up to 40 frames comes
  // within 1/80 of a cycle of a whole one, where a wrong phase could leave a sample unchanged.
  localparam logic [23:0] INCREMENTS[4] = '{24'h9E_3779, 24'h61_C886, 24'h6A_09E6, 24'hBB_67AE};

  // failure kinds
  localparam int KIND_FRAME = 0;
  localparam int KIND_ZERO = 1;
  localparam int KIND_RUNNING = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_EVENT = 4;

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
  string test_name = "";
  real period_ns = 8.695;
  int period_ps = 8695;
  string event_kind = "";
  int hold_edges = 0;
  int hold_bin = 0;
  int sync_frame = EVENT_FRAME;
  int cut_beats = 0;
  int probe_lane = 0;
  int probe_subchannel = 0;
  int print_limit = 24;
  int first_probe_subchannel = 0;
  int reset_cycles = 0;

  // results
  int error_count = 0;
  int kind_count[5];
  int checks = 0;
  int frames_after = 0;
  int frames_before = 0;
  int zero_frames_wrong = 0;
  int first_wrong = -1;
  int last_wrong = -1;

  // time base
  int edge_count = 0;
  bit d2_before = 1'b0;
  bit d4_before = 1'b0;
  int last_d2_rise = -1;
  int sync_start_edge = -1;
  int sync_edge = -1;
  int d4_rises[$];

  // channelizer, by its own frame count
  bit traffic = 1'b0;
  int frame_seq = 0;
  int frame_beat = 0;
  int frame_length[MAX_FRAMES];
  int capture_edge[MAX_FRAMES];
  bit beat_config[MAX_FRAMES][64];
  bit pins_valid = 1'b0;
  int pins_seq = 0;
  int pins_beat = 0;
  int origin = -1;
  logic [95:0] writes[$];
  int write_index = 0;

  // event and the frames judged around it
  int event_edge = -1;
  int settle_seq = -1;

  // output beats, by launch edge
  logic [47:0] pre_data[4];
  logic [3:0] pre_sof;
  logic [3:0] pre_valid;
  bit launched[MAX_EDGES];
  logic [47:0] launched_data[MAX_EDGES][4];
  logic [3:0] launched_sof[MAX_EDGES];
  logic [3:0] launched_valid[MAX_EDGES];

  // reset in traffic and the NCO's first frame after it
  int reset_edge = -1;
  int release_edge = -1;
  int restart_sync_edge = -1;
  int reset_seq = -1;
  int lock_seq = -1;
  int first_seq = -1;
  int rename_seq = -1;
  int plan_step = 0;
  int stored_commit_seq = -1;
  int stored_status_seq = -1;
  int stored_status_beat = -1;
  int map_commit_seq = -1;
  int map_status_seq = -1;
  int map_status_beat = -1;
  logic [95:0] map_writes[$];
  int map_index = 0;
  int samples_judged = 0;
  int probes_judged = 0;
  int stored_probes_running = 0;
  int subchannel_samples[4][256];

  cgt_rotator rotator;

  function automatic void fail(int kind, string text);
    error_count++;
    if (kind_count[kind] < print_limit) begin
      $display("FAIL phases_tb: %s", text);
    end
    kind_count[kind]++;
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
  endfunction

  function automatic string edge_text(int cycle);
    if (event_kind == "reset") begin
      for (int seq = MAX_FRAMES - 1; seq >= 0; seq--) begin
        if (capture_edge[seq] >= 0 && capture_edge[seq] <= cycle) begin
          return $sformatf("input frame %0d edge %0d", seq, cycle - capture_edge[seq]);
        end
      end
    end
    if (origin < 0) begin
      return $sformatf("edge %0d", cycle);
    end
    return $sformatf("frame %0d edge %0d", (cycle - origin) / FRAME_CYCLES, (cycle - origin) % FRAME_CYCLES);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // tables and data

  // Lane 0 runs every subchannel but 253 to 255, and lanes 1 and 2 the odd and the even ones, so
  // that a neighbour's word shows in a zero-increment entry. Lane 3 keeps the default table, where
  // a neighbour's word shows only by its last_bin, on an odd frame.
  function automatic logic [23:0] increment(int lane, int subchannel);
    bit running;
    case (lane)
      0: running = subchannel < 253;
      1: running = subchannel % 2 == 1;
      2: running = subchannel % 2 == 0;
      default: running = 1'b0;
    endcase
    return running ? INCREMENTS[(subchannel + subchannel / 4 + lane) % 4] : 24'd0;
  endfunction

  // Every frame from the commit's on that reads a subchannel advances it by its increment once. A
  // hold adds and loses no frame. A frame that a move or relock cuts after p beats reads the
  // subchannels up to about 4p, and where exactly it stops is left to the pipeline, so the running
  // subchannels within CUT_MARGIN of 4p are not judged after the cut.
  function automatic bit reached_in_cut(int subchannel);
    return subchannel < 4 * cut_beats;
  endfunction

  function automatic bit phase_known(int seq, int lane, int subchannel);
    if (increment(lane, subchannel) == 24'd0 || seq < settle_seq || event_kind == "hold") begin
      return 1'b1;
    end
    return subchannel + CUT_MARGIN < 4 * cut_beats || subchannel >= 4 * cut_beats + CUT_MARGIN;
  endfunction

  function automatic logic [23:0] expected_phase(int seq, int lane, int subchannel);
    longint frames;
    longint advance;
    if (seq < COMMIT_TARGET) begin
      return 24'd0;
    end
    frames = seq - COMMIT_TARGET;
    if (event_kind != "hold" && seq >= settle_seq && !reached_in_cut(subchannel)) begin
      frames--;
    end
    advance = frames * longint'(increment(lane, subchannel));
    return advance[23:0];
  endfunction

  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h85EB_CA6B;
    result = result ^ (result >> 13);
    result = result * 32'hC2B2_AE35;
    result = result ^ (result >> 16);
    return result;
  endfunction

  // Port-0 bins of a configuration beat become zero samples
  function automatic logic [23:0] input_sample(int seq, int port, int bin);
    logic [31:0] hash;
    if (port == 0 && beat_config[seq][bin / 4]) begin
      return 24'd0;
    end
    hash = scramble(seq * 32'h9E37_79B1 + port * 32'h7F4A_7C15 + bin);
    return hash[23:0];
  endfunction

  // every slot unmuted to its own port and bin, then the frequency entries that run
  function automatic void build_writes();
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 256; slot++) begin
        writes.push_back(config_beat(OPCODE_WRITE, lane, TABLE_SLOT, slot, slot_word(0, lane, slot)));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        if (increment(lane, subchannel) != 24'd0) begin
          writes.push_back(config_beat(OPCODE_WRITE, lane, TABLE_FREQUENCY, subchannel,
                                       frequency_word(subchannel, increment(lane, subchannel))));
        end
      end
    end
  endfunction

  // nearest subchannel below with an increment, probed first to show the probe live
  function automatic int running_neighbour(int lane, int subchannel);
    for (int step = 1; step < 256; step++) begin
      if (increment(lane, (subchannel + 256 - step) % 256) != 24'd0) begin
        return (subchannel + 256 - step) % 256;
      end
    end
    return subchannel;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // channelizer

  function automatic bit config_for(int seq, int beat, output logic [95:0] data);
    data = '0;
    if (event_kind == "reset") begin
      return reset_config_for(seq, beat, data);
    end
    if (seq >= WRITE_FRAME && seq < COMMIT_FRAME && beat > 0 && write_index < writes.size()) begin
      data = writes[write_index];
      write_index++;
      return 1'b1;
    end
    if (seq == COMMIT_FRAME && beat == 2) begin
      if (write_index < writes.size()) begin
        fail(KIND_EVENT, $sformatf("bench plan: %0d table writes left at the commit", writes.size() - write_index));
      end
      data = config_beat(OPCODE_COMMIT, 0, 0, 0, COMMIT_TARGET);
      return 1'b1;
    end
    if (seq == SELECT_FRAME && beat == 10) begin
      data = config_beat(OPCODE_STATUS, 0, 0, 1, 32'd0);
      return 1'b1;
    end
    if (seq == SELECT_FRAME && beat == 20) begin
      data = config_beat(OPCODE_PROBE, probe_lane, 0, first_probe_subchannel, 32'd0);
      return 1'b1;
    end
    if (seq == PROBE_FRAME && beat == 20) begin
      data = config_beat(OPCODE_PROBE, probe_lane, 0, probe_subchannel, 32'd0);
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
    beat_config[frame_seq][frame_beat] = is_config;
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
    frame_beat++;
    if (frame_beat == frame_length[frame_seq]) begin
      frame_beat = 0;
      frame_seq++;
    end
  endfunction

  function automatic void capture_beat(int cycle);
    if (pins_valid && pins_beat == 0) begin
      capture_edge[pins_seq] = cycle;
      if (pins_seq == 0) begin
        origin = cycle;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks and sampling

  function automatic void record_beat(int launch);
    if (launch < 0 || launch >= MAX_EDGES) begin
      return;
    end
    launched[launch] = 1'b1;
    launched_sof[launch] = pre_sof;
    launched_valid[launch] = pre_valid;
    for (int port = 0; port < 4; port++) begin
      launched_data[launch][port] = pre_data[port];
    end
  endfunction

  function automatic void drive_point();
    int cycle;
    bit d2_rose;
    bit d4_rose;
    cycle = edge_count;
    if (cycle == RESET_CYCLES + 1 || cycle == release_edge) begin
      rst_n = 1'b1;
    end
    if (cycle == reset_edge) begin
      rst_n = 1'b0;
    end
    sync = (cycle + 1 == sync_start_edge) || (cycle + 1 == sync_edge) || (cycle + 1 == restart_sync_edge);
    d2_rose = clk_d2_out === 1'b1 && !d2_before;
    d4_rose = clk_d4_out === 1'b1 && !d4_before;

    // a beat launched at a clk_d2 edge is sampled just before the next one
    if (d2_rose) begin
      if (last_d2_rise >= 0) begin
        record_beat(last_d2_rise);
      end
      last_d2_rise = cycle;
    end
    if (d4_rose) begin
      if (sync_edge >= 0 && cycle >= sync_edge - 16 && cycle <= sync_edge + 16) begin
        d4_rises.push_back(cycle);
      end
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
  // verdict

  // timer frame number of a channelizer frame: a relock renames the frame at its sof 0, and a
  // move counts on
  function automatic int frame_number(int seq);
    if (event_kind == "reset") begin
      if (rename_seq >= 0 && seq >= rename_seq) begin
        return seq - rename_seq;
      end
      return lock_seq >= 0 && seq >= lock_seq ? seq - lock_seq : seq;
    end
    if (seq >= settle_seq && event_kind != "move") begin
      return seq - settle_seq;
    end
    return seq;
  endfunction

  function automatic string frame_text(int seq);
    return $sformatf("frame %0d (input frame %0d)", frame_number(seq), seq);
  endfunction

  // The status word of a frame carries its number up to two frames before the status select, and
  // the probed phase from the frame after it. Returns 1 if wrong, 0 if right, -1 if not judged.
  function automatic int check_status(int seq, logic [23:0] seen);
    int subchannel;
    logic [23:0] phase;
    if (seq <= SELECT_FRAME - 2) begin
      checks++;
      if (seen[15:0] !== 16'(frame_number(seq)) || seen[23] !== 1'b1) begin
        fail(KIND_STATUS, $sformatf("%s: status word %06h, expected locked and frame number %0d", frame_text(seq), seen,
                                    frame_number(seq)));
        return 1;
      end
      return 0;
    end
    if (seq <= SELECT_FRAME) begin
      return -1;
    end
    subchannel = seq > PROBE_FRAME ? probe_subchannel : first_probe_subchannel;
    if (!phase_known(seq, probe_lane, subchannel)) begin
      return -1;
    end
    checks++;
    phase = expected_phase(seq, probe_lane, subchannel);
    if (seen !== phase) begin
      fail(KIND_STATUS, $sformatf("%s: probe phase of lane %0d subchannel %0d (increment %06h) %06h, expected %06h",
                                  frame_text(seq), probe_lane, subchannel, increment(probe_lane, subchannel), seen,
                                  phase));
      return 1;
    end
    return 0;
  endfunction

  // Rotated samples of one output frame at the fixed latency. Port l bin s carries lane l's
  // subchannel s, and port 0 bin 255 the status word.
  function automatic void judge_frame(int seq);
    int launch;
    int bin;
    int zero_checked;
    int zero_wrong;
    int running_checked;
    int running_wrong;
    int status;
    int kind;
    logic [23:0] seen;
    logic [23:0] phase;
    logic [23:0] expected;
    string role;
    string wrong_text;
    wrong_text = "";
    zero_checked = 0;
    zero_wrong = 0;
    running_checked = 0;
    running_wrong = 0;
    status = -1;
    for (int beat = 0; beat < 128; beat++) begin
      launch = capture_edge[seq] + LATENCY_CYCLES + 2 * beat;
      checks++;
      if (launch >= MAX_EDGES || !launched[launch]) begin
        fail(KIND_FRAME, $sformatf("%s: no output beat %0d launched at %s", frame_text(seq), beat, edge_text(launch)));
        continue;
      end
      if (launched_valid[launch] !== 4'hF || launched_sof[launch] !== {4{beat == 0}}) begin
        fail(KIND_FRAME, $sformatf("%s beat %0d: valid %b, sof %b", frame_text(seq), beat, launched_valid[launch],
                                   launched_sof[launch]));
      end
      for (int port = 0; port < 4; port++) begin
        for (int half = 0; half < 2; half++) begin
          bin = 2 * beat + half;
          seen = launched_data[launch][port][24 * half +: 24];
          if (port == 0 && bin == 255) begin
            status = check_status(seq, seen);
            continue;
          end
          if (!phase_known(seq, port, bin)) begin
            continue;
          end
          phase = expected_phase(seq, port, bin);
          expected = rotator.rotate(input_sample(seq, port, bin), phase);
          kind = increment(port, bin) == 24'd0 ? KIND_ZERO : KIND_RUNNING;
          checks++;
          if (kind == KIND_ZERO) begin
            zero_checked++;
          end else begin
            running_checked++;
          end
          if (seen !== expected) begin
            if (kind == KIND_ZERO) begin
              zero_wrong++;
            end else begin
              running_wrong++;
            end
            if (zero_wrong + running_wrong <= 8) begin
              wrong_text = {wrong_text, $sformatf(" %0d:%0d", port, bin)};
            end
            fail(kind, $sformatf("%s port %0d bin %0d: %06h, expected %06h (phase %06h, increment %06h)", frame_text(seq),
                                 port, bin, seen, expected, phase, increment(port, bin)));
          end
        end
      end
    end
    role = seq < settle_seq ? "before the event" : "after the event";
    $display("  %s, %s: zero-increment bins %0d of %0d wrong, running bins %0d of %0d wrong, status word %s%s",
             frame_text(seq), role, zero_wrong, zero_checked, running_wrong, running_checked,
             status > 0 ? "wrong" : status == 0 ? "right" : "not judged", wrong_text == "" ? "" : {"; port:bin", wrong_text});
    if (seq >= settle_seq && zero_wrong > 0) begin
      zero_frames_wrong++;
      if (first_wrong < 0) begin
        first_wrong = frame_number(seq);
      end
      last_wrong = frame_number(seq);
    end
  endfunction

  // The SYNC of a hold is sampled o edges after a clk_d4 edge and lengthens that clk_d4 period
  // by o; the SYNC of a relock is sampled at a clk_d4 edge and changes nothing
  function automatic void check_event_clocks();
    int earlier;
    int later;
    if (event_kind == "move") begin
      return;
    end
    earlier = -1;
    later = -1;
    foreach (d4_rises[index]) begin
      if (d4_rises[index] <= sync_edge) begin
        earlier = d4_rises[index];
      end else if (later < 0) begin
        later = d4_rises[index];
      end
    end
    checks++;
    $display("  clk_d4_out rises at %s and %s around the SYNC at %s", edge_text(earlier), edge_text(later),
             edge_text(sync_edge));
    if (earlier < 0 || later < 0 || sync_edge - earlier != hold_edges || later - earlier != 4 + hold_edges) begin
      fail(KIND_EVENT, $sformatf("clk_d4_out rises at %s and %s around the SYNC at %s, not a hold of %0d edges",
                                 edge_text(earlier), edge_text(later), edge_text(sync_edge), hold_edges));
    end
  endfunction

  // Frames whose output has left before a SYNC, or that come two or more before the frame that a
  // move cuts, are due intact, like every frame from the one that starts at the relocking or moving
  // sof. The frames in between are left alone.
  function automatic void judge_run();
    $display("output frames at latency %0d:", LATENCY_CYCLES);
    for (int seq = COMMIT_TARGET; seq < settle_seq; seq++) begin
      if (event_kind == "move" ? seq < EVENT_FRAME - 2 :
                                 capture_edge[seq] + LATENCY_CYCLES + FRAME_CYCLES <= event_edge) begin
        judge_frame(seq);
        frames_before++;
      end
    end
    $display("  frames in flight at the event are not judged");
    for (int seq = settle_seq; seq < settle_seq + FRAMES_AFTER; seq++) begin
      judge_frame(seq);
      frames_after++;
    end
    check_event_clocks();
    checks++;
    if (frames_before < 8 || frames_after < FRAMES_AFTER) begin
      fail(KIND_EVENT, $sformatf("only %0d frames judged before the event and %0d after", frames_before, frames_after));
    end
    if (zero_frames_wrong > 0) begin
      $display("%s: zero-increment bins wrong in %0d of %0d frames after the event, frames %0d to %0d", test_name,
               zero_frames_wrong, frames_after, first_wrong, last_wrong);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // reset in traffic

  // Before the reset every subchannel of every lane runs, so that every accumulator entry holds a
  // phase other than 0 when rst_n falls. The fill then restores increment 0 everywhere.
  function automatic logic [23:0] stored_increment(int lane, int subchannel);
    return INCREMENTS[(subchannel + subchannel / 4 + lane) % 4];
  endfunction

  function automatic void build_reset_writes();
    for (int lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        writes.push_back(config_beat(OPCODE_WRITE, lane, TABLE_FREQUENCY, subchannel,
                                     frequency_word(subchannel, stored_increment(lane, subchannel))));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 256; slot++) begin
        map_writes.push_back(config_beat(OPCODE_WRITE, lane, TABLE_SLOT, slot, slot_word(0, lane, slot)));
      end
    end
  endfunction

  // Before the reset: the frequency writes, their commit, a probe select and status select 1. After
  // the NCO's first frame: the identity map, its commit, and the probe of lane 0 subchannel 255,
  // whose output bin carries the status word.
  function automatic bit reset_config_for(int seq, int beat, output logic [95:0] data);
    data = '0;
    if (beat == 0) begin
      return 1'b0;
    end
    if (plan_step < 3 && seq >= RESET_WRITE_FRAME) begin
      if (write_index < writes.size()) begin
        data = writes[write_index];
        write_index++;
        return 1'b1;
      end
      case (plan_step)
        0: begin
          data = config_beat(OPCODE_COMMIT, 0, 0, 0, frame_number(seq) + 2);
          stored_commit_seq = seq;
          reset_seq = seq + 2 + RESET_AFTER_FLIP;
          lock_seq = reset_seq + 1;
        end
        1: data = config_beat(OPCODE_PROBE, STORED_PROBE_LANE, 0, STORED_PROBE_SUBCHANNEL, 32'd0);
        default: begin
          data = config_beat(OPCODE_STATUS, 0, 0, 1, 32'd0);
          stored_status_seq = seq;
          stored_status_beat = beat;
        end
      endcase
      plan_step++;
      return 1'b1;
    end
    if (plan_step >= 3 && first_seq >= 0 && seq > first_seq) begin
      if (map_index < map_writes.size()) begin
        data = map_writes[map_index];
        map_index++;
        return 1'b1;
      end
      case (plan_step)
        3: begin
          data = config_beat(OPCODE_COMMIT, 0, 0, 0, frame_number(seq) + 2);
          map_commit_seq = seq;
        end
        4: data = config_beat(OPCODE_PROBE, 0, 0, 255, 32'd0);
        5: begin
          data = config_beat(OPCODE_STATUS, 0, 0, 1, 32'd0);
          map_status_seq = seq;
          map_status_beat = beat;
        end
        default: return 1'b0;
      endcase
      plan_step++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // first output frame that shows a status select made in beat j of frame g
  function automatic int status_from(int seq, int beat);
    return beat <= 5 ? seq - 2 : seq - 1;
  endfunction

  // Phase of a subchannel in a frame before the reset. The flip frame reads the phase 0 left by
  // the default increments and every later frame adds the increment.
  function automatic logic [23:0] stored_phase(int seq, int lane, int subchannel);
    longint advance;
    if (seq <= stored_commit_seq + 2) begin
      return 24'd0;
    end
    advance = longint'(seq - stored_commit_seq - 2) * longint'(stored_increment(lane, subchannel));
    return advance[23:0];
  endfunction

  // status word of an output frame that no hold has shifted, from port 0 beat 127
  function automatic bit status_word(int seq, output logic [23:0] word);
    int launch;
    word = '0;
    launch = capture_edge[seq] + LATENCY_CYCLES + 254;
    checks++;
    if (launch >= MAX_EDGES || !launched[launch] || launched_valid[launch][0] !== 1'b1) begin
      fail(KIND_FRAME, $sformatf("%s: no valid port-0 beat 127 launched at %s", frame_text(seq), edge_text(launch)));
      return 1'b0;
    end
    word = launched_data[launch][0][47:24];
    return 1'b1;
  endfunction

  function automatic void judge_probe(int seq, int lane, int subchannel, logic [23:0] phase, logic [23:0] seen);
    checks++;
    probes_judged++;
    if (seen !== phase) begin
      fail(KIND_STATUS, $sformatf("%s: probe phase of lane %0d subchannel %0d %06h, expected %06h", frame_text(seq),
                                  lane, subchannel, seen, phase));
    end
  endfunction

  // Every output frame of the identity map carries the input at phase 0, because the fill left
  // increment 0 everywhere and the NCO's first frame took every stored phase as zero. A bin
  // counts as judged for its subchannel when its input sample is not zero.
  function automatic void judge_restarted_frame(int seq);
    int launch;
    int bin;
    int wrong;
    int judged;
    logic [23:0] sample;
    logic [23:0] seen;
    logic [23:0] expected;
    string wrong_text;
    wrong = 0;
    judged = 0;
    wrong_text = "";
    for (int beat = 0; beat < 128; beat++) begin
      launch = capture_edge[seq] + LATENCY_CYCLES + 2 * beat;
      checks++;
      if (launch >= MAX_EDGES || !launched[launch]) begin
        fail(KIND_FRAME, $sformatf("%s: no output beat %0d launched at %s", frame_text(seq), beat, edge_text(launch)));
        continue;
      end
      if (launched_valid[launch] !== 4'hF || launched_sof[launch] !== {4{beat == 0}}) begin
        fail(KIND_FRAME, $sformatf("%s beat %0d: valid %b, sof %b", frame_text(seq), beat, launched_valid[launch],
                                   launched_sof[launch]));
      end
      for (int port = 0; port < 4; port++) begin
        for (int half = 0; half < 2; half++) begin
          bin = 2 * beat + half;
          seen = launched_data[launch][port][24 * half +: 24];
          if (port == 0 && bin == 255) begin
            judge_probe(seq, 0, 255, 24'd0, seen);
            continue;
          end
          sample = input_sample(seq, port, bin);
          expected = rotator.rotate(sample, 24'd0);
          checks++;
          samples_judged++;
          judged++;
          if (sample != 24'd0) begin
            subchannel_samples[port][bin]++;
          end
          if (seen !== expected) begin
            wrong++;
            if (wrong <= 8) begin
              wrong_text = {wrong_text, $sformatf(" %0d:%0d", port, bin)};
            end
            fail(KIND_ZERO, $sformatf("%s port %0d bin %0d: %06h, expected %06h (sent %06h, phase 0)", frame_text(seq),
                                      port, bin, seen, expected, sample));
          end
        end
      end
    end
    $display("  %s: %0d of %0d bins wrong%s", frame_text(seq), wrong, judged,
             wrong_text == "" ? "" : {"; port:bin", wrong_text});
  endfunction

  function automatic void judge_reset_run();
    logic [23:0] word;
    int rise;
    int early_valid;
    int covered;
    int last_seq;
    int numbers_judged;
    int numbers_wrong;

    // probe before the reset, once the stored increments run
    $display("status words before the reset (probe of lane %0d subchannel %0d):", STORED_PROBE_LANE,
             STORED_PROBE_SUBCHANNEL);
    for (int seq = status_from(stored_status_seq, stored_status_beat); seq <= reset_seq - 3; seq++) begin
      if (status_word(seq, word)) begin
        judge_probe(seq, STORED_PROBE_LANE, STORED_PROBE_SUBCHANNEL,
                    seq > stored_commit_seq ? stored_phase(seq, STORED_PROBE_LANE, STORED_PROBE_SUBCHANNEL) : 24'd0,
                    word);
        $display("  %s: %06h", frame_text(seq), word);
        if (stored_phase(seq, STORED_PROBE_LANE, STORED_PROBE_SUBCHANNEL) != 24'd0) begin
          stored_probes_running++;
        end
      end
    end
    checks++;
    if (stored_probes_running == 0) begin
      fail(KIND_EVENT, "bench plan: no probe phase judged after the stored increments began to run");
    end

    // valid rises with sof on the output frame of the NCO's first frame, whose hold delays it
    rise = capture_edge[first_seq + 1] + LATENCY_CYCLES - FRAME_CYCLES;
    early_valid = 0;
    for (int launch = release_edge; launch < rise && launch < MAX_EDGES; launch++) begin
      if (launched[launch] && launched_valid[launch] !== 4'h0) begin
        early_valid++;
        if (early_valid <= 4) begin
          fail(KIND_FRAME, $sformatf("output valid %b at %s, before the first frame's output", launched_valid[launch],
                                     edge_text(launch)));
        end
      end
    end
    checks++;
    if (rise >= MAX_EDGES || !launched[rise] || launched_valid[rise] !== 4'hF || launched_sof[rise] !== 4'hF) begin
      fail(KIND_FRAME, $sformatf("output valid and sof do not rise at %s with the output frame of %s",
                                 edge_text(rise), frame_text(first_seq)));
    end else begin
      $display("output valid rises with sof at %s, on the output frame of %s", edge_text(rise), frame_text(first_seq));
    end

    // frame numbers after the lock, then the probe of lane 0 subchannel 255 at phase 0
    numbers_judged = 0;
    numbers_wrong = 0;
    for (int seq = first_seq + 2; seq < map_commit_seq + 2; seq++) begin
      if (!status_word(seq, word)) begin
        continue;
      end
      if (seq < status_from(map_status_seq, map_status_beat)) begin
        checks++;
        numbers_judged++;
        if (word[23] !== 1'b1 || word[15:0] !== 16'(frame_number(seq))) begin
          numbers_wrong++;
          fail(KIND_STATUS, $sformatf("%s: status word %06h, expected locked and frame number %0d", frame_text(seq),
                                      word, frame_number(seq)));
        end
      end else begin
        judge_probe(seq, 0, 255, 24'd0, word);
        $display("  %s: probe phase of lane 0 subchannel 255 %06h", frame_text(seq), word);
      end
    end
    $display("status words after the reset: frame number wrong in %0d of %0d, from %s", numbers_wrong, numbers_judged,
             frame_text(first_seq + 2));

    $display("output frames of the identity map:");
    last_seq = map_commit_seq + 2 + RESET_JUDGED_FRAMES - 1;
    for (int seq = map_commit_seq + 2; seq <= last_seq; seq++) begin
      judge_restarted_frame(seq);
    end
    if (hold_edges > 0) begin
      check_event_clocks();
    end

    // every subchannel of every lane, lane 0 subchannel 255 by the probe
    covered = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        if (subchannel_samples[lane][subchannel] > 0 || (lane == 0 && subchannel == 255 && probes_judged > 0)) begin
          covered++;
        end
      end
    end
    $display("%s: %0d samples and %0d probe phases judged, %0d of 1024 subchannels with a sample that is not zero",
             test_name, samples_judged, probes_judged, covered);
    checks++;
    if (covered < 1024) begin
      fail(KIND_EVENT, $sformatf("only %0d of 1024 subchannels judged", covered));
    end
  endfunction

  // rst_n falls in traffic, SYNC locks the timer again, and a hold of the count, if any, comes at
  // the start of the NCO's first frame after the fill
  task automatic run_reset();
    int fill_earliest;
    int fill_latest;
    int predicted;
    sync_start_edge = RESET_CYCLES + 1 + SYNC_AFTER_RELEASE;
    wait_capture(0);
    note($sformatf("frame 0 starts at edge %0d", origin));
    checks++;
    if (origin + RESET_WRITE_FRAME * FRAME_CYCLES <
        RESET_CYCLES + 1 + RESET_RELEASE_CYCLES + TABLE_CYCLES + TABLE_SLACK_CYCLES) begin
      fail(KIND_EVENT, "bench plan: the frequency writes begin before the fill has surely ended");
    end
    while (reset_seq < 0) begin
      @(posedge clk_smp);
    end
    wait_capture(reset_seq);
    reset_edge = capture_edge[reset_seq] + 4 * RESET_BEAT + 1;
    release_edge = reset_edge + reset_cycles;
    restart_sync_edge = release_edge + RESET_SYNC_DELAY;
    wait_capture(lock_seq);
    note($sformatf("rst_n low from %s for %0d edges, SYNC sampled at %s, lock at %s", edge_text(reset_edge),
                   reset_cycles, edge_text(restart_sync_edge), edge_text(capture_edge[lock_seq])));
    checks++;
    if (capture_edge[lock_seq] <= restart_sync_edge + 4) begin
      fail(KIND_EVENT, "bench plan: the SYNC after the reset comes after the next sof");
    end

    // The table ports leave reset within RESET_RELEASE_CYCLES of the release and fill for
    // TABLE_CYCLES. No frame may begin near that end, or the first frame would be unknown.
    fill_earliest = release_edge + TABLE_CYCLES;
    fill_latest = release_edge + RESET_RELEASE_CYCLES + TABLE_CYCLES;
    first_seq = lock_seq + 1;
    predicted = capture_edge[lock_seq] + FRAME_CYCLES;
    while (predicted < fill_latest + TABLE_SLACK_CYCLES) begin
      first_seq++;
      predicted += FRAME_CYCLES;
    end
    checks++;
    if (predicted - FRAME_CYCLES > fill_earliest - TABLE_SLACK_CYCLES) begin
      fail(KIND_EVENT, $sformatf("bench plan: input frame %0d begins at edge %0d, near the end of the fill (%0d to %0d)",
                                 first_seq - 1, predicted - FRAME_CYCLES, fill_earliest, fill_latest));
    end
    if (hold_edges > 0) begin
      rename_seq = first_seq + 1;
      wait_capture(first_seq - 1);
      sync_edge = capture_edge[first_seq - 1] + FRAME_CYCLES + hold_edges;
      wait_edge(sync_edge + 16);
      note($sformatf("SYNC sampled at %s, %0d edges after a clk_d4 edge, so the count holds %0d edges at bin %0d",
                     edge_text(sync_edge), hold_edges, hold_edges, hold_edges + 1));
    end
    wait_capture(first_seq);
    note($sformatf("the NCO's first frame after the reset is %s, at %s", frame_text(first_seq),
                   edge_text(capture_edge[first_seq])));
    checks++;
    if (capture_edge[first_seq] != predicted) begin
      fail(KIND_EVENT, $sformatf("bench plan: the first frame began at edge %0d, not %0d", capture_edge[first_seq],
                                 predicted));
    end
    while (map_commit_seq < 0) begin
      @(posedge clk_smp);
    end
    wait_capture(map_commit_seq + 2 + RESET_JUDGED_FRAMES);
    wait_edge(capture_edge[map_commit_seq + 1 + RESET_JUDGED_FRAMES] + LATENCY_CYCLES + FRAME_CYCLES + 8);
  endtask

  // ---------------------------------------------------------------------------------------------
  // runs

  function automatic void set_hold(int edges, int bin, int frame, int lane, int subchannel);
    event_kind = "hold";
    hold_edges = edges;
    hold_bin = bin;
    sync_frame = frame;
    probe_lane = lane;
    probe_subchannel = subchannel;
  endfunction

  function automatic void set_reset(int edges, int cycles);
    event_kind = "reset";
    hold_edges = edges;
    hold_bin = edges + 1;
    reset_cycles = cycles;
    probe_lane = 0;
    probe_subchannel = 255;
  endfunction

  function automatic void set_cut(string kind, int beats, int subchannel);
    event_kind = kind;
    cut_beats = beats;
    probe_lane = 0;
    probe_subchannel = subchannel;
  endfunction

  // hold<o>_bin<k>_<parity> samples SYNC o edges after a clk_d4 edge, so that the count holds o
  // edges at bin k, with SYNC in an odd or even frame. The channelizer keeps its frames, so its
  // next sof relocks in phase. move_p<p> cuts a frame to p beats, and relock_p<p> samples SYNC at a
  // clk_d4 edge and then cuts the frame to p beats. The probe watches a zero-increment subchannel
  // whose write-back is in flight at the held bin, or one of lane 0's subchannels 253 to 255, the
  // last of a frame, where a move or relock restarts the count. reset_hold<o>_bin<k> resets the
  // block in traffic for a few edges and samples SYNC at edge o of the NCO's first frame after it.
  // Bin 3, whose repeat once cleared the first frame's mark, comes three edges after a clk_d4 edge,
  // so only a two-edge hold repeats it; the one- and three-edge holds repeat bins 2 and 4.
  function automatic bit set_run(string name);
    case (name)
      "hold1_bin2_odd": set_hold(1, 2, 55, 1, 254);
      "hold1_bin2_even": set_hold(1, 2, 54, 1, 254);
      "hold2_bin3_even": set_hold(2, 3, 54, 2, 255);
      "hold2_bin255_odd": set_hold(2, 255, 55, 2, 251);
      "hold3_bin0_odd": set_hold(3, 0, 55, 1, 252);
      "hold3_bin0_even": set_hold(3, 0, 54, 1, 252);
      "hold1_bin130_even": set_hold(1, 130, 54, 1, 126);
      "hold2_bin131_odd": set_hold(2, 131, 55, 2, 127);
      "hold3_bin128_odd": set_hold(3, 128, 55, 1, 124);
      "move_p39": set_cut("move", 39, 255);
      "move_p1": set_cut("move", 1, 255);
      "relock_p25": set_cut("relock", 25, 254);
      "reset_hold2_bin3": set_reset(2, 20);
      "reset_hold1_bin2": set_reset(1, 24);
      "reset_hold3_bin4": set_reset(3, 16);
      "reset_no_hold": set_reset(0, 18);
      default: return 1'b0;
    endcase
    first_probe_subchannel = running_neighbour(probe_lane, probe_subchannel);
    return 1'b1;
  endfunction

  task automatic run_frames();
    int sync_offset;
    sync_start_edge = RESET_CYCLES + 1 + SYNC_AFTER_RELEASE;
    wait_capture(0);
    note($sformatf("frame 0 starts at edge %0d", origin));
    case (event_kind)
      "hold": begin
        // edge k - 1 of the frame, or edge 255 of the frame before for bin 0
        sync_offset = (hold_bin + 255) % 256;
        wait_capture(sync_frame - 1);
        sync_edge = capture_edge[sync_frame - 1] + FRAME_CYCLES + sync_offset;
        event_edge = sync_edge;
        wait_edge(sync_edge + 16);
        settle_seq = sync_frame + 1;
        note($sformatf("SYNC sampled at %s, %0d edges after a clk_d4 edge, so the count holds %0d edges at bin %0d",
                       edge_text(sync_edge), hold_edges, hold_edges, hold_bin));
      end
      "relock": begin
        wait_capture(EVENT_FRAME - 1);
        sync_edge = capture_edge[EVENT_FRAME - 1] + FRAME_CYCLES + 4 * RELOCK_SYNC_BEAT;
        event_edge = sync_edge;
        settle_seq = EVENT_FRAME + 1;
        wait_capture(settle_seq);
        note($sformatf("SYNC sampled at %s, in phase; sof at %s relocks the timer %0d beats into its frame",
                       edge_text(sync_edge), edge_text(capture_edge[settle_seq]), cut_beats));
      end
      default: begin
        settle_seq = EVENT_FRAME + 1;
        wait_capture(settle_seq);
        event_edge = capture_edge[EVENT_FRAME];
        note($sformatf("sof at %s and %s, the timer moves at the second", edge_text(event_edge),
                       edge_text(capture_edge[settle_seq])));
      end
    endcase
    wait_capture(settle_seq + FRAMES_AFTER);
    wait_edge(capture_edge[settle_seq + FRAMES_AFTER - 1] + LATENCY_CYCLES + FRAME_CYCLES + 8);
  endtask

  initial begin
    for (int seq = 0; seq < MAX_FRAMES; seq++) begin
      frame_length[seq] = 64;
      capture_edge[seq] = -1;
      for (int beat = 0; beat < 64; beat++) begin
        beat_config[seq][beat] = 1'b0;
      end
    end
    for (int kind = 0; kind < 5; kind++) begin
      kind_count[kind] = 0;
    end
    for (int port = 0; port < 4; port++) begin
      in_data[port] = '0;
      in_sof[port] = 1'b0;
      in_valid[port] = 1'b0;
      in_type[port] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("print_limit=%d", print_limit));
    period_ps = int'(period_ns * 1000.0);
    rotator = new(COEF_WIDTH);
    for (int lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        subchannel_samples[lane][subchannel] = 0;
      end
    end

    if (!set_run(test_name)) begin
      fail(KIND_EVENT, $sformatf("no test %s", test_name));
    end else if (event_kind == "reset") begin
      build_reset_writes();
      $display("phases_tb +test=%s, period %0d ps, rst_n low for %0d edges, %s in the first frame after it", test_name,
               period_ps, reset_cycles, hold_edges > 0 ? $sformatf("a hold of %0d edges", hold_edges) : "no hold");
      fork
        clock_loop();
      join_none
      #1.0;
      rst_n = 1'b0;
      fork
        begin
          run_reset();
        end
        begin
          #(real'((MAX_FRAMES + 16) * FRAME_CYCLES) * period_ns);
          fail(KIND_EVENT, "watchdog: the run did not end");
        end
      join_any
      disable fork;
      if (map_commit_seq >= 0 && capture_edge[map_commit_seq + 2 + RESET_JUDGED_FRAMES] >= 0) begin
        judge_reset_run();
      end
    end else begin
      build_writes();
      if (event_kind == "move") begin
        frame_length[EVENT_FRAME - 1] = cut_beats;
      end else if (event_kind == "relock") begin
        frame_length[EVENT_FRAME] = cut_beats;
      end
      $display("phases_tb +test=%s, period %0d ps, probe lane %0d subchannel %0d from frame %0d", test_name, period_ps,
               probe_lane, probe_subchannel, PROBE_FRAME + 1);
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
          #(real'((MAX_FRAMES + 16) * FRAME_CYCLES) * period_ns);
          fail(KIND_EVENT, "watchdog: the run did not end");
        end
      join_any
      disable fork;
      if (settle_seq >= 0 && capture_edge[settle_seq + FRAMES_AFTER - 1] >= 0) begin
        judge_run();
      end
    end

    $display("phases_tb +test=%s: %0d checks", test_name, checks);
    if (checks == 0) begin
      fail(KIND_EVENT, "nothing was checked");
    end
    if (error_count == 0) begin
      $display("PASS phases_tb");
    end else begin
      $display("FAIL phases_tb: %0d errors (%0d output frame, %0d zero-increment bins, %0d running bins, %0d status word, %0d event)",
               error_count, kind_count[KIND_FRAME], kind_count[KIND_ZERO], kind_count[KIND_RUNNING],
               kind_count[KIND_STATUS], kind_count[KIND_EVENT]);
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
