// Commits, page copies and probe selects at the ports of altair_cgt, directed runs (+test=NAME)
module versions_tb;
  import cgt_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Inputs and sync change this long after the clk_smp edge, and the outputs launched at that
  // edge are read at the same point, because RTL simulation switches them in the edge's own step.
  localparam int DRIVE_DELAY_PS = 3000;
  localparam int RESET_CYCLES = 20;
  localparam int FIRST_SYNC_EDGE = 2400;
  localparam int SYNC_TO_SOF_CYCLES = 160;
  localparam int COPY_CYCLES = 2048;
  localparam int STATUS_LOAD_EDGE = 16;
  localparam int MAX_VERSIONS = 8;
  localparam int PRINT_LIMIT = 40;

  // A flag may change this many edges after the edge the specification names, for the
  // pipeline from the table ports and the parser to the status word
  localparam int FLAG_SLACK_CYCLES = 16;
  localparam int SELECT_SLACK_CYCLES = 16;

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
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = 10'd0;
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
    .scan_clk   (scan_clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "";
  real period_ns = 8.695;
  int period_ps = 8695;
  int seed = 34;
  int watchdog_frames = 200;

  int edge_count = 0;
  cgt_rotator rotator;

  // results
  int error_count = 0;
  int printed[4];
  int beat_checks = 0;
  int status_checks = 0;
  int valid_checks = 0;
  int clock_checks = 0;
  int plan_errors = 0;

  // channelizer
  bit chan_on = 1'b0;
  int chan_first = -1;
  int chan_next_sof = -1;
  int shift_capture = -1;
  bit d4_last = 1'b0;
  int grid_sync = -1;
  int sync_edges[$];
  int reset_release = RESET_CYCLES;

  // port-0 configuration beats, at a fixed capture edge or in the next free beat
  int timed_captures[$];
  logic [95:0] timed_data[$];
  logic [95:0] bulk_data[$];
  bit config_capture[int];
  int last_capture = -1;

  // frames as the timer must count them
  int frame_start[$];
  int frame_number[$];
  int frame_version[$];
  bit frame_skip[$];
  bit timer_locked = 1'b0;
  bit timer_armed = 1'b0;
  int candidate = -1;
  int nco_first_seq = -1;
  int move_edges[$];

  // table versions; the spare is the version in use plus the writes since
  logic [31:0] version_slot[MAX_VERSIONS][4][256];
  logic [31:0] version_frequency[MAX_VERSIONS][4][256];
  logic [31:0] spare_slot[4][256];
  logic [31:0] spare_frequency[4][256];
  int version_count = 1;
  int version_in_use = 0;

  // the pending commit, and the edges at which pending and busy must rise and fall
  bit commit_waiting = 1'b0;
  int commit_target = 0;
  int commit_version = 0;
  int flip_seq = -1;
  int pending_from[$];
  int pending_to[$];
  int busy_from[$];
  int busy_to[$];
  int dropped_edges[$];

  // NCO
  logic [23:0] accumulator[4][256];
  logic [7:0] last_bin[4][256];
  logic [23:0] phase_ring[16][4][256];

  // selects, by capture edge
  int select_edges[$];
  int select_values[$];
  int probe_edges[$];
  int probe_lanes[$];
  int probe_subchannels[$];

  // expected output frame
  int expected_seq = -1;
  logic [23:0] expected_out[4][256];
  int expected_source[4][256];
  logic [23:0] rotated[4][256];

  // ---------------------------------------------------------------------------------------------
  // reporting

  // kinds: 0 output data and sof, 1 status word, 2 valid and clocks, 3 the bench's own plan
  function automatic void fail(int kind, string text);
    error_count++;
    if (printed[kind] < PRINT_LIMIT) begin
      $display("FAIL versions_tb: edge %0d: %s", edge_count, text);
    end
    printed[kind]++;
  endfunction

  function automatic void plan_error(string text);
    plan_errors++;
    fail(3, {"bench plan: ", text});
  endfunction

  // ---------------------------------------------------------------------------------------------
  // stimulus data

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h85EB_CA6B;
    result = result ^ (result >> 13);
    result = result * 32'hC2B2_AE35;
    result = result ^ (result >> 16);
    return result;
  endfunction

  // every sample is a function of port, capture edge and bin in the beat
  function automatic logic [23:0] beat_sample(int port, int capture, int part);
    logic [31:0] hash;
    hash = mix(seed * 32'h9E37_79B1 + port * 32'h7F4A_7C15 + capture * 4 + part);
    return hash[23:0];
  endfunction

  function automatic logic [23:0] input_sample(int lane, int seq, int bin);
    int capture;
    capture = frame_start[seq] + 4 * (bin / 4);
    if (lane == 0 && config_capture.exists(capture)) begin
      return 24'd0;
    end
    return beat_sample(lane, capture, bin % 4);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // frame timer and table versions as the specifications give them

  function automatic int last_seq();
    return frame_start.size() - 1;
  endfunction

  // record of the frame that holds a capture edge
  function automatic int seq_at(int capture);
    for (int seq = last_seq(); seq >= 0; seq--) begin
      if (frame_start[seq] <= capture) begin
        return seq;
      end
    end
    return -1;
  endfunction

  // capture edge of a beat in the frame with this number; frames not yet started follow the count
  function automatic int frame_edge(int number, int beat);
    int last;
    last = last_seq();
    for (int seq = last; seq >= 0 && seq >= last - 2; seq--) begin
      if (frame_number[seq] == (number & 16'hFFFF)) begin
        return frame_start[seq] + 4 * beat;
      end
    end
    return frame_start[last] + 256 * ((number - frame_number[last]) & 16'hFFFF) + 4 * beat;
  endfunction

  // A commit flips at the first frame that starts with number F, whether the count, a move or a
  // relock starts it. A relock whose sof falls where the count starts its next frame is taken to
  // start the count's frame first.
  function automatic void start_frame(int capture, int number, int count_number);
    int seq;
    int ring;
    logic [31:0] entry;
    logic [23:0] correction;
    frame_start.push_back(capture);
    frame_number.push_back(number & 16'hFFFF);
    frame_skip.push_back(1'b0);
    seq = last_seq();
    if (commit_waiting && ((number & 16'hFFFF) == commit_target || (count_number & 16'hFFFF) == commit_target)) begin
      commit_waiting = 1'b0;
      version_in_use = commit_version;
      flip_seq = seq;
      pending_to[pending_to.size() - 1] = capture;
    end
    if (flip_seq >= 0 && seq == flip_seq + 2) begin
      busy_to[busy_to.size() - 1] = capture + COPY_CYCLES;
      flip_seq = -1;
    end
    frame_version.push_back(version_in_use);

    // NCO: phase phi = P + c, and P becomes phi + inc
    if (nco_first_seq < 0 && seq > 0 && timer_locked) begin
      nco_first_seq = seq;
    end
    ring = seq % 16;
    for (int lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        entry = version_frequency[version_in_use][lane][subchannel];
        if (nco_first_seq < 0) begin
          phase_ring[ring][lane][subchannel] = 24'd0;
          continue;
        end
        if (seq == nco_first_seq) begin
          accumulator[lane][subchannel] = 24'd0;
          last_bin[lane][subchannel] = entry[31:24];
        end
        correction = (entry[24] != last_bin[lane][subchannel][0] && number[0]) ? 24'h80_0000 : 24'd0;
        phase_ring[ring][lane][subchannel] = accumulator[lane][subchannel] + correction;
        accumulator[lane][subchannel] = phase_ring[ring][lane][subchannel] + entry[23:0];
        last_bin[lane][subchannel] = entry[31:24];
      end
    end
  endfunction

  // Output frames in flight at a move or relock may be corrupted: the two before the relock
  // frame, or the frame that a move cuts short and the two before it
  function automatic void skip_in_flight(int count);
    for (int seq = last_seq(); seq >= 0 && seq > last_seq() - count; seq--) begin
      frame_skip[seq] = 1'b1;
    end
  endfunction

  function automatic void timer_beat(int capture, bit sof);
    int last;
    int count_number;
    last = last_seq();
    if (sof && timer_armed) begin
      count_number = -1;
      if (timer_locked && capture == frame_start[last] + 256) begin
        count_number = frame_number[last] + 1;
      end
      if (timer_locked) begin
        skip_in_flight(2);
      end
      timer_armed = 1'b0;
      timer_locked = 1'b1;
      candidate = -1;
      start_frame(capture, 0, count_number);
      return;
    end
    if (!timer_locked) begin
      return;
    end
    if (sof && capture != frame_start[last] + 256 && capture != frame_start[last]) begin
      if (candidate >= 0 && capture == candidate + 256) begin
        skip_in_flight(3);
        move_edges.push_back(capture);
        candidate = -1;
        start_frame(capture, frame_number[last] + 1, frame_number[last] + 1);
        return;
      end
      candidate = capture;
    end
    if (capture == frame_start[last] + 256) begin
      start_frame(capture, frame_number[last] + 1, frame_number[last] + 1);
    end
  endfunction

  // 1 or 0 where a flag is known at an edge, -1 near a change
  function automatic int flag_at(int from[$], int to[$], int cycle);
    int value;
    value = 0;
    foreach (from[i]) begin
      if ((cycle >= from[i] && cycle < from[i] + FLAG_SLACK_CYCLES) ||
          (cycle >= to[i] && cycle < to[i] + FLAG_SLACK_CYCLES)) begin
        return -1;
      end
      if (cycle > from[i] && cycle < to[i]) begin
        value = 1;
      end
    end
    return value;
  endfunction

  // what a configuration beat must do, decided at its decode edge
  function automatic void config_effect(int capture, logic [95:0] beat);
    int decode;
    int seq;
    int busy;
    int distance;
    int lane;
    decode = capture + 4;
    if (!timer_locked || timer_armed) begin
      plan_error("configuration beat while the timer is not locked");
      return;
    end
    seq = seq_at(capture);
    busy = flag_at(busy_from, busy_to, decode);
    lane = int'(beat[91:90]);
    case (int'(beat[95:92]))
      OPCODE_WRITE: begin
        if (busy < 0) begin
          plan_error("table write too near a change of busy");
        end else if (busy == 1) begin
          dropped_edges.push_back(decode);
        end else if (beat[89]) begin
          spare_frequency[lane][beat[87:80]] = beat[79:48];
        end else begin
          spare_slot[lane][beat[87:80]] = {21'd0, beat[58:48]};
        end
      end
      OPCODE_COMMIT: begin
        distance = (int'(beat[63:48]) - frame_number[seq]) & 16'hFFFF;
        if (busy != 0 || commit_waiting || distance < 2 || distance > 32767) begin
          plan_error("commit that the specification rejects");
          return;
        end
        if (version_count == MAX_VERSIONS) begin
          plan_error("too many versions");
          return;
        end
        version_slot[version_count] = spare_slot;
        version_frequency[version_count] = spare_frequency;
        commit_version = version_count;
        version_count++;
        commit_waiting = 1'b1;
        commit_target = int'(beat[63:48]);
        pending_from.push_back(decode);
        pending_to.push_back(32'h7FFF_FFFF);
        busy_from.push_back(decode);
        busy_to.push_back(32'h7FFF_FFFF);
        $display("NOTE commit for frame %0d in frame %0d, beat %0d", commit_target, frame_number[seq],
                 (capture - frame_start[seq]) / 4);
      end
      OPCODE_PROBE: begin
        probe_edges.push_back(capture);
        probe_lanes.push_back(lane);
        probe_subchannels.push_back(int'(beat[87:80]));
      end
      OPCODE_STATUS: begin
        select_edges.push_back(capture);
        select_values.push_back(int'(beat[82:80]));
      end
      default: begin
        plan_error("unplanned opcode");
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // channelizer

  function automatic void drive_beats(int capture);
    bit valid;
    bit sof;
    logic [95:0] beat;
    bit configuration;
    valid = chan_on && capture >= chan_first;
    sof = 1'b0;
    if (valid && capture == shift_capture) begin
      sof = 1'b1;
      chan_next_sof = capture + 256;
      shift_capture = -1;
    end else if (valid && capture == chan_next_sof) begin
      sof = 1'b1;
      chan_next_sof = capture + 256;
    end
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = valid;
      in_sof[port] = sof;
      in_type[port] = 1'b0;
      for (int part = 0; part < 4; part++) begin
        in_data[port][24 * part +: 24] = beat_sample(port, capture, part);
      end
    end

    configuration = 1'b0;
    if (timed_captures.size() > 0 && timed_captures[0] == capture) begin
      beat = timed_data.pop_front();
      void'(timed_captures.pop_front());
      configuration = 1'b1;
      if (sof || !valid) begin
        plan_error("timed configuration beat on a sof or idle beat");
      end
    end else if (bulk_data.size() > 0 && valid && !sof && timer_locked && !timer_armed &&
                 (timed_captures.size() == 0 || timed_captures[0] > capture + 8)) begin
      beat = bulk_data.pop_front();
      configuration = 1'b1;
    end
    if (timed_captures.size() > 0 && timed_captures[0] < capture) begin
      plan_error("timed configuration beat missed its edge");
      void'(timed_captures.pop_front());
      void'(timed_data.pop_front());
    end
    if (configuration) begin
      in_data[0] = beat;
      in_type[0] = 1'b1;
      config_capture[capture] = 1'b1;
      last_capture = capture;
    end

    timer_beat(capture, valid && sof);
    if (configuration) begin
      config_effect(capture, beat);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // output checks

  function automatic int frame_at_launch(int launch);
    for (int seq = last_seq(); seq >= 0; seq--) begin
      if (launch >= frame_start[seq] + LATENCY_CYCLES && launch < frame_start[seq] + LATENCY_CYCLES + 256) begin
        return seq;
      end
    end
    return -1;
  endfunction

  function automatic void compute_frame(int seq);
    int version;
    int ring;
    int winner[4];
    int lane;
    int source;
    int bin;
    logic [31:0] word;
    version = frame_version[seq];
    ring = seq % 16;
    for (lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        rotated[lane][subchannel] = rotator.rotate(input_sample(lane, seq, subchannel), phase_ring[ring][lane][subchannel]);
      end
    end
    for (int port = 0; port < 4; port++) begin
      for (bin = 0; bin < 256; bin++) begin
        expected_out[port][bin] = 24'd0;
        expected_source[port][bin] = -1;
      end
    end

    // space stage: unmuted before muted, then the lowest lane; later slots overwrite
    for (int slot = 0; slot < 256; slot++) begin
      for (int port = 0; port < 4; port++) begin
        winner[port] = -1;
      end
      for (lane = 0; lane < 4; lane++) begin
        word = version_slot[version][lane][slot];
        if (winner[word[9:8]] < 0 || (version_slot[version][winner[word[9:8]]][slot][10] && !word[10])) begin
          winner[word[9:8]] = lane;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (winner[port] >= 0) begin
          word = version_slot[version][winner[port]][slot];
          source = int'(word[7:0]);
          bin = int'(version_frequency[version][winner[port]][source][31:24]);
          expected_out[port][bin] = word[10] ? 24'd0 : rotated[winner[port]][source];
          expected_source[port][bin] = word[10] ? -2 : winner[port] * 256 + source;
        end
      end
    end
    expected_seq = seq;
  endfunction

  function automatic string source_text(int source);
    if (source == -1) begin
      return "an unwritten location";
    end
    if (source == -2) begin
      return "a muted slot";
    end
    return $sformatf("lane %0d subchannel %0d", source / 256, source % 256);
  endfunction

  // names the rotated input of the frame that a wrong sample equals
  function automatic string diagnose(logic [23:0] seen);
    string text;
    text = "";
    if (seen == 24'd0) begin
      return "; got zero";
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int subchannel = 0; subchannel < 256; subchannel++) begin
        if (rotated[lane][subchannel] == seen) begin
          text = {text, $sformatf("; got equals lane %0d subchannel %0d", lane, subchannel)};
        end
      end
    end
    return text;
  endfunction

  function automatic void compare_bin(int seq, int port, int bin, logic [23:0] seen);
    if (seen !== expected_out[port][bin]) begin
      fail(0, $sformatf("frame %0d port %0d bin %0d: got %s, expected %s from %s%s", frame_number[seq], port, bin,
                        sample_text(seen), sample_text(expected_out[port][bin]),
                        source_text(expected_source[port][bin]), diagnose(seen)));
    end
  endfunction

  // status select in force for an output frame; a select applies from the output frame after
  // the one on the wire when it arrives
  function automatic int select_for(int seq);
    int value;
    int boundary;
    value = 0;
    boundary = frame_start[seq] + LATENCY_CYCLES;
    foreach (select_edges[i]) begin
      if (select_edges[i] > boundary - SELECT_SLACK_CYCLES && select_edges[i] < boundary + SELECT_SLACK_CYCLES) begin
        plan_error("status select near an output frame boundary");
      end
      if (select_edges[i] < boundary) begin
        value = select_values[i];
      end
    end
    return value;
  endfunction

  // The word of frame f is loaded at edge 17 of the frame three frame starts later, from the
  // flags and counters as they are after edge 16
  function automatic int load_edge(int seq);
    if (seq + 3 <= last_seq()) begin
      return frame_start[seq + 3] + STATUS_LOAD_EDGE;
    end
    return frame_start[seq] + 3 * 256 + STATUS_LOAD_EDGE;
  endfunction

  function automatic int count_before(int edges[$], int offset, int cycle);
    int count;
    count = 0;
    foreach (edges[i]) begin
      if (edges[i] + offset <= cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void check_status(int seq, logic [23:0] seen);
    int select;
    int load;
    int expected;
    int lane;
    int subchannel;
    bit probed;
    logic [23:0] phase;
    string name;
    select = select_for(seq);
    load = load_edge(seq);
    name = $sformatf("status word %06h of frame %0d (select %0d)", seen, frame_number[seq], select);
    status_checks++;
    case (select)
      0: begin
        if (seen[15:0] !== frame_number[seq][15:0] || seen[20:16] !== 5'd0) begin
          fail(1, $sformatf("%s: frame number %0d, expected %0d", name, seen[15:0], frame_number[seq]));
        end
        if (seen[23] !== 1'b1) begin
          fail(1, {name, ": timer not locked"});
        end
        expected = flag_at(busy_from, busy_to, load);
        if (expected >= 0 && seen[22] !== expected[0]) begin
          fail(1, $sformatf("%s: busy %0b, expected %0d", name, seen[22], expected));
        end
        expected = flag_at(pending_from, pending_to, load);
        if (expected >= 0 && seen[21] !== expected[0]) begin
          fail(1, $sformatf("%s: commit pending %0b, expected %0d", name, seen[21], expected));
        end
      end
      1: begin
        probed = 1'b0;
        lane = 0;
        subchannel = 0;
        foreach (probe_edges[i]) begin
          if (probe_edges[i] < frame_start[seq]) begin
            probed = 1'b1;
            lane = probe_lanes[i];
            subchannel = probe_subchannels[i];
          end
        end
        phase = probed ? phase_ring[seq % 16][lane][subchannel] : 24'd0;
        if (seen !== phase) begin
          fail(1, $sformatf("%s: expected %06h, lane %0d subchannel %0d%s", name, phase, lane, subchannel,
                            probe_match(seq, seen)));
        end
      end
      2: begin
        if (seen !== 24'd0) begin
          fail(1, $sformatf("%s: bad beats %0d, port beats dropped %0d, commits rejected %0d, expected none",
                            name, seen[23:16], seen[15:8], seen[7:0]));
        end
      end
      3: begin
        expected = count_before(dropped_edges, 0, load);
        if (seen[23:16] !== expected[7:0]) begin
          fail(1, $sformatf("%s: table writes dropped %0d, expected %0d", name, seen[23:16], expected));
        end
      end
      4: begin
        expected = count_before(move_edges, 2, load);
        if (seen[23:16] !== expected[7:0]) begin
          fail(1, $sformatf("%s: timer moves %0d, expected %0d", name, seen[23:16], expected));
        end
      end
      default: begin
        if (seen !== 24'd0) begin
          fail(1, {name, ": not zero"});
        end
      end
    endcase
  endfunction

  // names the lane, subchannel and frame whose phase a wrong probe word equals
  function automatic string probe_match(int seq, logic [23:0] seen);
    string text;
    int found;
    text = "";
    found = 0;
    for (int back = 0; back < 2 && seq - back >= 0; back++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int subchannel = 0; subchannel < 256; subchannel++) begin
          if (phase_ring[(seq - back) % 16][lane][subchannel] == seen && seen != 24'd0 && found < 3) begin
            text = {text, $sformatf("; got equals lane %0d subchannel %0d of frame %0d", lane, subchannel,
                                    frame_number[seq - back])};
            found++;
          end
        end
      end
    end
    return text;
  endfunction

  function automatic void sample_outputs(int launch);
    int seq;
    int offset;
    int beat;
    bit valid;
    logic [47:0] seen;
    valid = nco_first_seq >= 0 && launch >= frame_start[nco_first_seq] + LATENCY_CYCLES;
    valid_checks++;
    for (int port = 0; port < 4; port++) begin
      if (out_valid[port] !== valid) begin
        fail(2, $sformatf("port %0d valid %0b at launch edge %0d, expected %0b", port, out_valid[port], launch, valid));
      end
    end
    seq = frame_at_launch(launch);
    if (!valid || seq < 0 || frame_skip[seq]) begin
      return;
    end
    offset = launch - frame_start[seq] - LATENCY_CYCLES;
    if (offset % 2 != 0) begin
      fail(2, $sformatf("clk_d2 launch at edge %0d is off the frame's beat grid", launch));
      return;
    end
    beat = offset / 2;
    if (expected_seq != seq) begin
      compute_frame(seq);
    end
    beat_checks++;
    for (int port = 0; port < 4; port++) begin
      seen = out_data[port];
      if (out_sof[port] !== (beat == 0)) begin
        fail(0, $sformatf("frame %0d port %0d beat %0d: sof %0b", frame_number[seq], port, beat, out_sof[port]));
      end
      compare_bin(seq, port, 2 * beat, seen[23:0]);
      if (port == 0 && beat == 127) begin
        check_status(seq, seen[47:24]);
      end else begin
        compare_bin(seq, port, 2 * beat + 1, seen[47:24]);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clock process

  function automatic void drive_point();
    bit d4_rise;
    if (edge_count == reset_release) begin
      rst_n = 1'b1;
    end
    sync = 1'b0;
    foreach (sync_edges[i]) begin
      if (sync_edges[i] == edge_count + 1) begin
        sync = 1'b1;
        timer_armed = 1'b1;
        grid_sync = edge_count + 1;
      end
    end
    if (clk_d2_out === 1'b1 && rst_n) begin
      sample_outputs(edge_count);
    end
    d4_rise = clk_d4_out === 1'b1 && !d4_last;
    d4_last = clk_d4_out === 1'b1;
    if (grid_sync >= 0 && edge_count >= grid_sync + 8) begin
      clock_checks++;
      if (d4_rise != ((edge_count - grid_sync) % 4 == 0)) begin
        fail(2, $sformatf("clk_d4_out rise %0b at edge %0d against SYNC at edge %0d", d4_rise, edge_count, grid_sync));
      end
    end
    if (d4_rise) begin
      drive_beats(edge_count + 4);
    end
  endfunction

  task automatic clock_loop();
    int high_ps;
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      edge_count++;
      clk_smp = 1'b1;
      #(real'(DRIVE_DELAY_PS) / 1000.0);
      drive_point();
      #(real'(high_ps - DRIVE_DELAY_PS) / 1000.0);
      clk_smp = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // test steps

  task automatic wait_edge(int cycle);
    while (edge_count < cycle) begin
      @(posedge clk_smp);
    end
  endtask

  // waits for the drive point of a beat of a frame
  task automatic wait_beat(int number, int beat);
    wait_edge(frame_edge(number, beat) - 4);
  endtask

  task automatic send_at(int number, int beat, logic [95:0] data);
    int capture;
    capture = frame_edge(number, beat);
    if (capture <= edge_count + 8) begin
      plan_error($sformatf("beat %0d of frame %0d is already past", beat, number));
      return;
    end
    if (timed_captures.size() > 0 && timed_captures[timed_captures.size() - 1] >= capture) begin
      plan_error("timed beats out of order");
    end
    timed_captures.push_back(capture);
    timed_data.push_back(data);
    wait_edge(capture);
  endtask

  task automatic write_entry(int lane, int table_select, int address, logic [31:0] data);
    bulk_data.push_back(config_beat(OPCODE_WRITE, lane, table_select, address, data));
  endtask

  task automatic flush_writes();
    while (bulk_data.size() > 0) begin
      @(posedge clk_smp);
    end
    wait_edge(last_capture + 4);
  endtask

  task automatic commit_at(int number, int beat, int target);
    send_at(number, beat, config_beat(OPCODE_COMMIT, 0, 0, 0, target & 16'hFFFF));
  endtask

  task automatic select_status(int number, int value);
    send_at(number, 32, config_beat(OPCODE_STATUS, 0, 0, value, 32'd0));
  endtask

  task automatic select_probe(int number, int beat, int lane, int subchannel);
    send_at(number, beat, config_beat(OPCODE_PROBE, lane, 0, subchannel, 32'd0));
  endtask

  // SYNC sampled at a beat's capture edge, which keeps the divider in its phase
  task automatic sync_at(int number, int beat);
    sync_edges.push_back(frame_edge(number, beat));
    wait_edge(frame_edge(number, beat));
  endtask

  // the channelizer shifts its frames: a sof at this beat, then every 64 beats from it
  task automatic shift_at(int number, int beat);
    shift_capture = frame_edge(number, beat);
    $display("NOTE port-0 sof at beat %0d of frame %0d, repeated one frame later", beat, number);
  endtask

  // Power-on reset, fill, SYNC and lock; returns once frame 1, the NCO's first, has begun
  task automatic start_up();
    sync_edges.push_back(FIRST_SYNC_EDGE);
    chan_on = 1'b1;
    chan_first = FIRST_SYNC_EDGE + SYNC_TO_SOF_CYCLES;
    chan_next_sof = chan_first;
    wait_edge(FIRST_SYNC_EDGE + SYNC_TO_SOF_CYCLES + 256 + 4);
  endtask

  task automatic wait_relock(int sync_number);
    wait_edge(frame_edge(sync_number + 1, 0) + 4);
    if (frame_number[last_seq()] != 0) begin
      plan_error("the relock frame is not numbered 0");
    end
  endtask

  // every slot of every lane unmuted to its own port and bin; returns the commit's frame
  task automatic load_identity(output int target);
    int number;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 256; slot++) begin
        write_entry(lane, TABLE_SLOT, slot, slot_word(0, lane, slot));
      end
    end
    flush_writes();
    number = frame_number[last_seq()];
    target = number + 3;
    commit_at(number + 1, 2, target);
  endtask

  // Lane 1 slot 3 muted, lane 0 swaps subchannels 7 and 9 in slots and bins (so port 0 bin 7
  // carries subchannel 9), and lane 2 subchannel 5 gets an increment
  task automatic update_first();
    write_entry(1, TABLE_SLOT, 3, slot_word(1, 1, 3));
    write_entry(0, TABLE_SLOT, 7, slot_word(0, 0, 9));
    write_entry(0, TABLE_SLOT, 9, slot_word(0, 0, 7));
    write_entry(0, TABLE_FREQUENCY, 9, frequency_word(7, 24'd0));
    write_entry(0, TABLE_FREQUENCY, 7, frequency_word(9, 24'd0));
    write_entry(2, TABLE_FREQUENCY, 5, frequency_word(5, 24'h02_468A));
    flush_writes();
  endtask

  // Around the copy of the commit that flipped at frame FLIP: a write in the last beats before
  // the copy ends must be dropped, one early in the frame after it written; then a second
  // commit of that one entry
  task automatic update_second(int flip);
    send_at(flip + 9, 60, config_beat(OPCODE_WRITE, 2, TABLE_SLOT, 100, slot_word(1, 2, 100)));
    send_at(flip + 10, 16, config_beat(OPCODE_WRITE, 3, TABLE_SLOT, 200, slot_word(1, 3, 200)));
    commit_at(flip + 11, 2, flip + 13);
  endtask

  // the counter words, then select 0 again
  task automatic read_counters(int number);
    select_status(number, 2);
    select_status(number + 2, 3);
    select_status(number + 4, 4);
    select_status(number + 6, 0);
    wait_beat(number + 10, 0);
  endtask

  task automatic test_commit_move(int shift);
    int first;
    start_up();
    load_identity(first);
    wait_beat(first + 12, 1);
    update_first();
    commit_at(39, 2, 41);
    shift_at(39, shift);
    wait_beat(41, 8);
    update_second(41);
    read_counters(65);
  endtask

  task automatic test_commit_relock();
    int first;
    start_up();
    load_identity(first);
    wait_beat(first + 12, 1);
    update_first();
    commit_at(36, 2, 41);
    sync_at(37, 40);
    wait_relock(37);
    update_second(41);
    read_counters(65);
  endtask

  task automatic test_copy_relock(int target);
    int first;
    start_up();
    load_identity(first);
    wait_beat(first + 12, 1);
    update_first();
    commit_at(target - 4, 7, target);
    sync_at(target - 1, 40);
    wait_relock(target - 1);
    update_second(0);
    read_counters(24);
  endtask

  // increment 1 on lane 3 subchannel 3, so its phase counts frames from the commit
  function automatic logic [23:0] probe_increment(int lane, int subchannel);
    logic [31:0] hash;
    if (lane == 3 && subchannel == 3) begin
      return 24'd1;
    end
    hash = mix(lane * 256 + subchannel + 32'h5A5A_0000);
    return hash[23:0] | 24'h00_0100;
  endfunction

  task automatic test_probe_select();
    int subchannels[6] = '{0, 3, 5, 253, 254, 255};
    start_up();
    for (int lane = 1; lane < 4; lane++) begin
      foreach (subchannels[i]) begin
        write_entry(lane, TABLE_FREQUENCY, subchannels[i], frequency_word(subchannels[i],
                    probe_increment(lane, subchannels[i])));
        write_entry(lane, TABLE_SLOT, subchannels[i], slot_word(0, lane, subchannels[i]));
      end
    end
    flush_writes();
    commit_at(2, 2, 4);
    select_status(3, 1);
    select_probe(8, 10, 3, 3);
    select_probe(26, 10, 2, 255);
    select_probe(29, 63, 3, 254);
    select_probe(32, 63, 2, 5);
    select_probe(35, 63, 1, 253);
    select_probe(38, 63, 1, 0);
    select_probe(41, 63, 3, 255);
    select_probe(44, 63, 3, 3);
    wait_beat(51, 0);
  endtask

  // ---------------------------------------------------------------------------------------------

  task automatic finish_run();
    int checks;
    checks = beat_checks + status_checks + valid_checks + clock_checks;
    $display("versions_tb +test=%s: %0d output beats, %0d status words, %0d valid and %0d clock checks, %0d failures",
             test_name, beat_checks, status_checks, valid_checks, clock_checks, error_count);
    if (checks == 0 || beat_checks == 0 || status_checks == 0) begin
      fail(3, "the run made no output checks");
    end
    if (error_count == 0) begin
      $display("PASS versions_tb");
    end else begin
      $display("FAIL versions_tb: %0d failures (%0d output data, %0d status, %0d valid or clock, %0d plan)",
               error_count, printed[0], printed[1], printed[2], printed[3]);
      $error("versions_tb failed");
    end
    $finish;
  endtask

  task automatic watchdog();
    #(real'(watchdog_frames * 256) * period_ns);
    $display("FAIL versions_tb: watchdog after %0d frames", watchdog_frames);
    $error("versions_tb watchdog");
    $finish;
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      in_data[port] = '0;
      in_sof[port] = 1'b0;
      in_valid[port] = 1'b0;
      in_type[port] = 1'b0;
    end
    for (int kind = 0; kind < 4; kind++) begin
      printed[kind] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 256; index++) begin
        version_slot[0][lane][index] = slot_word(1, lane, index);
        version_frequency[0][lane][index] = frequency_word(index, 24'd0);
      end
    end
    spare_slot = version_slot[0];
    spare_frequency = version_frequency[0];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    rotator = new(COEF_WIDTH);
    $display("versions_tb: test=%s period %0d ps", test_name, period_ps);
    fork
      clock_loop();
      watchdog();
    join_none
    #1.0;
    rst_n = 1'b0;
    case (test_name)
      "commit_move_20": test_commit_move(20);
      "commit_move_50": test_commit_move(50);
      "commit_move_63": test_commit_move(63);
      "commit_relock": test_commit_relock();
      "copy_relock": test_copy_relock(42);
      "copy_relock_43": test_copy_relock(43);
      "copy_relock_45": test_copy_relock(45);
      "probe_select": test_probe_select();
      default: fail(3, $sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
