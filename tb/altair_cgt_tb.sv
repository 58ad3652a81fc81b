// Self-checking top-level testbench of altair_cgt
module altair_cgt_tb;
  import cgt_model_pkg::*;
  import cgt_cases_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // The channelizer drives inputs this long after its clk_d4 edge and samples outputs this long
  // before its clk_d2 edge. RTL simulation switches the divided clocks in the same time step as
  // clk_smp, so sampling right at the edge would race the design.
  localparam int DRIVE_DELAY_PS = 3000;
  localparam int SAMPLE_ADVANCE_PS = 1000;
  localparam int SYNC_TO_SOF_CYCLES = 160;
  localparam int SYNC_AFTER_RELEASE_CYCLES = 40;
  localparam int ERROR_PRINT_LIMIT = 400;
  localparam real SCAN_PERIOD_NS = 20.0;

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
  string test_name = "workload";
  int seed = 0;
  real period_ns = 8.695;
  int period_ps = 8695;
  int watchdog_frames = 100;

  // time base
  int edge_count = 0;
  realtime edge_time = 0.0;
  bit started = 1'b0;

  cgt_model model;
  cgt_rotator self_test_rotator;

  // results
  int error_count = 0;
  int checked_beats = 0;
  int checked_status = 0;
  int checked_frames = 0;
  int phase_checks = 0;
  int largest_step = 0;
  int retune_steps = 0;
  int retune_largest_step = -1;
  int clock_checks = 0;

  // resets and SYNC requested by the test
  int reset_falls[$];
  int reset_rises[$];
  int sync_request = -1;
  int sync_length = 1;
  int sync_last = -1;
  int last_release = -1;
  int last_assert = 0;
  bit offer_junk_after_reset = 1'b0;

  // channelizer
  int chan_phase = 0;
  bit chan_traffic = 1'b0;
  bit chan_in_frame = 1'b0;
  int chan_frame_start = 0;
  int chan_next_start = 0;
  int chan_frame_index = -1;
  int chan_origin = 0;
  int chan_epoch = 0;
  bit chan_junk = 1'b0;
  bit chan_holes = 1'b0;
  int junk_count = 0;
  logic [31:0] noise_state = 32'h1234_5678;
  sof_case_t corruptions[$];

  typedef struct {
    int port;
    logic [95:0] data;
    int id;
  } config_item_t;

  typedef struct {
    int port;
    int capture;
    logic [95:0] data;
  } timed_item_t;

  // beats at a fixed capture edge, ahead of every queue, and sof added to data beats
  timed_item_t timed_items[$];
  int extra_sof_ports[$];
  int extra_sof_captures[$];
  bit junk_clears = 1'b0;

  config_item_t urgent_items[$];
  config_item_t bulk_items[$];
  config_item_t last_items[$];
  int last_config_capture = -1;
  int next_item_id = 0;
  int item_capture[int];

  // input sof captures per port, for the latency measurement, and whether each began a frame
  int sof_log[4][$];
  bit sof_log_start[4][$];

  // what the bench itself committed and selected
  int truth_edges[$];
  cgt_map truth_maps[$];
  int select_edges[$];
  int select_values[$];
  int probe_edges[$];
  int probe_lanes[$];
  int probe_subchannels[$];
  cgt_map bench_spare;

  // observed outputs, by frame number modulo 64
  logic [23:0] observed[64][4][256];
  int observed_number[64];
  int observed_start[64];
  logic [23:0] last_status_value[8];
  int last_status_start[8];
  int last_status_number[8];
  int status_count[8];
  int status_numbers[int];
  logic [23:0] status_by_number[int];
  int select_by_number[int];

  // probed phases: bank frame, lane, subchannel, phase, SYNC epoch
  int phase_frames[$];
  int phase_lanes[$];
  int phase_subchannels[$];
  logic [23:0] phase_values[$];
  int phase_epochs[$];

  // latency and throughput
  int latency_value = -1;
  int latency_count = 0;
  int first_sof_launch[4];
  int last_sof_launch[4];
  int valid_beats[4];
  int valid_beats_at_first_sof[4];
  int valid_beats_at_last_sof[4];

  // divided clocks
  realtime divided_change[2];
  int divided_rise_edge[2];
  int rule_sync = -1;
  int rule_from = -1;
  bit clock_monitor = 1'b0;
  bit output_checks = 1'b1;
  realtime reset_fall_time = -1.0;

  // ---------------------------------------------------------------------------------------------
  // reporting

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at edge %0d: %s", edge_count, text);
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %s", text);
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

  // I is random with some full-scale values; Q carries port, bin and frame for diagnosis
  function automatic logic [23:0] input_sample(int port, int frame_index, int bin);
    logic [31:0] hash;
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    hash = mix(seed ^ mix(port * 32'h9E37_79B1 + frame_index * 32'h7F4A_7C15 + bin + 32'h0101_0101 * chan_epoch));
    in_phase = hash[11:0];
    if (hash[15:12] == 4'd0) begin
      in_phase = hash[16] ? 12'h800 : 12'h7FF;
    end
    quadrature = {port[1:0], bin[7:0], frame_index[1:0]};
    return {in_phase, quadrature};
  endfunction

  function automatic logic [31:0] noise();
    noise_state = mix(noise_state + 32'h6D2B_79F5);
    return noise_state;
  endfunction

  function automatic beat_t idle_beat();
    beat_t beat;
    logic [31:0] random;
    random = noise();
    beat.valid = 1'b0;
    beat.sof = random[0];
    beat.configuration = random[1];
    beat.data = {noise(), noise(), noise()};
    return beat;
  endfunction

  function automatic beat_t data_beat(int port, int frame_index, int beat_index);
    beat_t beat;
    beat.valid = 1'b1;
    beat.sof = beat_index == 0;
    beat.configuration = 1'b0;
    for (int part = 0; part < 4; part++) begin
      beat.data[24 * part +: 24] = input_sample(port, frame_index, 4 * beat_index + part);
    end
    return beat;
  endfunction

  function automatic beat_t config_input(logic [95:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.sof = 1'b0;
    beat.configuration = 1'b1;
    beat.data = data;
    return beat;
  endfunction

  // Beats that must have no effect: offered from the first cycle after rst_n rises until SYNC
  function automatic beat_t junk_beat(int port);
    logic [95:0] data;
    if (port == 0) begin
      case (junk_count % 6)
        0: data = config_beat(OPCODE_STATUS, 0, 0, 5, 32'd0);
        1: data = config_beat(OPCODE_WRITE, 1, TABLE_SLOT, 3, slot_word(0, 2, 9));
        2: data = config_beat(OPCODE_COMMIT, 0, 0, 0, 32'd3);
        3: data = config_beat(OPCODE_WRITE, 2, TABLE_FREQUENCY, 4, 32'h0400_0001) ^ 96'h1;
        4: data = config_beat(OPCODE_PROBE, 3, 0, 17, 32'd0);
        default: data = config_beat(7, 0, 0, 0, 32'd0);
      endcase
      return config_input(data);
    end
    if ((junk_count + port) % 2 == 0) begin
      return config_input(config_beat(OPCODE_WRITE, port, TABLE_SLOT, 1, slot_word(0, 0, 1)));
    end
    return data_beat(port, 99, 0);
  endfunction

  function automatic void junk_beats(output beat_t beats[4]);
    logic [95:0] clear;
    for (int port = 0; port < 4; port++) begin
      beats[port] = junk_beat(port);
    end
    // clears on ports 0 and 1, every other one on port 0 with a bad CRC
    if (junk_clears) begin
      clear = config_beat(OPCODE_CLEAR, 0, 0, 0, 32'd0);
      beats[0] = config_input(junk_count % 2 == 0 ? clear : clear ^ 96'h1);
      beats[1] = config_input(clear);
    end
    junk_count++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // channelizer

  function automatic void drive_pins(beat_t beats[4]);
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = beats[port].valid;
      in_sof[port] = beats[port].sof;
      in_type[port] = beats[port].configuration;
      in_data[port] = beats[port].data;
    end
  endfunction

  function automatic bit take_timed(int port, int capture, output logic [95:0] data);
    foreach (timed_items[i]) begin
      if (timed_items[i].port == port && timed_items[i].capture == capture) begin
        data = timed_items[i].data;
        timed_items.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Selects and commits go in beats 10 to 59, away from frame edges; table writes in any beat but 0;
  // items meant for a frame's end in its last beat
  function automatic bit take_config(int port, int beat_index, int capture, output logic [95:0] data);
    if (beat_index == 63) begin
      foreach (last_items[i]) begin
        if (last_items[i].port == port) begin
          data = last_items[i].data;
          item_capture[last_items[i].id] = capture;
          last_items.delete(i);
          return 1;
        end
      end
    end
    if (beat_index >= 10 && beat_index <= 59) begin
      foreach (urgent_items[i]) begin
        if (urgent_items[i].port == port) begin
          data = urgent_items[i].data;
          item_capture[urgent_items[i].id] = capture;
          urgent_items.delete(i);
          return 1;
        end
      end
    end
    if (beat_index >= 1) begin
      foreach (bulk_items[i]) begin
        if (bulk_items[i].port == port) begin
          data = bulk_items[i].data;
          item_capture[bulk_items[i].id] = capture;
          bulk_items.delete(i);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void drive_beats(int cycle);
    beat_t beats[4];
    int capture;
    int beat_index;
    logic [95:0] data;
    capture = cycle + 4;
    for (int port = 0; port < 4; port++) begin
      beats[port] = idle_beat();
    end
    if (chan_junk) begin
      junk_beats(beats);
    end else if (chan_traffic) begin
      if (capture == chan_next_start) begin
        chan_in_frame = 1'b1;
        chan_frame_start = capture;
        chan_frame_index++;
        chan_next_start = capture + FRAME_CYCLES;
      end
      if (chan_in_frame) begin
        beat_index = (capture - chan_frame_start) / 4;
        for (int port = 0; port < 4; port++) begin
          beats[port] = data_beat(port, chan_frame_index, beat_index);
          // a beat with valid low now and then, whose bins count as zero
          if (chan_holes && beat_index != 0 && mix(seed + port * 977 + chan_frame_index * 131 + beat_index) % 16 == 0) begin
            beats[port].valid = 1'b0;
          end
          foreach (corruptions[i]) begin
            if (corruptions[i].port == port && corruptions[i].frame == chan_frame_index) begin
              beats[port].sof = beat_index == corruptions[i].beat;
            end
          end
          if (take_timed(port, capture, data) || take_config(port, beat_index, capture, data)) begin
            beats[port] = config_input(data);
            last_config_capture = capture;
          end
        end
      end
    end

    // timed beats outside a frame, and sof on chosen data beats
    for (int port = 0; port < 4; port++) begin
      if (take_timed(port, capture, data)) begin
        beats[port] = config_input(data);
      end
      foreach (extra_sof_captures[i]) begin
        if (extra_sof_ports[i] == port && extra_sof_captures[i] == capture && beats[port].valid &&
            !beats[port].configuration) begin
          beats[port].sof = 1'b1;
        end
      end
    end
    drive_pins(beats);
    for (int port = 0; port < 4; port++) begin
      if (beats[port].valid && beats[port].sof) begin
        sof_log[port].push_back(capture);
        sof_log_start[port].push_back(chan_in_frame && capture == chan_frame_start);
        if (sof_log[port].size() > 16) begin
          void'(sof_log[port].pop_front());
          void'(sof_log_start[port].pop_front());
        end
      end
    end
    model.beat(capture, beats);
  endfunction

  // the channelizer realigns its dividers and frames to SYNC too
  function automatic void channelizer_sync(int cycle);
    chan_phase = cycle & 3;
    chan_in_frame = 1'b0;
    chan_traffic = 1'b1;
    chan_junk = 1'b0;
    chan_next_start = cycle + SYNC_TO_SOF_CYCLES;
    chan_origin = chan_next_start;
    chan_frame_index = -1;
    chan_epoch++;
    corruptions.delete();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // resets, SYNC and the divided clocks

  function automatic void bench_reset(int cycle);
    cgt_map default_map;
    last_assert = cycle;
    default_map = new();
    default_map.set_default();
    truth_edges.delete();
    truth_maps.delete();
    truth_edges.push_back(-1);
    truth_maps.push_back(default_map);
    bench_spare = default_map.copy();
    select_edges.delete();
    select_values.delete();
    probe_edges.delete();
    probe_lanes.delete();
    probe_subchannels.delete();
    phase_frames.delete();
    phase_lanes.delete();
    phase_subchannels.delete();
    phase_values.delete();
    phase_epochs.delete();
    urgent_items.delete();
    bulk_items.delete();
    last_items.delete();
    rule_sync = -1;
    rule_from = -1;
  endfunction

  function automatic void apply_resets(int cycle);
    if (reset_falls.size() > 0 && reset_falls[0] == cycle) begin
      void'(reset_falls.pop_front());
      rst_n = 1'b0;
      reset_fall_time = $realtime;
      model.reset_assert(cycle);
      bench_reset(cycle);
    end
    if (reset_rises.size() > 0 && reset_rises[0] == cycle) begin
      void'(reset_rises.pop_front());
      rst_n = 1'b1;
      model.reset_release(cycle);
      last_release = cycle;
      if (offer_junk_after_reset) begin
        beat_t beats[4];
        note($sformatf("beats offered from the first cycle after rst_n rises at edge %0d", cycle));
        chan_junk = 1'b1;
        junk_beats(beats);
        drive_pins(beats);
      end
    end
  endfunction

  // sync is sampled high at edges cycle + 1 to sync_last; only the first of them is a SYNC
  function automatic void apply_sync(int cycle);
    sync = cycle + 1 <= sync_last;
    if (sync_request == cycle + 1) begin
      sync = 1'b1;
      sync_last = cycle + sync_length;
      model.sync(cycle + 1);
      channelizer_sync(cycle + 1);
      if (rule_sync >= 0 && ((cycle + 1 - rule_sync) & 3) == 0) begin
        // a SYNC in the divider's own phase changes nothing, so the rule holds throughout
        rule_sync = cycle + 1;
      end else begin
        rule_sync = cycle + 1;
        rule_from = cycle + 1 + 8;
      end
      sync_request = -1;
    end
  endfunction

  // every clk_d4 and clk_d2 rise that the rule demands has happened at this edge
  function automatic void check_divided_rises(int cycle);
    if (rule_sync < 0 || cycle < rule_from || !rst_n) begin
      return;
    end
    if (((cycle - rule_sync) & 3) == 0) begin
      clock_checks++;
      if (divided_rise_edge[0] != cycle) begin
        fail($sformatf("clk_d4_out did not rise at edge %0d (SYNC at %0d)", cycle, rule_sync));
      end
    end
    if (((cycle - rule_sync) & 1) == 0) begin
      if (divided_rise_edge[1] != cycle) begin
        fail($sformatf("clk_d2_out did not rise at edge %0d (SYNC at %0d)", cycle, rule_sync));
      end
    end
  endfunction

  function automatic void divided_edge(int which, bit level);
    realtime now;
    realtime length;
    realtime shortest;
    string name;
    now = $realtime;
    name = which == 0 ? "clk_d4_out" : "clk_d2_out";
    if (clock_monitor && now == reset_fall_time) begin
      // the reset clears the divider at once
    end else if (clock_monitor) begin
      // From a random start an edge-triggered reset model may leave a divider register that sees
      // no reset edge to its first clock, so the power-on reset is not judged here.
      if (!rst_n && last_release >= 0) begin
        fail($sformatf("%s changes while rst_n is low", name));
      end else if (now != edge_time) begin
        fail($sformatf("%s changes at %0.3f ns, away from the clk_smp edge at %0.3f ns", name, now, edge_time));
      end
      // a phase that began after the divider left reset must not be short
      shortest = (which == 0 ? 2.0 : 1.0) * period_ns - 0.001;
      length = now - divided_change[which];
      if (rst_n && last_release >= 0 && edge_count > last_release + 2 && divided_change[which] > 0.0 &&
          divided_change[which] > real'(last_release + 2) * period_ns && length < shortest) begin
        fail($sformatf("%s %s phase of %0.3f ns ends at edge %0d", name, level ? "low" : "high", length, edge_count));
      end
      if (level && rule_sync >= 0 && edge_count >= rule_from) begin
        if (((edge_count - rule_sync) & (which == 0 ? 3 : 1)) != 0) begin
          fail($sformatf("%s rises at edge %0d against SYNC at %0d", name, edge_count, rule_sync));
        end
      end
    end
    if (level) begin
      divided_rise_edge[which] = edge_count;
    end
    divided_change[which] = now;
  endfunction

  always @(clk_d4_out) begin
    if (started) begin
      divided_edge(0, clk_d4_out);
    end
  end

  always @(clk_d2_out) begin
    if (started) begin
      divided_edge(1, clk_d2_out);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // output checks

  function automatic int bench_select(int output_start);
    int value;
    value = 0;
    foreach (select_edges[i]) begin
      if (select_edges[i] < output_start) begin
        value = select_values[i];
      end
    end
    return value;
  endfunction

  // the probe that the bench itself selected for a frame; open when one arrived in the frame
  function automatic bit bench_probe(int start, output int lane, output int subchannel);
    bit any;
    any = 0;
    lane = 0;
    subchannel = 0;
    foreach (probe_edges[i]) begin
      if (probe_edges[i] >= start && probe_edges[i] < start + FRAME_CYCLES) begin
        return 0;
      end
      if (probe_edges[i] < start) begin
        lane = probe_lanes[i];
        subchannel = probe_subchannels[i];
        any = 1;
      end
    end
    return any;
  endfunction

  function automatic cgt_map truth_at(int start);
    cgt_map result;
    result = truth_maps[0];
    foreach (truth_edges[i]) begin
      if (truth_edges[i] <= start) begin
        result = truth_maps[i];
      end
    end
    return result;
  endfunction

  // Carrier phase continuity. A 2x-oversampled bank advances bin k by k half cycles a frame, so
  // from one frame to the next the carrier moves by the increment plus half a cycle per bin.
  function automatic logic [23:0] carrier(logic [23:0] phase, int bin, int frame_index);
    logic [23:0] bank;
    bank = ((bin * frame_index) & 1) != 0 ? 24'h80_0000 : 24'h0;
    return phase + bank;
  endfunction

  function automatic int phase_step(int first_index, logic [23:0] first_phase, int last_index,
                                    logic [23:0] last_phase, int lane, int subchannel, int origin);
    logic [23:0] expected;
    logic [23:0] difference;
    cgt_map version;
    int bin;
    expected = carrier(first_phase, int'(truth_at(origin + FRAME_CYCLES * first_index).frequency[lane][subchannel][31:24]),
                       first_index);
    for (int index = first_index; index < last_index; index++) begin
      version = truth_at(origin + FRAME_CYCLES * index);
      bin = int'(version.frequency[lane][subchannel][31:24]);
      expected = expected + version.frequency[lane][subchannel][23:0] + (bin[0] ? 24'h80_0000 : 24'h0);
    end
    version = truth_at(origin + FRAME_CYCLES * last_index);
    difference = carrier(last_phase, int'(version.frequency[lane][subchannel][31:24]), last_index) - expected;
    return int'($signed(difference));
  endfunction

  function automatic void record_phase(int start, logic [23:0] value);
    int lane;
    int subchannel;
    int index;
    int step;
    int last;
    if (!bench_probe(start, lane, subchannel)) begin
      return;
    end
    if (start < chan_origin || (start - chan_origin) % FRAME_CYCLES != 0) begin
      return;
    end
    // bank frame counted by the bench from SYNC
    index = (start - chan_origin) / FRAME_CYCLES;
    last = -1;
    foreach (phase_frames[i]) begin
      if (phase_lanes[i] == lane && phase_subchannels[i] == subchannel && phase_epochs[i] == chan_epoch) begin
        last = i;
      end
    end
    if (last >= 0 && phase_frames[last] < index) begin
      step = phase_step(phase_frames[last], phase_values[last], index, value, lane, subchannel, chan_origin);
      phase_checks++;
      if (step > largest_step || -step > largest_step) begin
        largest_step = step < 0 ? -step : step;
      end
      if (step > 1 || step < -1) begin
        fail($sformatf("carrier phase step of %0d LSB on lane %0d subchannel %0d from bank frame %0d to %0d (phase %06h to %06h)",
                       step, lane, subchannel, phase_frames[last], index, phase_values[last], value));
      end
    end
    phase_frames.push_back(index);
    phase_lanes.push_back(lane);
    phase_subchannels.push_back(subchannel);
    phase_values.push_back(value);
    phase_epochs.push_back(chan_epoch);
  endfunction

  function automatic void check_status_word(int launch, logic [23:0] value);
    cgt_frame frame;
    string problems;
    int select;
    frame = model.frame_by_launch(launch);
    if (frame == null) begin
      return;
    end
    problems = model.check_status(frame, value, select);
    checked_status++;
    if (problems != "") begin
      fail($sformatf("status word %06h of frame %0d (select %0d):%s", value, frame.number, select, problems));
    end
    if (bench_select(frame.output_start()) != select) begin
      fail($sformatf("bench and model disagree on the status select of frame %0d", frame.number));
    end
    last_status_value[select] = value;
    last_status_start[select] = frame.start;
    last_status_number[select] = frame.number;
    status_count[select]++;
    if (select == 0) begin
      status_numbers[frame.start] = int'(value[15:0]);
    end
    if (select == 1) begin
      record_phase(frame.start, value);
    end
    status_by_number[frame.number] = value;
    select_by_number[frame.number] = select;
  endfunction

  function automatic void measure_latency(int port, int launch);
    int found;
    int input_edge;
    bit frame_start;
    found = 0;
    input_edge = 0;
    frame_start = 0;
    for (int index = 0; index < sof_log[port].size(); index++) begin
      if (sof_log[port][index] > launch - 3 * FRAME_CYCLES && sof_log[port][index] <= launch - 2 * FRAME_CYCLES) begin
        found++;
        input_edge = sof_log[port][index];
        frame_start = sof_log_start[port][index];
      end
    end
    // a frame whose input sof a test corrupted has no input sof to measure from
    if (found != 1 || !frame_start) begin
      return;
    end
    latency_count++;
    if (latency_value < 0) begin
      latency_value = launch - input_edge;
    end else if (launch - input_edge != latency_value) begin
      fail($sformatf("port %0d latency %0d differs from %0d measured before", port, launch - input_edge, latency_value));
    end
    if (launch - input_edge != LATENCY_CYCLES) begin
      fail($sformatf("port %0d latency %0d cycles, the specification fixes %0d", port, launch - input_edge, LATENCY_CYCLES));
    end
  endfunction

  function automatic void compare_bin(int port, cgt_frame frame, int bin, logic [23:0] expected, logic [23:0] seen);
    if (seen !== expected) begin
      fail($sformatf("port %0d frame %0d bin %0d: got %s expected %s from %s; %s", port, frame.number, bin,
                     sample_text(seen), sample_text(expected), model.source_text(frame, port, bin),
                     model.diagnose(frame, seen)));
    end
  endfunction

  function automatic void check_outputs(int launch);
    expect_t expected;
    cgt_frame frame;
    cgt_frame first;
    bit seen_valid;
    bit seen_sof;
    logic [47:0] seen_data;
    int slot;
    if (model.valid_at(launch) == 2) begin
      first = model.first_frame(0);
      if (first != null && launch == first.output_start()) begin
        model.resolve_first(out_valid[0]);
        note($sformatf("first valid output frame carries input frame %0d", out_valid[0] ? first.number : first.number + 1));
      end
    end
    for (int port = 0; port < 4; port++) begin
      model.expected(launch, port, expected);
      seen_valid = out_valid[port];
      seen_sof = out_sof[port];
      seen_data = out_data[port];
      if (expected.valid == 2) begin
        fail("output valid is still open after the first frame was decided");
        continue;
      end
      if (seen_valid !== expected.valid[0]) begin
        fail($sformatf("port %0d valid %0b at launch edge %0d, expected %0d", port, seen_valid, launch, expected.valid));
        continue;
      end
      if (seen_valid) begin
        valid_beats[port]++;
      end
      if (!expected.check) begin
        continue;
      end
      checked_beats++;
      frame = model.frame_by_seq(expected.seq);
      if (seen_sof !== expected.sof) begin
        fail($sformatf("port %0d sof %0b on beat %0d of frame %0d", port, seen_sof, expected.beat, frame.number));
      end
      if (seen_sof && expected.sof) begin
        measure_latency(port, launch);
        if (first_sof_launch[port] < 0) begin
          first_sof_launch[port] = launch;
          valid_beats_at_first_sof[port] = valid_beats[port] - 1;
        end
        last_sof_launch[port] = launch;
        valid_beats_at_last_sof[port] = valid_beats[port] - 1;
        if (port == 0) begin
          checked_frames++;
        end
      end
      slot = frame.number % 64;
      if (expected.beat == 0) begin
        observed_number[slot] = frame.number;
        observed_start[slot] = frame.start;
      end
      observed[slot][port][2 * expected.beat] = seen_data[23:0];
      observed[slot][port][2 * expected.beat + 1] = seen_data[47:24];
      compare_bin(port, frame, 2 * expected.beat, expected.bin_low, seen_data[23:0]);
      if (expected.status) begin
        check_status_word(launch, seen_data[47:24]);
      end else begin
        compare_bin(port, frame, 2 * expected.beat + 1, expected.bin_high, seen_data[47:24]);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clock process: every drive and sample happens here, in time order

  function automatic void drive_point();
    int cycle;
    cycle = edge_count;
    apply_resets(cycle);
    apply_sync(cycle);
    check_divided_rises(cycle);
    if (((cycle - chan_phase) & 3) == 0) begin
      drive_beats(cycle);
    end
  endfunction

  function automatic void sample_point();
    int next_edge;
    next_edge = edge_count + 1;
    if (output_checks && ((next_edge - chan_phase) & 1) == 0 && next_edge > 4) begin
      check_outputs(next_edge - 2);
    end
  endfunction

  task automatic clock_loop();
    int high_ps;
    int low_ps;
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    #(real'(low_ps) / 1000.0);
    forever begin
      edge_count++;
      edge_time = $realtime;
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

  // ---------------------------------------------------------------------------------------------
  // test procedures

  task automatic wait_edge(int cycle);
    while (edge_count < cycle) begin
      @(posedge clk_smp);
    end
  endtask

  function automatic int frame_edge(int frame_index, int beat_index);
    return chan_origin + FRAME_CYCLES * frame_index + 4 * beat_index;
  endfunction

  // wait until the channelizer is about to drive beat BEAT of bank frame FRAME
  task automatic wait_beat(int frame_index, int beat_index);
    wait_edge(frame_edge(frame_index, beat_index) - 4);
  endtask

  // the bank frame and beat that a capture edge falls in
  function automatic int capture_frame(int capture);
    if (capture < chan_origin) begin
      return -1;
    end
    return (capture - chan_origin) / FRAME_CYCLES;
  endfunction

  // wait for a drive edge whose beat index lies in the given range
  task automatic wait_slot(int first_beat, int last_beat);
    int capture;
    int beat_index;
    forever begin
      @(posedge clk_smp);
      if (((edge_count - chan_phase) & 3) == 0) begin
        capture = edge_count + 4;
        if (capture >= chan_origin) begin
          beat_index = ((capture - chan_origin) % FRAME_CYCLES) / 4;
          if (beat_index >= first_beat && beat_index <= last_beat) begin
            break;
          end
        end
      end
    end
  endtask

  task automatic flush_config();
    while (urgent_items.size() > 0 || bulk_items.size() > 0 || last_items.size() > 0) begin
      @(posedge clk_smp);
    end
    // the last beat has been captured once its drive point has passed
    @(posedge clk_smp);
  endtask

  function automatic int send_urgent(int port, logic [95:0] data);
    config_item_t item;
    item.port = port;
    item.data = data;
    item.id = next_item_id;
    next_item_id++;
    urgent_items.push_back(item);
    return item.id;
  endfunction

  function automatic int send_bulk(int port, logic [95:0] data);
    config_item_t item;
    item.port = port;
    item.data = data;
    item.id = next_item_id;
    next_item_id++;
    bulk_items.push_back(item);
    return item.id;
  endfunction

  function automatic int send_last(int port, logic [95:0] data);
    config_item_t item;
    item.port = port;
    item.data = data;
    item.id = next_item_id;
    next_item_id++;
    last_items.push_back(item);
    return item.id;
  endfunction

  // waits until a beat has been captured and returns its capture edge
  task automatic wait_sent(int id, output int capture);
    while (!item_capture.exists(id)) begin
      @(posedge clk_smp);
    end
    capture = item_capture[id];
  endtask

  // a status select sent now; returns its capture edge
  task automatic set_select(int value, output int capture);
    int id;
    wait_slot(12, 50);
    id = send_urgent(0, config_beat(OPCODE_STATUS, 0, 0, value, 32'd0));
    wait_sent(id, capture);
    select_edges.push_back(capture);
    select_values.push_back(value);
  endtask

  task automatic set_probe(int lane, int subchannel);
    int id;
    int capture;
    wait_slot(12, 50);
    id = send_urgent(0, config_beat(OPCODE_PROBE, lane, 0, subchannel, 32'd0));
    wait_sent(id, capture);
    probe_edges.push_back(capture);
    probe_lanes.push_back(lane);
    probe_subchannels.push_back(subchannel);
  endtask

  // A probe select in the last beat of a frame of the given parity; the status word of the next
  // frame must already carry the new subchannel's phase, and the model checks its value
  task automatic probe_at_frame_end(int lane, int subchannel, int parity, output int frame_index);
    int id;
    int capture;
    int seen;
    wait_slot(12, 50);
    frame_index = capture_frame(edge_count + 4);
    if ((frame_index & 1) != parity) begin
      frame_index++;
      wait_beat(frame_index, 12);
    end
    id = send_last(0, config_beat(OPCODE_PROBE, lane, 0, subchannel, 32'd0));
    wait_sent(id, capture);
    if (capture != frame_edge(frame_index, 63)) begin
      fail($sformatf("test: the probe select was captured at edge %0d, not in beat 63 of frame %0d", capture,
                     frame_index));
    end
    probe_edges.push_back(capture);
    probe_lanes.push_back(lane);
    probe_subchannels.push_back(subchannel);
    wait_output(frame_index + 1);
    seen = 0;
    foreach (phase_frames[i]) begin
      if (phase_frames[i] == frame_index + 1 && phase_lanes[i] == lane && phase_subchannels[i] == subchannel &&
          phase_epochs[i] == chan_epoch) begin
        seen++;
      end
    end
    if (seen != 1) begin
      fail($sformatf("the probe select in the last beat of frame %0d was not shown in frame %0d", frame_index,
                     frame_index + 1));
    end else begin
      note($sformatf("probe select in the last beat of frame %0d shown from frame %0d", frame_index, frame_index + 1));
    end
  endtask

  // table writes for every entry where TARGET differs from what the bench wrote before
  task automatic write_map(cgt_map target);
    int count;
    int id;
    int capture;
    count = 0;
    id = -1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int index = 0; index < 256; index++) begin
        if (target.slot[lane][index] != bench_spare.slot[lane][index]) begin
          id = send_bulk(0, config_beat(OPCODE_WRITE, lane, TABLE_SLOT, index, target.slot[lane][index]));
          count++;
        end
        if (target.frequency[lane][index] != bench_spare.frequency[lane][index]) begin
          id = send_bulk(0, config_beat(OPCODE_WRITE, lane, TABLE_FREQUENCY, index, target.frequency[lane][index]));
          count++;
        end
      end
    end
    bench_spare = target.copy();
    capture = -1;
    if (id >= 0) begin
      wait_sent(id, capture);
    end
    note($sformatf("%0d table writes sent, the last captured at edge %0d", count, capture));
  endtask

  // a commit for frame TARGET sent now, which the bench expects accepted
  task automatic send_commit(int target, bit last = 1'b0);
    int arrival;
    int accepted;
    int id;
    int capture;
    arrival = capture_frame(edge_count + 4);
    accepted = model.accepted_commits;
    if (last) begin
      id = send_last(0, config_beat(OPCODE_COMMIT, 0, 0, 0, target & 16'hFFFF));
    end else begin
      id = send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, target & 16'hFFFF));
    end
    wait_sent(id, capture);
    if (capture_frame(capture) != arrival) begin
      fail("a commit left in another frame than planned");
    end
    if (model.accepted_commits != accepted + 1) begin
      fail($sformatf("the commit for frame %0d sent in frame %0d was not accepted by the model", target, arrival));
    end
    truth_edges.push_back(frame_edge(target, 0));
    truth_maps.push_back(bench_spare.copy());
    note($sformatf("commit for frame %0d sent in frame %0d", target, arrival));
  endtask

  task automatic commit_to(int target);
    wait_slot(12, 50);
    if (target - capture_frame(edge_count + 4) < 2) begin
      fail($sformatf("the commit for frame %0d is too late", target));
    end
    send_commit(target);
  endtask

  // Commit on the next frame of the wanted parity (-1 for either) that the rule allows
  task automatic commit_map(int parity, output int target);
    wait_slot(12, 50);
    target = capture_frame(edge_count + 4) + 2;
    if (parity >= 0 && (target & 1) != parity) begin
      target++;
    end
    send_commit(target);
  endtask

  // wait until the model holds the tables idle, with a frame of margin
  task automatic wait_idle();
    while (model.busy_at(edge_count) != 0 || model.busy_at(edge_count + FRAME_CYCLES / 4) != 0 ||
           model.pending) begin
      @(posedge clk_smp);
    end
  endtask

  // wait until the output frame that carries bank frame FRAME has been checked
  task automatic wait_output(int frame_index);
    wait_edge(frame_edge(frame_index, 0) + LATENCY_CYCLES + FRAME_CYCLES + 2);
  endtask

  task automatic request_reset(int fall, int length);
    reset_falls.push_back(fall);
    reset_rises.push_back(fall + length);
  endtask

  // SYNC sampled at edge N, held high for LENGTH edges; the channelizer stops its frames at once
  // and restarts after SYNC
  task automatic request_sync(int cycle, int length = 1);
    if (cycle < edge_count + 12) begin
      fail("a SYNC was requested too late for the channelizer to stop its frames");
    end
    chan_traffic = 1'b0;
    chan_in_frame = 1'b0;
    chan_junk = 1'b0;
    sync_request = cycle;
    sync_length = length;
    wait_edge(cycle + length);
  endtask

  // The power-on reset holds rst_n low from 1 ns until the drive point of edge CYCLES + 1, which is
  // CYCLES + 0.73 periods
  task automatic power_on(int cycles);
    reset_rises.push_back(cycles + 1);
    wait_edge(cycles + 1);
  endtask

  // power-on reset, SYNC and the first frame 160 cycles after it
  task automatic start_up(int reset_cycles);
    power_on(reset_cycles);
    request_sync(reset_cycles + 1 + SYNC_AFTER_RELEASE_CYCLES);
  endtask

  // a small map: every route slot unmuted in every lane
  function automatic cgt_map route_map();
    cgt_map result;
    result = new();
    result.set_default();
    for (int index = 0; index < ROUTE_SLOT_COUNT; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        result.slot[lane][ROUTE_SLOTS[index]] = slot_word(0, (lane + ROUTE_ROTATIONS[index]) % 4, ROUTE_SLOTS[index]);
      end
    end
    return result;
  endfunction

  function automatic int route_rotation(int slot);
    for (int index = 0; index < ROUTE_SLOT_COUNT; index++) begin
      if (ROUTE_SLOTS[index] == slot) begin
        return ROUTE_ROTATIONS[index];
      end
    end
    return 0;
  endfunction

  function automatic void set_increment(cgt_map target, int lane, int subchannel, logic [23:0] increment);
    target.frequency[lane][subchannel][23:0] = increment;
  endfunction

  function automatic void set_destination(cgt_map target, int lane, int subchannel, int bin);
    target.frequency[lane][subchannel][31:24] = bin[7:0];
  endfunction

  // Collisions per slot and writers per output location of a map, as the space and output
  // stages would see them in a frame
  function automatic void map_summary(cgt_map target, output int collisions, output int unwritten,
                                      output int unmuted, output int overwritten);
    int writers[4][256];
    int port;
    int winner[4];
    int claims[4];
    logic [31:0] word;
    collisions = 0;
    unwritten = 0;
    unmuted = 0;
    overwritten = 0;
    for (int index = 0; index < 4; index++) begin
      for (int bin = 0; bin < 256; bin++) begin
        writers[index][bin] = 0;
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      for (int index = 0; index < 4; index++) begin
        winner[index] = -1;
        claims[index] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        word = target.slot[lane][slot];
        port = int'(word[9:8]);
        claims[port]++;
        if (winner[port] < 0 || (target.slot[winner[port]][slot][10] && !word[10])) begin
          winner[port] = lane;
        end
      end
      for (int index = 0; index < 4; index++) begin
        if (claims[index] > 1) begin
          collisions++;
        end
        if (winner[index] >= 0) begin
          word = target.slot[winner[index]][slot];
          writers[index][target.frequency[winner[index]][word[7:0]][31:24]]++;
          if (!word[10]) begin
            unmuted++;
          end
        end
      end
    end
    for (int index = 0; index < 4; index++) begin
      for (int bin = 0; bin < 256; bin++) begin
        if (writers[index][bin] == 0) begin
          unwritten++;
        end
        if (writers[index][bin] > 1) begin
          overwritten++;
        end
      end
    end
  endfunction

  function automatic bit seen_frame(int number);
    return observed_number[number % 64] == number;
  endfunction

  function automatic logic [23:0] seen_sample(int number, int port, int bin);
    if (!seen_frame(number)) begin
      fail($sformatf("output frame %0d was not observed", number));
      return '0;
    end
    return observed[number % 64][port][bin];
  endfunction

  // sets a status select and waits for the first word that shows it
  task automatic read_status(int select, output logic [23:0] value);
    int capture;
    set_select(select, capture);
    while (!(status_count[select] > 0 && last_status_start[select] + LATENCY_CYCLES > capture)) begin
      @(posedge clk_smp);
    end
    value = last_status_value[select];
    note($sformatf("status word %0d reads %06h (frame %0d)", select, value, last_status_number[select]));
  endtask

  // The output bin carries the rotated sample of a lane's subchannel, as the test meant it to; the
  // model's own frame gives the sample, which is zero where the input beat was a hole or a
  // configuration beat
  function automatic bit carries(int number, int port, int bin, int lane, int subchannel);
    cgt_frame frame;
    frame = model.frame_by_number(number);
    if (frame == null) begin
      fail($sformatf("the model no longer holds frame %0d", number));
      return 0;
    end
    if (frame.source[port][bin] != lane * 256 + subchannel) begin
      fail($sformatf("test: lane %0d subchannel %0d is not routed to port %0d bin %0d in frame %0d", lane, subchannel,
                     port, bin, number));
      return 0;
    end
    return seen_sample(number, port, bin) == frame.rotated[lane][subchannel];
  endfunction

  // the output bin is zero, from a muted slot or a location that no slot wrote
  function automatic bit silent(int number, int port, int bin);
    cgt_frame frame;
    frame = model.frame_by_number(number);
    if (frame == null) begin
      fail($sformatf("the model no longer holds frame %0d", number));
      return 0;
    end
    if (frame.source[port][bin] >= 0) begin
      fail($sformatf("test: port %0d bin %0d of frame %0d is routed", port, bin, number));
      return 0;
    end
    return seen_sample(number, port, bin) == 24'h0;
  endfunction

  // reads status words 2, 3 and 4, then select 0 again
  task automatic read_counters(output logic [23:0] words[5]);
    for (int select = 2; select <= 4; select++) begin
      read_status(select, words[select]);
    end
    read_status(0, words[0]);
    words[1] = '0;
  endtask

  function automatic void expect_field(string name, int seen, int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s reads %0d, the test expects %0d", name, seen, wanted));
    end else begin
      note($sformatf("%s = %0d as expected", name, seen));
    end
  endfunction

  function automatic void expect_counters(logic [23:0] words[5], int bad, int dropped_ports, int rejected,
                                          int dropped_writes, int tags, int collisions, int moves,
                                          int lane0, int lane1, int lane2, int lane3);
    expect_field("bad beats", words[2][23:16], bad);
    expect_field("configuration beats dropped on ports 1 to 3", words[2][15:8], dropped_ports);
    expect_field("commits rejected", words[2][7:0], rejected);
    expect_field("table writes dropped", words[3][23:16], dropped_writes);
    if (tags >= 0) begin
      expect_field("tag errors", words[3][15:8], tags);
    end
    expect_field("collisions", words[3][7:0], collisions);
    expect_field("timer moves", words[4][23:16], moves);
    expect_field("sof mismatches lane 0", words[4][3:0], lane0);
    expect_field("sof mismatches lane 1", words[4][7:4], lane1);
    expect_field("sof mismatches lane 2", words[4][11:8], lane2);
    expect_field("sof mismatches lane 3", words[4][15:12], lane3);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // model self-test, with one deliberately wrong input each, so that every comparison is seen to fail

  task automatic self_test();
    logic [79:0] message;
    logic [23:0] result;
    cgt_counter counter;
    cgt_frame frame;
    cgt_map map;
    int select;
    int step;
    string problems;
    message = '0;
    message[71:0] = "123456789";
    if (crc16(message, 72) != 16'h29B1) begin
      fail($sformatf("model CRC of the check string is %04h, not 29b1", crc16(message, 72)));
    end
    if (crc16(message ^ 80'h1, 72) == 16'h29B1) begin
      fail("model CRC does not see a flipped bit");
    end
    self_test_rotator = new(14);
    if (self_test_rotator.rom[0] != 6 || self_test_rotator.rom[1023] != 8191 || self_test_rotator.rom[512] != 5796) begin
      fail($sformatf("model ROM holds %0d %0d %0d at 0, 512, 1023", self_test_rotator.rom[0],
                     self_test_rotator.rom[512], self_test_rotator.rom[1023]));
    end
    // phase zero leaves a sample within one LSB; half a cycle negates it; full scale saturates
    result = self_test_rotator.rotate({12'd1000, -12'sd700}, 24'h0);
    if ($signed(result[23:12]) < 999 || $signed(result[23:12]) > 1001 || $signed(result[11:0]) < -701 ||
        $signed(result[11:0]) > -699) begin
      fail($sformatf("model rotation by zero gives %s", sample_text(result)));
    end
    result = self_test_rotator.rotate({12'd1000, -12'sd700}, 24'h80_0000);
    if ($signed(result[23:12]) < -1001 || $signed(result[23:12]) > -999) begin
      fail($sformatf("model rotation by half a cycle gives %s", sample_text(result)));
    end
    result = self_test_rotator.rotate({12'h7FF, 12'h7FF}, 24'h20_0000);
    if ($signed(result[23:12]) < -2 || $signed(result[23:12]) > 2) begin
      fail($sformatf("model rotation by an eighth gives %s", sample_text(result)));
    end
    if (result[11:0] != 12'h7FF) begin
      fail($sformatf("model rotation of full scale by an eighth does not saturate: %s", sample_text(result)));
    end
    // the counter window accepts the values it passes through and nothing else
    counter = new("test", 255);
    counter.add(100);
    counter.add(200);
    if (!counter.allows(1, 50, 150) || counter.allows(2, 50, 150) || counter.allows(0, 120, 300)) begin
      fail("model counter window is wrong");
    end
    // a clear at edge 208 loses the event at 208 and keeps the one after it
    counter.add(208);
    counter.add(209);
    counter.clear_at(208);
    if (counter.value_at(207) != 2 || counter.value_at(208) != 0 || counter.value_at(209) != 1 ||
        !counter.cleared_in(150, 250) || counter.cleared_in(208, 300)) begin
      fail("model counter clear is wrong");
    end
    // a parser counter keeps the event at 208, and one at 255 reads 1 after it
    counter.keeps_clear_event = 1;
    if (counter.value_at(208) != 1 || counter.value_at(209) != 2) begin
      fail("model counter that keeps the clear edge's event is wrong");
    end
    for (int index = 0; index < 300; index++) begin
      counter.add(300 + index);
    end
    counter.add(700);
    counter.clear_at(700);
    if (counter.value_at(699) != 255 || counter.value_at(700) != 1) begin
      fail("model counter saturated at a clear is wrong");
    end
    // a status word with a wrong frame number is refused
    frame = new(0, 1000, 77);
    problems = model.check_status(frame, 24'h40_004D, select);
    if (problems != "") begin
      fail($sformatf("model refuses a right status word:%s", problems));
    end
    problems = model.check_status(frame, 24'h40_004C, select);
    if (problems == "") begin
      fail("model accepts a wrong frame number");
    end
    // the carrier step check sees a one-frame parity error
    truth_edges.delete();
    truth_maps.delete();
    truth_edges.push_back(-1);
    map = new();
    map.set_default();
    truth_maps.push_back(map);
    truth_maps[0].frequency[0][5] = frequency_word(5, 24'h00_0010);
    step = phase_step(3, 24'h00_0000, 4, 24'h00_0010, 0, 5, 0);
    if (step != 0) begin
      fail($sformatf("carrier step check gives %0d for a continuous carrier", step));
    end
    step = phase_step(3, 24'h00_0000, 4, 24'h80_0010, 0, 5, 0);
    if (step >= -1 && step <= 1) begin
      fail("carrier step check misses a half-cycle step");
    end
    // the spec's example: bin 4 to bin 5 at frame 7 rotates frame 7 by half a cycle
    truth_maps[0].frequency[0][5] = frequency_word(4, 24'h0);
    truth_edges.push_back(7 * FRAME_CYCLES);
    truth_maps.push_back(truth_maps[0].copy());
    truth_maps[1].frequency[0][5] = frequency_word(5, 24'h40_0000);
    step = phase_step(6, 24'h00_0000, 7, 24'h80_0000, 0, 5, 0);
    if (step != 0) begin
      fail($sformatf("carrier step check refuses the specification's retune example (%0d)", step));
    end
    step = phase_step(7, 24'h80_0000, 8, 24'hC0_0000, 0, 5, 0);
    if (step != 0) begin
      fail($sformatf("carrier step check refuses frame 8 of the specification's example (%0d)", step));
    end
    truth_edges.delete();
    truth_maps.delete();
    if (error_count > 0) begin
      fail("model self-test failed");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // tests

  task automatic load_route_map(output int target);
    cgt_map map;
    map = route_map();
    wait_idle();
    write_map(map);
    commit_map(-1, target);
  endtask

  function automatic void shuffle(ref int values[$]);
    int other;
    int swap;
    logic [31:0] random;
    for (int index = values.size() - 1; index > 0; index--) begin
      random = noise();
      other = int'(random % (index + 1));
      swap = values[index];
      values[index] = values[other];
      values[other] = swap;
    end
  endfunction

  // Every slot of every lane unmuted and every increment live. Source s of every lane belongs to
  // class c(s) and slot t to class r(t), 64 of each; lane l sends its slots of class c, which read
  // its sources of class c, to port (l + c) mod 4, so each port receives every bin once and no two
  // lanes meet.
  function automatic cgt_map workload_map();
    cgt_map map;
    int classes[$];
    int rotations[$];
    int sources[$];
    int slots[$];
    int first;
    int second;
    logic [31:0] random;
    for (int index = 0; index < 256; index++) begin
      classes.push_back(index % 4);
      rotations.push_back(index % 4);
    end
    shuffle(classes);
    shuffle(rotations);
    map = new();
    map.set_default();
    for (int lane = 0; lane < 4; lane++) begin
      for (int kind = 0; kind < 4; kind++) begin
        sources.delete();
        slots.delete();
        for (int index = 0; index < 256; index++) begin
          if (classes[index] == kind) begin
            sources.push_back(index);
          end
          if (rotations[index] == kind) begin
            slots.push_back(index);
          end
        end
        shuffle(sources);
        foreach (slots[i]) begin
          map.slot[lane][slots[i]] = slot_word(0, (lane + kind) % 4, sources[i]);
        end
      end
      // a live increment on every subchannel, and destination swaps between sources that share a port
      for (int index = 0; index < 256; index++) begin
        set_increment(map, lane, index, noise() | 24'h1);
      end
      for (int swap = 0; swap < WORKLOAD_SWAPS_PER_LANE; swap++) begin
        do begin
          random = noise();
          first = int'(random % 256);
        end while (map.frequency[lane][first][31:24] != first[7:0]);
        do begin
          random = noise();
          second = int'(random % 256);
        end while (second == first || classes[second] != classes[first] ||
                   map.frequency[lane][second][31:24] != second[7:0]);
        set_destination(map, lane, first, second);
        set_destination(map, lane, second, first);
      end
    end
    return map;
  endfunction

  task automatic test_workload();
    cgt_map map;
    int collisions;
    int unwritten;
    int unmuted;
    int overwritten;
    int target;
    int capture;
    int nonzero;
    noise_state = seed ^ 32'h0BAD_F00D;
    map = workload_map();
    map_summary(map, collisions, unwritten, unmuted, overwritten);
    note($sformatf("workload map: %0d collisions, %0d unwritten, %0d unmuted writes, %0d overwritten",
                   collisions, unwritten, unmuted, overwritten));
    if (collisions != 0 || unwritten != 0 || unmuted != 1024 || overwritten != 0) begin
      fail("the workload map is not a full unmuted permutation");
    end
    start_up(20);
    wait_idle();
    // status words 3, 2, 4 and a probed phase while the map loads, then the frame number again
    fork
      write_map(map);
      begin
        wait_beat(10, 12);
        set_select(3, capture);
        wait_beat(13, 12);
        set_select(2, capture);
        wait_beat(15, 12);
        set_select(4, capture);
        wait_beat(17, 12);
        set_probe(2, 77);
        set_select(1, capture);
        wait_beat(21, 12);
        set_select(0, capture);
      end
    join
    commit_map(-1, target);
    wait_output(target + WORKLOAD_OUTPUT_FRAMES);
    for (int number = target; number < target + WORKLOAD_OUTPUT_FRAMES; number++) begin
      nonzero = 0;
      for (int port = 0; port < 4; port++) begin
        for (int bin = 0; bin < 256; bin++) begin
          if (seen_sample(number, port, bin) != 24'h0) begin
            nonzero++;
          end
        end
      end
      if (nonzero < 1000) begin
        fail($sformatf("output frame %0d carries only %0d non-zero samples of 1024", number, nonzero));
      end
    end
    note($sformatf("%0d whole output frames with the full map checked from frame %0d", WORKLOAD_OUTPUT_FRAMES, target));
    note($sformatf("%0d rotated samples saturated in the model", model.rotator.saturations));
    if (model.rotator.saturations == 0) begin
      fail("no rotated sample reached saturation");
    end
  endtask

  function automatic int retune_partner(int lane, int subchannel, int move);
    return (lane + route_rotation(subchannel) - route_rotation(subchannel + move) + 4) % 4;
  endfunction

  // a phase step was checked at every frame of a span, or at least twice in it
  function automatic void expect_phase_span(int lane, int subchannel, int first, int last, bit every);
    int seen;
    seen = 0;
    foreach (phase_frames[i]) begin
      if (phase_lanes[i] == lane && phase_subchannels[i] == subchannel && phase_epochs[i] == chan_epoch &&
          phase_frames[i] >= first && phase_frames[i] <= last) begin
        seen++;
      end
    end
    if ((every && seen != last - first + 1) || (!every && seen < 2)) begin
      fail($sformatf("probed phase of lane %0d subchannel %0d seen in %0d of bank frames %0d to %0d", lane, subchannel,
                     seen, first, last));
    end else begin
      note($sformatf("probed phase of lane %0d subchannel %0d read in %0d frames from %0d to %0d", lane, subchannel,
                     seen, first, last));
    end
  endfunction

  // One retune at a planned frame. The subchannel moves MOVE bins and its partner takes the bin
  // it left; the return puts both back. A commit retunes two subchannels and the probe shows one,
  // so the first commit of a case is probed on the subchannel and the return on its partner.
  task automatic retune_commit(int index, int target, bit back);
    cgt_map map;
    retune_case_t retune;
    int partner;
    int probed_lane;
    int probed_subchannel;
    retune = retune_case(index);
    partner = retune_partner(retune.lane, retune.subchannel, retune.move);
    map = bench_spare.copy();
    set_destination(map, retune.lane, retune.subchannel, back ? retune.subchannel : retune.subchannel + retune.move);
    set_destination(map, partner, retune.subchannel + retune.move, back ? retune.subchannel + retune.move :
                    retune.subchannel);
    set_increment(map, retune.lane, retune.subchannel, noise() | 24'h1);
    set_increment(map, partner, retune.subchannel + retune.move, noise() | 24'h1);
    probed_lane = back ? partner : retune.lane;
    probed_subchannel = back ? retune.subchannel + retune.move : retune.subchannel;
    if (back) begin
      note($sformatf("return at frame %0d: lane %0d subchannel %0d back to bin %0d, lane %0d subchannel %0d back to bin %0d",
                     target, retune.lane, retune.subchannel, retune.subchannel, partner, retune.subchannel + retune.move,
                     retune.subchannel + retune.move));
    end else begin
      note($sformatf("retune at frame %0d: lane %0d subchannel %0d from bin %0d to %0d of port %0d, lane %0d subchannel %0d the other way",
                     target, retune.lane, retune.subchannel, retune.subchannel, retune.subchannel + retune.move,
                     (retune.lane + route_rotation(retune.subchannel)) % 4, partner, retune.subchannel + retune.move));
    end
    fork
      begin
        wait_beat(target - 3, 12);
        set_probe(probed_lane, probed_subchannel);
      end
      begin
        wait_idle();
        write_map(map);
        commit_to(target);
      end
    join
    wait_output(target + 2);
    expect_phase_span(probed_lane, probed_subchannel, target - 2, target + 2, 1);
    expect_correction(probed_lane, probed_subchannel, target, (retune.move & target & 1) != 0);
    measure_retune(probed_lane, probed_subchannel, target);
  endtask

  // Carrier phase steps into and out of the retune frame, for the retune figure
  function automatic void measure_retune(int lane, int subchannel, int target);
    logic [23:0] values[3];
    bit found[3];
    int step;
    int largest;
    for (int offset = 0; offset < 3; offset++) begin
      found[offset] = 1'b0;
    end
    foreach (phase_frames[i]) begin
      if (phase_lanes[i] == lane && phase_subchannels[i] == subchannel && phase_epochs[i] == chan_epoch &&
          phase_frames[i] >= target - 1 && phase_frames[i] <= target + 1) begin
        values[phase_frames[i] - target + 1] = phase_values[i];
        found[phase_frames[i] - target + 1] = 1'b1;
      end
    end
    if (!found[0] || !found[1] || !found[2]) begin
      fail($sformatf("the carrier phase step across the retune of lane %0d subchannel %0d in frame %0d was not measured",
                     lane, subchannel, target));
      return;
    end
    largest = 0;
    for (int offset = 0; offset < 2; offset++) begin
      step = phase_step(target - 1 + offset, values[offset], target + offset, values[offset + 1], lane, subchannel,
                        chan_origin);
      step = step < 0 ? -step : step;
      if (step > largest) begin
        largest = step;
      end
    end
    retune_steps++;
    if (largest > retune_largest_step) begin
      retune_largest_step = largest;
    end
    note($sformatf("carrier phase steps of lane %0d subchannel %0d into and out of frame %0d: at most %0d LSB", lane,
                   subchannel, target, largest));
  endfunction

  // the phase step at the retune frame, less the old increment, is the half-cycle correction
  function automatic void expect_correction(int lane, int subchannel, int target, bit half);
    logic [23:0] earlier;
    logic [23:0] later;
    logic [23:0] correction;
    int found;
    found = 0;
    foreach (phase_frames[i]) begin
      if (phase_lanes[i] == lane && phase_subchannels[i] == subchannel && phase_epochs[i] == chan_epoch) begin
        if (phase_frames[i] == target - 1) begin
          earlier = phase_values[i];
          found++;
        end
        if (phase_frames[i] == target) begin
          later = phase_values[i];
          found++;
        end
      end
    end
    if (found != 2) begin
      fail($sformatf("probed phases of frames %0d and %0d are missing", target - 1, target));
      return;
    end
    correction = later - earlier - truth_at(frame_edge(target - 1, 0)).frequency[lane][subchannel][23:0];
    if (correction != (half ? 24'h80_0000 : 24'h0)) begin
      fail($sformatf("correction %06h at the retune in frame %0d, expected %06h", correction, target,
                     half ? 24'h80_0000 : 24'h0));
    end else begin
      note($sformatf("correction %06h at the retune in frame %0d", correction, target));
    end
  endfunction

  task automatic test_retune();
    cgt_map map;
    retune_case_t retune;
    int target;
    int capture;
    noise_state = seed ^ 32'h00C0_FFEE;
    map = route_map();
    // live increments on every retuned subchannel and its partner
    for (int index = 0; index < RETUNE_CASE_COUNT; index++) begin
      retune = retune_case(index);
      set_increment(map, retune.lane, retune.subchannel, noise() | 24'h1);
      set_increment(map, retune_partner(retune.lane, retune.subchannel, retune.move), retune.subchannel + retune.move,
                    noise() | 24'h1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      set_increment(map, lane, RETUNE_LOW_SUBCHANNEL, noise() | 24'h1);
    end
    start_up(20);
    wait_idle();
    write_map(map);
    commit_map(-1, target);
    set_probe(retune_case(0).lane, retune_case(0).subchannel);
    set_select(1, capture);
    // The copy after each commit ends ten frames after it, so a commit fits every thirteen frames.
    // The return lands on the other frame parity.
    for (int index = 0; index < RETUNE_CASE_COUNT; index++) begin
      for (int back = 0; back < 2; back++) begin
        target = target + 13;
        if ((target & 1) != (retune_case(index).frame_parity ^ back)) begin
          target++;
        end
        retune_commit(index, target, back[0]);
      end
    end
    // Probe selects at the very end of an odd and of an even frame, then a low subchannel of
    // every lane, whose next phase is computed before the probe word of a frame is launched
    probe_at_frame_end(retune_case(2).lane, retune_case(2).subchannel, 1, target);
    probe_at_frame_end(retune_case(1).lane, retune_case(1).subchannel, 0, target);
    for (int lane = 0; lane < 4; lane++) begin
      probe_at_frame_end(lane, RETUNE_LOW_SUBCHANNEL, lane % 2, target);
      wait_output(target + 2);
      expect_phase_span(lane, RETUNE_LOW_SUBCHANNEL, target + 1, target + 2, 1);
    end
    note($sformatf("%0d carrier phase steps checked, each at most one LSB", phase_checks));
  endtask

  task automatic test_config_errors();
    cgt_map map;
    logic [23:0] words[5];
    logic [23:0] status;
    int id;
    int capture;
    int arrival;
    int target;
    int rejected;
    int bad;
    int port;
    chan_holes = 1'b1;
    start_up(20);
    rejected = 0;
    bad = 0;

    // a table write and a commit during the reset fill: dropped and rejected
    wait_beat(2, 12);
    void'(send_urgent(0, config_beat(OPCODE_WRITE, 0, TABLE_SLOT, 9, slot_word(0, 2, 9))));
    void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, 32'd5)));
    flush_config();
    rejected++;
    wait_idle();

    // bad CRC on a write and on a status select, unknown opcodes: dropped and counted as bad beats
    wait_slot(12, 40);
    void'(send_urgent(0, config_beat(OPCODE_WRITE, 1, TABLE_SLOT, 5, slot_word(0, 3, 5)) ^ 96'h8000));
    void'(send_urgent(0, config_beat(OPCODE_STATUS, 0, 0, 4, 32'd0) ^ 96'h1));
    void'(send_urgent(0, config_beat(0, 0, 0, 0, 32'd0)));
    void'(send_urgent(0, config_beat(9, 2, 1, 7, 32'h1234_5678)));
    void'(send_urgent(0, config_beat(15, 3, 1, 255, 32'hFFFF_FFFF)));
    bad = 5;
    flush_config();

    // commits that the modular rule rejects
    for (int index = 0; index < REJECTED_OFFSET_COUNT; index++) begin
      wait_slot(12, 50);
      arrival = capture_frame(edge_count + 4);
      void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, (arrival + REJECTED_OFFSETS[index]) & 16'hFFFF)));
      flush_config();
      rejected++;
      note($sformatf("commit for frame %0d sent in frame %0d", (arrival + REJECTED_OFFSETS[index]) & 16'hFFFF, arrival));
    end

    // In a frame's last beat the next frame is still too close and the one after is accepted,
    // although the parser decodes the beat after the frame number has counted on
    wait_slot(12, 50);
    arrival = capture_frame(edge_count + 4);
    id = send_last(0, config_beat(OPCODE_COMMIT, 0, 0, 0, (arrival + 1) & 16'hFFFF));
    wait_sent(id, capture);
    if (capture != frame_edge(arrival, 63)) begin
      fail("test: the commit meant for a frame's last beat went in another beat");
    end
    rejected++;
    note($sformatf("commit for frame %0d sent in the last beat of frame %0d", arrival + 1, arrival));

    // a commit at the closest frame from a last beat, then a second one while it is pending and a
    // write while busy
    map = route_map();
    write_map(map);
    wait_slot(12, 50);
    target = capture_frame(edge_count + 4) + 2;
    send_commit(target, 1'b1);
    wait_slot(12, 50);
    arrival = capture_frame(edge_count + 4);
    void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, (arrival + 3) & 16'hFFFF)));
    void'(send_urgent(0, config_beat(OPCODE_WRITE, 2, TABLE_SLOT, 3, slot_word(0, 1, 3))));
    flush_config();
    rejected++;
    if (capture_frame(last_config_capture) >= target) begin
      fail("the second commit arrived after the first one flipped");
    end

    // configuration beats on ports 1 to 3 in beat 10, whose bins the map routes: dropped, counted, zero
    wait_beat(target + 1, 10);
    for (port = 1; port < 4; port++) begin
      void'(send_urgent(port, config_beat(OPCODE_WRITE, port, TABLE_SLOT, 6, slot_word(0, port, 6))));
    end
    flush_config();

    // a commit during the copy, which keeps the tables busy
    wait_beat(target + 4, 12);
    void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, (target + 7) & 16'hFFFF)));
    flush_config();
    rejected++;

    // after the copy: the farthest frame that the rule accepts, then a commit while it is pending
    wait_idle();
    wait_slot(12, 50);
    arrival = capture_frame(edge_count + 4);
    void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, (arrival + LAST_ACCEPTED_OFFSET) & 16'hFFFF)));
    flush_config();
    if (!model.pending) begin
      fail("the model did not accept the commit 32767 frames ahead");
    end
    wait_slot(12, 50);
    arrival = capture_frame(edge_count + 4);
    void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, (arrival + 2) & 16'hFFFF)));
    flush_config();
    rejected++;

    // the routed bins of the configuration beats' lanes were zero in that frame only
    for (port = 1; port < 4; port++) begin
      if (model.frame_by_number(target + 1) == null || model.frame_by_number(target + 1).input_sample[port][40] != 24'h0 ||
          !carries(target + 1, (port + route_rotation(40)) % 4, 40, port, 40) ||
          !carries(target + 2, (port + route_rotation(40)) % 4, 40, port, 40)) begin
        fail($sformatf("bins of the configuration beat on port %0d are not zero in its frame alone", port));
      end
    end
    read_status(6, status);
    read_counters(words);
    expect_counters(words, bad, 3, rejected, 2, 0, 0, 0, 0, 0, 0, 0);
    status = words[0];
    if (status[21] !== 1'b1 || status[22] !== 1'b1) begin
      fail($sformatf("status shows busy %0b pending %0b with a commit 32767 frames ahead", status[22], status[21]));
    end
  endtask

  task automatic test_versions();
    cgt_map map;
    logic [23:0] words[5];
    int first_target;
    int second_target;
    int third_target;
    int dropped;
    int capture;
    int port;
    start_up(20);
    map = route_map();
    for (int index = 0; index < 2; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        map.slot[lane][VERSION_FIRST_MUTED[index]][10] = 1'b1;
      end
    end
    for (int index = 0; index < VERSION_FIRST_INCREMENT_COUNT; index++) begin
      set_increment(map, version_first_increment(index).lane, version_first_increment(index).subchannel,
                    version_first_increment(index).increment);
    end
    wait_idle();
    write_map(map);
    commit_map(-1, first_target);
    set_probe(version_first_increment(2).lane, version_first_increment(2).subchannel);
    set_select(1, capture);

    // second update: one increment and one more route
    wait_idle();
    map = bench_spare.copy();
    set_increment(map, VERSION_SECOND_INCREMENT.lane, VERSION_SECOND_INCREMENT.subchannel, VERSION_SECOND_INCREMENT.increment);
    for (int lane = 0; lane < 4; lane++) begin
      map.slot[lane][VERSION_SECOND_UNMUTED][10] = 1'b0;
    end
    write_map(map);
    commit_map(-1, second_target);

    // writes while the commit is pending and while the copy runs: dropped and counted
    dropped = 0;
    wait_slot(12, 50);
    void'(send_urgent(0, config_beat(OPCODE_WRITE, VERSION_PENDING_INCREMENT.lane, TABLE_FREQUENCY,
                                     VERSION_PENDING_INCREMENT.subchannel,
                                     frequency_word(VERSION_PENDING_INCREMENT.subchannel, VERSION_PENDING_INCREMENT.increment))));
    void'(send_urgent(0, config_beat(OPCODE_WRITE, VERSION_PENDING_UNMUTED_LANE, TABLE_SLOT, VERSION_DROPPED_SLOT,
                                     slot_word(0, (VERSION_PENDING_UNMUTED_LANE + route_rotation(VERSION_DROPPED_SLOT)) % 4,
                                               VERSION_DROPPED_SLOT))));
    flush_config();
    dropped += 2;
    if (!model.pending) begin
      fail("the writes meant for a pending commit arrived after its flip");
    end
    wait_beat(second_target + 4, 12);
    void'(send_urgent(0, config_beat(OPCODE_WRITE, VERSION_COPY_INCREMENT.lane, TABLE_FREQUENCY,
                                     VERSION_COPY_INCREMENT.subchannel,
                                     frequency_word(VERSION_COPY_INCREMENT.subchannel, VERSION_COPY_INCREMENT.increment))));
    void'(send_urgent(0, config_beat(OPCODE_WRITE, VERSION_COPY_UNMUTED_LANE, TABLE_SLOT, VERSION_DROPPED_SLOT,
                                     slot_word(0, (VERSION_COPY_UNMUTED_LANE + route_rotation(VERSION_DROPPED_SLOT)) % 4,
                                               VERSION_DROPPED_SLOT))));
    flush_config();
    dropped += 2;
    set_probe(VERSION_SECOND_INCREMENT.lane, VERSION_SECOND_INCREMENT.subchannel);

    // third update: entries that the second left alone
    wait_idle();
    map = bench_spare.copy();
    set_increment(map, VERSION_THIRD_INCREMENT.lane, VERSION_THIRD_INCREMENT.subchannel, VERSION_THIRD_INCREMENT.increment);
    map.slot[VERSION_THIRD_MUTED_LANE][VERSION_THIRD_MUTED_SLOT][10] = 1'b1;
    write_map(map);
    commit_map(-1, third_target);
    set_probe(VERSION_COPY_INCREMENT.lane, VERSION_COPY_INCREMENT.subchannel);
    wait_output(third_target + 2);

    // what each version shows at the outputs
    for (int lane = 0; lane < 4; lane++) begin
      port = (lane + route_rotation(VERSION_SECOND_UNMUTED)) % 4;
      if (!carries(third_target + 1, port, VERSION_SECOND_UNMUTED, lane, VERSION_SECOND_UNMUTED)) begin
        fail($sformatf("the route that the second update unmuted is silent on port %0d after the third", port));
      end
      port = (lane + route_rotation(VERSION_DROPPED_SLOT)) % 4;
      if (!silent(third_target + 1, port, VERSION_DROPPED_SLOT)) begin
        fail($sformatf("a dropped write unmuted bin %0d of port %0d", VERSION_DROPPED_SLOT, port));
      end
    end
    port = (VERSION_THIRD_MUTED_LANE + route_rotation(VERSION_THIRD_MUTED_SLOT)) % 4;
    if (!silent(third_target + 1, port, VERSION_THIRD_MUTED_SLOT) ||
        !carries(third_target - 1, port, VERSION_THIRD_MUTED_SLOT, VERSION_THIRD_MUTED_LANE, VERSION_THIRD_MUTED_SLOT)) begin
      fail("the mute of the third update did not apply at its frame");
    end
    read_counters(words);
    expect_counters(words, 0, 0, 0, dropped, 0, 0, 0, 0, 0, 0, 0);
    if (phase_checks < 10) begin
      fail($sformatf("only %0d probed phase steps were checked across the versions", phase_checks));
    end
  endtask

  task automatic test_routes();
    cgt_map map;
    logic [23:0] words[5];
    int first_target;
    int second_target;
    int port;
    int partner;
    int collisions;
    int unwritten;
    int unmuted;
    int overwritten;
    int tag_before;
    int collisions_before;
    int capture;
    cgt_frame frame;
    chan_holes = 1'b1;
    start_up(20);

    // first map: the moving route on bin 40, the muted partner on bin 41
    map = route_map();
    port = (ROUTE_MOVE_LANE + route_rotation(ROUTE_MOVE_FROM)) % 4;
    partner = (port - route_rotation(ROUTE_MOVE_TO) + 4) % 4;
    map.slot[partner][ROUTE_MOVE_TO][10] = 1'b1;
    map_summary(map, collisions, unwritten, unmuted, overwritten);
    if (collisions != 0 || unwritten != 0) begin
      fail("the first routes map is not complete");
    end
    wait_idle();
    write_map(map);
    commit_map(-1, first_target);

    // second map: the move, a gap and three collisions
    map = bench_spare.copy();
    set_destination(map, ROUTE_MOVE_LANE, ROUTE_MOVE_FROM, ROUTE_MOVE_TO);
    set_destination(map, partner, ROUTE_MOVE_TO, ROUTE_MOVE_FROM);
    set_destination(map, ROUTE_GAP_LANE, ROUTE_GAP_SOURCE, ROUTE_GAP_BIN);
    map.slot[ROUTE_SHARED_LANE][ROUTE_SHARED_SLOT][7:0] = ROUTE_SHARED_SOURCE[7:0];
    for (int index = 0; index < COLLISION_CASE_COUNT; index++) begin
      map.slot[collision_case(index).lane][collision_case(index).slot] =
        slot_word(collision_case(index).mute,
                  (collision_case(index).other_lane + route_rotation(collision_case(index).slot)) % 4,
                  collision_case(index).source);
      map.slot[collision_case(index).other_lane][collision_case(index).slot][10] = collision_case(index).other_mute[0];
    end
    map_summary(map, collisions, unwritten, unmuted, overwritten);
    note($sformatf("second routes map: %0d collisions, %0d unwritten locations, %0d written twice", collisions,
                   unwritten, overwritten));
    if (collisions != COLLISION_CASE_COUNT || unwritten != ROUTE_UNWRITTEN) begin
      fail("the second routes map does not hold the planned collisions and gaps");
    end
    wait_idle();
    write_map(map);
    set_select(3, capture);
    commit_map(-1, second_target);
    wait_output(second_target + 3);

    // the move: old bin zero, new bin carries the route; the collision winners; the gap
    for (int number = second_target; number <= second_target + 2; number++) begin
      frame = model.frame_by_number(number);
      if (!silent(number, port, ROUTE_MOVE_FROM)) begin
        fail($sformatf("old bin %0d of port %0d is not zero in frame %0d after the move", ROUTE_MOVE_FROM, port, number));
      end
      if (!silent(number, ROUTE_GAP_LANE, ROUTE_GAP_SOURCE)) begin
        fail($sformatf("the unwritten bin %0d of port %0d is not zero", ROUTE_GAP_SOURCE, ROUTE_GAP_LANE));
      end
      if (frame == null) begin
        fail($sformatf("the model no longer holds frame %0d", number));
        continue;
      end
      if (!carries(number, port, ROUTE_MOVE_TO, ROUTE_MOVE_LANE, ROUTE_MOVE_FROM)) begin
        fail($sformatf("new bin %0d of port %0d does not carry the moved route in frame %0d", ROUTE_MOVE_TO, port, number));
      end
      if (!carries(number, (2 + route_rotation(160)) % 4, 160, 2, 160)) begin
        fail("slot 160: the unmuted lane 2 did not win over the muted lane 1");
      end
      if (!carries(number, (1 + route_rotation(200)) % 4, 200, 1, 200)) begin
        fail("slot 200: lane 1 did not win over lane 3");
      end
      if (!carries(number, ROUTE_GAP_LANE, ROUTE_GAP_BIN, ROUTE_GAP_LANE, ROUTE_GAP_SOURCE)) begin
        fail("bin 98 of port 2 does not hold the later slot's sample");
      end
      if (!carries(number, (ROUTE_SHARED_LANE + route_rotation(ROUTE_SHARED_SOURCE)) % 4, ROUTE_SHARED_SOURCE,
                   ROUTE_SHARED_LANE, ROUTE_SHARED_SOURCE) ||
          !carries(number, (ROUTE_SHARED_LANE + route_rotation(ROUTE_SHARED_SLOT)) % 4, ROUTE_SHARED_SOURCE,
                   ROUTE_SHARED_LANE, ROUTE_SHARED_SOURCE)) begin
        fail("a source read in two slots does not reach both outputs");
      end
      if (frame.tag_errors != ROUTE_UNWRITTEN) begin
        fail($sformatf("the model counts %0d tag errors in frame %0d, the test planned %0d", frame.tag_errors, number,
                       ROUTE_UNWRITTEN));
      end
    end
    if (!carries(second_target - 1, port, ROUTE_MOVE_FROM, ROUTE_MOVE_LANE, ROUTE_MOVE_FROM)) begin
      fail("the route was silent before the move");
    end
    tag_before = last_status_value[3][15:8];
    collisions_before = last_status_value[3][7:0];
    read_counters(words);
    if (words[3][15:8] <= tag_before || words[3][7:0] <= collisions_before || words[3][7:0] < 9) begin
      fail($sformatf("tag errors %0d to %0d and collisions %0d to %0d do not grow with the frames", tag_before,
                     words[3][15:8], collisions_before, words[3][7:0]));
    end
    expect_counters(words, 0, 0, 0, 0, -1, words[3][7:0], 0, 0, 0, 0, 0);
  endtask

  task automatic test_frames();
    cgt_map map;
    logic [23:0] words[5];
    int target;
    int capture;
    int sync_edge;
    int lane;
    int subchannel;
    int destination;
    int partner;
    noise_state = seed ^ 32'h0F0F_0F0F;
    start_up(20);
    // one live increment, on a bin that the cut frame of the move does not reach
    map = route_map();
    set_increment(map, FRAMES_PROBE_LANE, FRAMES_PROBE_SUBCHANNEL, FRAMES_PROBE_INCREMENT);
    wait_idle();
    write_map(map);
    commit_map(-1, target);

    // a corrupted port-0 sof, a port-1 sof mismatch, then a sof move repeated a frame later
    for (int index = 0; index < SOF_CASE_COUNT; index++) begin
      corruptions.push_back(sof_case(index));
    end
    wait_beat(MOVE_FRAME - 2, 12);
    set_probe(FRAMES_PROBE_LANE, FRAMES_PROBE_SUBCHANNEL);
    wait_beat(MOVE_FRAME, 4);
    chan_next_start = frame_edge(MOVE_FRAME, 0) + MOVE_CYCLES;
    wait_beat(MOVE_FRAME + 3, 0);
    // the bank count follows the channelizer's moved frames, which the timer numbers on
    chan_origin = frame_edge(MOVE_FRAME, 0) + MOVE_CYCLES - (MOVE_FRAME + 1) * FRAME_CYCLES;
    note($sformatf("sof moved by %0d cycles at frame %0d; frame %0d starts at edge %0d", MOVE_CYCLES, MOVE_FRAME,
                   MOVE_FRAME + 2, frame_edge(MOVE_FRAME + 2, 0)));
    // frame number of the first moved frame, then the probed phase of the frames after it
    wait_beat(MOVE_FRAME + 4, 12);
    set_select(1, capture);
    wait_output(MOVE_FRAME + 5);
    if (!status_numbers.exists(frame_edge(MOVE_FRAME + 2, 0)) ||
        status_numbers[frame_edge(MOVE_FRAME + 2, 0)] != MOVE_FRAME + 2) begin
      fail($sformatf("status does not show frame %0d at the repeated sof", MOVE_FRAME + 2));
    end
    expect_phase_span(FRAMES_PROBE_LANE, FRAMES_PROBE_SUBCHANNEL, MOVE_FRAME + 3, MOVE_FRAME + 5, 1);
    // Lanes 0 and 1 count their own sof corruption twice (beat 0 without sof, sof off beat 0).
    // The moved sof and its repeat are both compared with the old position on every lane, and
    // the old beat 0 between them comes without sof.
    read_counters(words);
    expect_counters(words, 0, 0, 0, 0, -1, 0, 1, 5, 5, 3, 3);

    // SYNC in traffic 40 cycles into a frame, moving the divider by two cycles and the frame
    wait_idle();
    wait_beat(capture_frame(edge_count + 4) + 1, 0);
    sync_edge = frame_edge(capture_frame(edge_count + 4), 0) + 40;
    while (((sync_edge - chan_phase) & 3) != SYNC_SHIFT_CYCLES) begin
      sync_edge++;
    end
    request_sync(sync_edge);
    note($sformatf("SYNC at edge %0d during traffic", sync_edge));

    // frame parity from SYNC: an odd move on an odd frame
    lane = retune_case(0).lane;
    subchannel = retune_case(0).subchannel;
    destination = subchannel + retune_case(0).move;
    partner = retune_partner(lane, subchannel, retune_case(0).move);
    wait_beat(2, 12);
    set_probe(lane, subchannel);
    wait_beat(3, 12);
    set_select(1, capture);
    map = bench_spare.copy();
    set_destination(map, lane, subchannel, destination);
    set_destination(map, partner, destination, subchannel);
    set_increment(map, lane, subchannel, 24'h12_3457);
    write_map(map);
    commit_map(1, target);
    wait_output(target + 2);
    expect_phase_span(lane, subchannel, target - 2, target + 2, 1);
    expect_correction(lane, subchannel, target, 1);
    if (!status_numbers.exists(chan_origin) || status_numbers[chan_origin] != 0 ||
        !status_numbers.exists(chan_origin + FRAME_CYCLES) || status_numbers[chan_origin + FRAME_CYCLES] != 1) begin
      fail("status does not show frames 0 and 1 from the first sof after SYNC");
    end
    // the first sof after the SYNC lies off the old position on every lane
    read_counters(words);
    expect_counters(words, 0, 0, 0, 0, -1, 0, 1, 6, 6, 4, 4);
  endtask

  // Every saturating counter is driven past its limit and must stop there
  task automatic test_saturation();
    cgt_map map;
    logic [23:0] words[5];
    sof_case_t corruption;
    int id;
    int capture;
    int target;
    int first;
    start_up(20);

    // table writes while the reset fill runs, and configuration beats on ports 1 to 3
    for (int index = 0; index < SATURATION_EVENTS; index++) begin
      id = send_bulk(0, config_beat(OPCODE_WRITE, index % 4, index % 2, index % 256, slot_word(0, 3, index)));
    end
    for (int index = 0; index < SATURATION_PORT_BEATS; index++) begin
      for (int port = 1; port < 4; port++) begin
        void'(send_bulk(port, config_beat(OPCODE_STATUS, 0, 0, 2, 32'd0)));
      end
    end
    wait_sent(id, capture);
    if (capture >= model.fill_end_min()) begin
      fail("test: the writes meant for the reset fill arrived after it");
    end
    flush_config();

    // lane 1 names port 0 in most slots: those collide, and their bins of port 1 are never written
    map = bench_spare.copy();
    for (int slot = 0; slot < SATURATION_COLLISION_SLOTS; slot++) begin
      map.slot[SATURATION_COLLISION_LANE][slot][9:8] = 2'd0;
    end
    wait_idle();
    write_map(map);
    commit_map(-1, target);

    // bad beats and commits far beyond the accepted range, while that commit is pending and copied
    for (int index = 0; index < SATURATION_EVENTS; index++) begin
      void'(send_bulk(0, config_beat(OPCODE_WRITE, 0, TABLE_SLOT, index % 256, 32'd0) ^ 96'h1));
      id = send_bulk(0, config_beat(OPCODE_COMMIT, 0, 0, 0,
                                    (capture_frame(edge_count + 4) + SATURATION_REJECTED_OFFSET) & 16'hFFFF));
    end
    wait_sent(id, capture);
    flush_config();

    // two sof mismatches a lane in each of eight frames; port 0's sof moves to another beat in
    // every frame, so no new position repeats and the timer stays where it is
    first = capture_frame(edge_count + 4) + 2;
    for (int index = 0; index < SATURATION_SOF_FRAMES; index++) begin
      for (int port = 0; port < 4; port++) begin
        corruption.port = port;
        corruption.frame = first + index;
        corruption.beat = 3 + 5 * index + port;
        corruptions.push_back(corruption);
      end
    end
    wait_output(first + SATURATION_SOF_FRAMES);
    read_counters(words);
    expect_counters(words, 255, 255, 255, 255, 255, 255, 0, 15, 15, 15, 15);
  endtask

  task automatic test_early_status();
    cgt_map map;
    int read_number;
    int read_start;
    int seen_count;
    int target;
    bit busy_seen;
    start_up(20);
    map = route_map();
    // the controller knows only what status shows: wait for a status word with the tables idle
    busy_seen = 0;
    read_number = -1;
    read_start = 0;
    seen_count = 0;
    while (read_number < 0) begin
      @(posedge clk_smp);
      if (status_count[0] != seen_count) begin
        seen_count = status_count[0];
        if (last_status_value[0][22]) begin
          busy_seen = 1;
        end else if (last_status_value[0][23]) begin
          read_number = int'(last_status_value[0][15:0]);
          read_start = last_status_start[0];
        end
      end
    end
    note($sformatf("status before any commit: frame %0d, locked, tables idle (busy seen before: %0b)", read_number,
                   busy_seen));
    if (model.accepted_commits != 0) begin
      fail("a commit was accepted before the status was read");
    end
    // the frame read is three frames old by now, so name the frame six after it
    write_map(map);
    target = read_number + 6;
    commit_to(target);
    wait_output(target + 1);
    if (!carries(target, (0 + ROUTE_ROTATIONS[1]) % 4, ROUTE_SLOTS[1], 0, ROUTE_SLOTS[1]) ||
        !silent(target - 1, (0 + ROUTE_ROTATIONS[1]) % 4, ROUTE_SLOTS[1])) begin
      fail("the map committed on the read frame number did not start at that frame");
    end
  endtask

  // one reset of minimum length in mid-traffic, starting PHASE cycles after a clk_d4 edge, or two
  // with GAP cycles between them, then SYNC and recovery with a map and the counters
  task automatic reset_and_recover(int phase, int gap);
    cgt_map map;
    logic [23:0] words[5];
    int fall;
    int target;
    int statuses;
    fall = edge_count + 20;
    while (((fall - chan_phase) & 3) != phase) begin
      fall++;
    end
    offer_junk_after_reset = 1'b1;
    request_reset(fall, 16);
    if (gap > 0) begin
      request_reset(fall + 16 + gap, 16);
      note($sformatf("resets at edges %0d and %0d, 16 cycles each, %0d cycles after a clk_d4 edge", fall,
                     fall + 16 + gap, phase));
      fall = fall + 16 + gap;
    end else begin
      note($sformatf("reset at edge %0d for 16 cycles, %0d cycles after a clk_d4 edge", fall, phase));
    end
    // the drive point of the release edge comes after the test wakes at that edge
    wait_edge(fall + 17);
    offer_junk_after_reset = 1'b0;
    if (!chan_junk) begin
      fail("no beats were offered after the reset");
    end
    // SYNC one clk_d4 period later for each phase, so the frames after each reset start an odd or
    // an even number of clk_d4 edges after it
    wait_edge(fall + 16 + SYNC_AFTER_RELEASE_CYCLES + 4 * phase - 14);
    statuses = status_count[0];
    request_sync(fall + 16 + SYNC_AFTER_RELEASE_CYCLES + 4 * phase);

    // the first valid frame is frame 8 and still shows select 0
    map = route_map();
    set_increment(map, 1, 41, 24'h02_0001);
    wait_idle();
    write_map(map);
    commit_map(-1, target);
    wait_output(8);
    if (status_count[0] <= statuses || !status_numbers.exists(frame_edge(8, 0)) ||
        status_numbers[frame_edge(8, 0)] != 8 || status_numbers.exists(frame_edge(7, 0))) begin
      fail("the first valid output frame after the reset is not frame 8 with status select 0");
    end
    read_counters(words);
    expect_counters(words, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    wait_output(target + 1);
    if (!carries(target, (1 + ROUTE_ROTATIONS[2]) % 4, ROUTE_SLOTS[2], 1, ROUTE_SLOTS[2])) begin
      fail("no data after the recovery");
    end
  endtask

  task automatic test_resets();
    int target;
    start_up(16);
    load_route_map(target);
    wait_output(target + 1);
    for (int phase = 0; phase < 4; phase++) begin
      reset_and_recover(phase, 0);
    end
  endtask

  task automatic test_reset_random();
    int target;
    start_up(16);
    load_route_map(target);
    wait_output(target + 1);
    reset_and_recover(1, 3);
    reset_and_recover(2, 1);
  endtask

  task automatic test_sync();
    logic [23:0] words[5];
    int cycle;
    int shifts[5];
    int lengths[5];
    // traffic, configuration and sof beats on a grid of its own, before any SYNC
    power_on(20);
    wait_edge(40);
    chan_phase = 1;
    chan_traffic = 1'b1;
    chan_next_start = 61;
    chan_origin = 61;
    for (int frame_index = 0; frame_index < 10; frame_index++) begin
      wait_beat(frame_index, 12);
      void'(send_urgent(0, config_beat(OPCODE_STATUS, 0, 0, 3, 32'd0)));
      void'(send_urgent(0, config_beat(OPCODE_WRITE, 0, TABLE_SLOT, 2, slot_word(0, 1, 2))));
      void'(send_urgent(0, config_beat(OPCODE_COMMIT, 0, 0, 0, frame_index + 3)));
      void'(send_urgent(1, config_beat(OPCODE_PROBE, 0, 0, 1, 32'd0)));
      void'(send_urgent(0, config_beat(OPCODE_WRITE, 0, TABLE_SLOT, 2, slot_word(0, 1, 2)) ^ 96'h4));
    end
    wait_beat(10, 40);
    note("ten frames of traffic and configuration before the first SYNC");
    // SYNC moving the divider by one, two and three cycles, one in its own phase, then one more;
    // two of them held high for several edges, where only the first edge counts
    shifts = '{1, 2, 3, 0, 2};
    lengths = '{1, 3, 1, 1, 6};
    for (int index = 0; index < 5; index++) begin
      cycle = edge_count + 40;
      while (((cycle - divided_rise_edge[0]) & 3) != shifts[index]) begin
        cycle++;
      end
      request_sync(cycle, lengths[index]);
      note($sformatf("SYNC at edge %0d for %0d edges, %0d cycles from the clk_d4 phase", cycle, lengths[index],
                     shifts[index]));
    end
    wait_output(3);
    if (!status_numbers.exists(frame_edge(1, 0)) || status_numbers[frame_edge(1, 0)] != 1) begin
      fail("frame 1 after SYNC does not show its number with the default select");
    end
    read_counters(words);
    expect_counters(words, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
    read_status(1, words[1]);
    if (words[1] != 24'h0) begin
      fail("the probe word is not zero before any probe select");
    end
    read_status(7, words[1]);
    if (clock_checks < 50) begin
      fail($sformatf("only %0d clk_d4 edges were checked against the SYNC rule", clock_checks));
    end
    check_test_clocks();
  endtask

  // In test mode every clock root takes scan_clk, and clk_d2_out and clk_d4_out follow it. The
  // functional outputs mean nothing from here on, so the run ends after this check.
  task automatic check_test_clocks();
    int followed;
    output_checks = 1'b0;
    clock_monitor = 1'b0;
    rule_sync = -1;
    followed = 0;
    test_mode = 1'b1;
    for (int index = 0; index < 16; index++) begin
      scan_clk = index[0] ? 1'b0 : 1'b1;
      #1.0;
      if (clk_d2_out !== scan_clk || clk_d4_out !== scan_clk) begin
        fail($sformatf("in test mode clk_d2_out %b and clk_d4_out %b do not follow scan_clk %b", clk_d2_out,
                       clk_d4_out, scan_clk));
      end else begin
        followed++;
      end
      #(SCAN_PERIOD_NS / 2.0 - 1.0);
    end
    test_mode = 1'b0;
    note($sformatf("clk_d2_out and clk_d4_out followed scan_clk in test mode at %0d of 16 phases", followed));
  endtask

  // ---------------------------------------------------------------------------------------------
  // counter clear

  // sub-cases of a whole run
  localparam int CLEAR_CASE_COUNT = 28;
  // lane 3 names port 2 in two slots, and its destination swaps leave two bins of port 3 unwritten
  localparam int CLEAR_COLLISION_SLOT = 2;
  localparam int CLEAR_GAP_BIN = 6;
  localparam int CLEAR_ROUTE_SLOT = 40;
  // beat of the clear in the cases that read the word two frames on
  localparam int CLEAR_BEAT = 5;
  // Output frame 8 is the first valid one, and the first with known tags in every output buffer
  // location comes some frames later, so a case that runs alone waits for this frame.
  localparam int CLEAR_FIRST_FRAME = 12;

  // +clear_case=NAME runs one case alone after the start-up; without it every case runs, in order
  string clear_case = "";
  string clear_cases[$] = {"first_accepted_beat", "every_counter", "bad_beat_after_clear",
                           "rejected_commit_after_clear", "dropped_write_after_clear", "port_beats_beside_clear",
                           "saturated_at_clear", "back_to_back_clears", "clk_smp_window"};
  int clear_case_runs[string];
  int clear_cases_ended[string];
  bit collision_map_in_use = 1'b0;

  function automatic bit clear_case_on(string name);
    return clear_case == "" || clear_case == name;
  endfunction

  function automatic void clear_case_done(string name);
    clear_case_runs[name] = 1;
    note($sformatf("clear case ran: %s", name));
  endfunction

  function automatic void clear_case_ended(string name);
    clear_cases_ended[name] = 1;
  endfunction

  // every failure of a case names it, so that a run of one case shows what it caught
  function automatic string case_label(string name, string text);
    return $sformatf("clear case %s: %s", name, text);
  endfunction

  function automatic logic [95:0] clear_beat();
    return config_beat(OPCODE_CLEAR, 0, 0, 0, 32'd0);
  endfunction

  function automatic logic [95:0] bad_beat();
    return config_beat(OPCODE_WRITE, 0, TABLE_SLOT, 1, 32'd0) ^ 96'h1;
  endfunction

  // a status select on ports 1 to 3, which is dropped and counted
  function automatic logic [95:0] foreign_beat();
    return config_beat(OPCODE_STATUS, 0, 0, 2, 32'd0);
  endfunction

  // a table write that leaves the default entry as it is
  function automatic logic [95:0] idle_write();
    return config_beat(OPCODE_WRITE, 1, TABLE_SLOT, 100, slot_word(1, 1, 100));
  endfunction

  function automatic logic [95:0] commit_beat(int target);
    return config_beat(OPCODE_COMMIT, 0, 0, 0, target & 16'hFFFF);
  endfunction

  // a beat captured at beat BEAT of frame FRAME on PORT
  function automatic void send_at(int port, int frame_index, int beat_index, logic [95:0] data);
    timed_item_t item;
    item.port = port;
    item.capture = frame_edge(frame_index, beat_index);
    item.data = data;
    if (item.capture <= edge_count + 4) begin
      fail($sformatf("test: the beat for frame %0d beat %0d was planned too late", frame_index, beat_index));
    end
    timed_items.push_back(item);
  endfunction

  function automatic void sof_at(int port, int frame_index, int beat_index);
    extra_sof_ports.push_back(port);
    extra_sof_captures.push_back(frame_edge(frame_index, beat_index));
  endfunction

  // a status select in beat 12 shows from the output frame that carries input frame FRAME - 1
  function automatic void select_at(int frame_index, int value);
    send_at(0, frame_index, 12, config_beat(OPCODE_STATUS, 0, 0, value, 32'd0));
    select_edges.push_back(frame_edge(frame_index, 12));
    select_values.push_back(value);
  endfunction

  // The channelizer moves its frames so that the timer moves at beat BEAT of frame FRAME: the new
  // sof comes at that beat of the frame before and again a frame later, where frame FRAME + 1 begins
  task automatic move_timer(int frame_index, int beat_index);
    int moved_start;
    if (edge_count + 4 >= frame_edge(frame_index - 1, 1)) begin
      fail($sformatf("test: the move in frame %0d was planned too late", frame_index));
    end
    wait_beat(frame_index - 1, 1);
    moved_start = frame_edge(frame_index, beat_index);
    chan_next_start = frame_edge(frame_index - 1, beat_index);
    wait_edge(moved_start + 1);
    chan_origin = moved_start - (frame_index + 1) * FRAME_CYCLES;
    note($sformatf("timer moved at beat %0d of frame %0d; frame %0d starts at edge %0d", beat_index, frame_index,
                   frame_index + 1, moved_start));
  endtask

  // the status word of the output frame that carries input frame NUMBER
  function automatic bit word_of(int number, int select, output logic [23:0] value);
    value = '0;
    if (!status_by_number.exists(number)) begin
      fail($sformatf("the status word of output frame %0d was not checked", number));
      return 0;
    end
    if (select_by_number[number] != select) begin
      fail($sformatf("output frame %0d shows status select %0d, the test set %0d", number,
                     select_by_number[number], select));
      return 0;
    end
    value = status_by_number[number];
    return 1;
  endfunction

  // WANTED is a count, -1 for any count above zero, or -2 where the test does not look
  function automatic void expect_count(string label, int seen, int wanted);
    if (wanted == -2) begin
      return;
    end
    if ((wanted == -1 && seen == 0) || (wanted >= 0 && seen != wanted)) begin
      fail($sformatf("%s reads %0d, the test expects %s", label, seen,
                     wanted == -1 ? "a count above zero" : $sformatf("%0d", wanted)));
    end else begin
      note($sformatf("%s reads %0d as expected", label, seen));
    end
  endfunction

  // the three byte counters of status select 2 or 3
  function automatic void expect_bytes(string label, int number, int select, int high, int middle, int low);
    logic [23:0] value;
    string names[3];
    if (!word_of(number, select, value)) begin
      fail($sformatf("%s: no word of select %0d for frame %0d", label, select, number));
      return;
    end
    if (select == 2) begin
      names = '{"bad beats", "beats dropped on ports 1 to 3", "commits rejected"};
    end else begin
      names = '{"table writes dropped", "tag errors", "collisions"};
    end
    expect_count($sformatf("%s: frame %0d %s", label, number, names[0]), int'(value[23:16]), high);
    expect_count($sformatf("%s: frame %0d %s", label, number, names[1]), int'(value[15:8]), middle);
    expect_count($sformatf("%s: frame %0d %s", label, number, names[2]), int'(value[7:0]), low);
  endfunction

  // timer moves and the sof mismatches of every lane, status select 4
  function automatic void expect_timer_counts(string label, int number, int moves, int lanes);
    logic [23:0] value;
    if (!word_of(number, 4, value)) begin
      fail($sformatf("%s: no word of select 4 for frame %0d", label, number));
      return;
    end
    expect_count($sformatf("%s: frame %0d timer moves", label, number), int'(value[23:16]), moves);
    for (int lane = 0; lane < 4; lane++) begin
      expect_count($sformatf("%s: frame %0d sof mismatches lane %0d", label, number, lane),
                   int'(value[4 * lane +: 4]), lanes);
    end
  endfunction

  // events that a counter took since its last clear, up to and including edge CYCLE
  function automatic int taken_since_clear(cgt_counter counter, int cycle);
    return counter.taken(counter.count_start(cycle - 1), cycle);
  endfunction

  // The stimulus must leave every counter above zero, and one saturated, when the clear comes;
  // read from the model just before the clear edge, while its events are all known
  function automatic void expect_all_counting(int clear_edge);
    cgt_counter counters[$];
    int saturated;
    counters.push_back(model.bad_beats);
    counters.push_back(model.dropped_ports);
    counters.push_back(model.rejected_commits);
    counters.push_back(model.dropped_writes);
    counters.push_back(model.tag_errors);
    counters.push_back(model.collisions);
    counters.push_back(model.moves);
    for (int lane = 0; lane < 4; lane++) begin
      counters.push_back(model.mismatches[lane]);
    end
    saturated = 0;
    foreach (counters[i]) begin
      if (taken_since_clear(counters[i], clear_edge) == 0) begin
        fail($sformatf("test: %s took no event before the clear at edge %0d", counters[i].name, clear_edge));
      end
      if (counters[i].value_at(clear_edge - 1) == counters[i].limit) begin
        saturated++;
      end
    end
    if (saturated == 0) begin
      fail($sformatf("test: no counter is saturated at the clear at edge %0d", clear_edge));
    end
    note($sformatf("every counter took events before the clear at edge %0d, %0d saturated", clear_edge, saturated));
  endfunction

  // A case's clear goes in beat 5 of the frame this returns, far enough ahead for a status select
  // three frames before it. Its clear edge 28 lies after the status load edge 16, so the word of
  // output frame FRAME - 3 shows the counts before the clear and that of FRAME - 2 the new ones.
  function automatic int next_clear_frame();
    int frame_index;
    frame_index = capture_frame(edge_count + 4) + 5;
    return frame_index < CLEAR_FIRST_FRAME + 3 ? CLEAR_FIRST_FRAME + 3 : frame_index;
  endfunction

  // map with two collisions and two unwritten locations a frame
  function automatic cgt_map collision_map();
    cgt_map map;
    int collisions;
    int unwritten;
    int unmuted;
    int overwritten;
    map = bench_spare.copy();
    for (int index = 0; index < 2; index++) begin
      map.slot[3][CLEAR_COLLISION_SLOT + index][9:8] = 2'd2;
      set_destination(map, 3, CLEAR_COLLISION_SLOT + index, CLEAR_GAP_BIN + index);
      set_destination(map, 3, CLEAR_GAP_BIN + index, CLEAR_COLLISION_SLOT + index);
    end
    map_summary(map, collisions, unwritten, unmuted, overwritten);
    if (collisions != 2 || unwritten != 2) begin
      fail("test: the clear map does not hold two collisions and two unwritten locations");
    end
    return map;
  endfunction

  // Frame 0. A clear in the first beat that the block accepts acts, and the rejected commit of the
  // next beat is in the new count. Clears before the lock do nothing. Output frame 8 is the first
  // valid one and shows select 2.
  task automatic clear_first_accepted_beat(output bit planned);
    planned = clear_case_on("first_accepted_beat");
    if (!planned) begin
      return;
    end
    send_at(0, -1, 61, clear_beat() ^ 96'h1);
    send_at(1, -1, 62, clear_beat());
    send_at(0, -1, 63, clear_beat());
    send_at(0, 0, 1, clear_beat());
    send_at(0, 0, 2, commit_beat(0));
    send_at(0, 0, 3, commit_beat(0));
    send_at(0, 1, 5, bad_beat());
    send_at(0, 1, 6, bad_beat());
    send_at(0, 2, 5, commit_beat(1));
    for (int port = 1; port < 4; port++) begin
      send_at(port, 2, 10, foreign_beat());
      send_at(port, 3, 10, foreign_beat());
    end
    select_at(5, 2);
  endtask

  task automatic check_first_accepted_beat();
    string name = "first_accepted_beat";
    wait_output(8);
    expect_bytes(case_label(name, "first valid word"), 8, 2, 2, 6, 3);
    clear_case_done("clear before the lock");
    clear_case_done("clear in the first accepted beat");
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // Clears around every counter. Edges below count in the frame that holds the clear, and a clear
  // in beat j restarts the counters at edge 4j + 8: the parser's four count the events of that
  // edge, and the clk_smp counters are zero after it.
  task automatic plan_every_counter();
    if (!clear_case_on("every_counter")) begin
      return;
    end
    for (int port = 1; port < 4; port++) begin
      sof_at(port, 3, 20 + port);
    end
    sof_at(0, 3, 20);
    select_at(10, 4);

    // a move that counts, made before the select 4 clear
    move_timer(12, 32);
  endtask

  task automatic clear_every_counter();
    string name = "every_counter";
    cgt_map map;
    int target;
    int id;
    int capture;
    int accepted;
    int full_frame;
    int pending_frame;
    int busy_frame;
    int pair_frame;
    int refused_frame;

    // Select 4, clear in beat 3 of frame 18. The mismatches of beat 4 (edge 19) are lost and those
    // of beat 5 (edge 23) count; the word loaded at edge 16 of frame 19 shows only those.
    for (int lane = 0; lane < 4; lane++) begin
      sof_at(lane, 18, 4);
      sof_at(lane, 18, 5);
    end
    send_at(0, 18, 3, clear_beat());
    wait_output(16);
    expect_timer_counts(case_label(name, "select 4 before the clear"), 15, 1, -1);
    expect_timer_counts(case_label(name, "select 4 after the clear"), 16, 0, 1);
    clear_case_done("select 4 all or none");
    clear_case_done("sof mismatches at the clear edge");

    // Clear in beat 10 of frame 23, clear edge 48. The move at edge 44 is taken at edge 46 and lost.
    send_at(0, 23, 10, clear_beat());
    move_timer(23, 11);
    wait_output(24);
    expect_timer_counts(case_label(name, "move taken before the clear edge"), 24, 0, -2);
    clear_case_done("move at the clear edge");

    // Clear in beat 10 of frame 29. The move at edge 48 is taken at edge 50 and counts.
    send_at(0, 29, 10, clear_beat());
    move_timer(29, 12);
    wait_output(30);
    expect_timer_counts(case_label(name, "move taken after the clear edge"), 30, 1, -2);
    clear_case_done("move after the clear edge");

    wait_idle();
    write_map(collision_map());
    commit_map(-1, target);
    collision_map_in_use = 1'b1;

    // while the commit is pending: dropped writes, a rejected commit, port beats, mismatches
    pending_frame = capture_frame(edge_count + 4) + 1;
    send_at(0, pending_frame, 20, idle_write());
    send_at(0, pending_frame, 21, idle_write());
    send_at(0, pending_frame, 22, commit_beat(target + 5));
    for (int port = 1; port < 4; port++) begin
      send_at(port, pending_frame, 30, foreign_beat());
    end
    for (int lane = 0; lane < 4; lane++) begin
      sof_at(lane, pending_frame + 1, 30 + lane);
    end

    // bad beats past saturation
    for (int index = 0; index < SATURATION_EVENTS; index++) begin
      id = send_bulk(0, bad_beat());
    end
    wait_sent(id, capture);

    // Select 2, clear in beat 2 with every counter counting. The bad beat of beat 3 and the port 1
    // beat of beat 2 are taken at the clear edge 16 and are the new count; the bad beat of beat 4
    // and the port 2 beat of beat 3 are taken at edge 20. The word loaded at edge 16 of the same
    // frame shows the new count.
    full_frame = capture_frame(edge_count + 4) + 4;
    if (full_frame < target + 3) begin
      full_frame = target + 3;
    end
    select_at(full_frame - 3, 2);
    send_at(0, full_frame, 2, clear_beat());
    send_at(0, full_frame, 3, bad_beat());
    send_at(0, full_frame, 4, bad_beat());
    send_at(1, full_frame, 2, foreign_beat());
    send_at(2, full_frame, 3, foreign_beat());
    wait_edge(frame_edge(full_frame, 2) + CLEAR_EDGE - 1);
    expect_all_counting(frame_edge(full_frame, 2) + CLEAR_EDGE);
    clear_case_done("every counter counting, one saturated");
    wait_output(full_frame - 2);
    expect_bytes(case_label(name, "select 2 before the clear in beat 2"), full_frame - 4, 2, 255, -1, -1);
    expect_bytes(case_label(name, "select 2 after the clear in beat 2"), full_frame - 3, 2, 1, 1, 0);
    expect_bytes(case_label(name, "select 2 counting on"), full_frame - 2, 2, 2, 2, 0);
    clear_case_done("select 2 all or none, clear in beat 2");
    clear_case_done("bad beats and port beats at the clear edge");

    // a visible route for the commit that stays pending across the next clear
    wait_idle();
    map = bench_spare.copy();
    map.slot[0][CLEAR_ROUTE_SLOT][10] = 1'b0;
    write_map(map);

    // Select 3, clear in beat 3 while the commit for the frame after it is pending. Writes of
    // beats 1 and 2 are dropped before the clear, beat 4's is taken at the clear edge 20 and
    // beat 5's after it, and both are in the new count. Collision slot 2 of the frame before is
    // taken at edge 20 and lost, slot 3 at edge 21 counts; both tag errors of the frame two before
    // count at edges 28 and 29.
    pending_frame = capture_frame(edge_count + 4) + 5;
    select_at(pending_frame - 3, 3);
    accepted = model.accepted_commits;
    send_at(0, pending_frame - 1, 20, commit_beat(pending_frame + 1));
    send_at(0, pending_frame, 1, idle_write());
    send_at(0, pending_frame, 2, idle_write());
    send_at(0, pending_frame, 3, clear_beat());
    send_at(0, pending_frame, 4, idle_write());
    send_at(0, pending_frame, 5, idle_write());

    // Clear in beat 5 during the copy. The rejected commit of beat 6 is taken at the clear edge 28
    // and that of beat 7 at edge 32, and both count. Of the tag errors at edges 28 and 29 the first
    // is lost, and both collisions (edges 20 and 21) are lost. A write in beat 20 is still dropped.
    busy_frame = pending_frame + 4;
    send_at(0, busy_frame, 5, clear_beat());
    send_at(0, busy_frame, 6, commit_beat(busy_frame + 3));
    send_at(0, busy_frame, 7, commit_beat(busy_frame + 3));
    send_at(0, busy_frame, 20, idle_write());

    // one bad beat and one port beat before the next clear
    send_at(0, busy_frame + 1, 30, bad_beat());
    send_at(3, busy_frame + 1, 30, foreign_beat());

    wait_edge(frame_edge(pending_frame - 1, 21));
    if (model.accepted_commits != accepted + 1) begin
      fail("test: the model did not accept the commit before the pending clear");
    end
    wait_output(pending_frame + 1);
    expect_bytes(case_label(name, "select 3 before the clear in beat 3"), pending_frame - 3, 3, 2, -1, -1);
    expect_bytes(case_label(name, "select 3 after the clear in beat 3"), pending_frame - 2, 3, 2, 2, 1);
    clear_case_done("select 3 all or none, clear in beat 3");
    clear_case_done("dropped writes at the clear edge");
    if (!carries(pending_frame + 1, 0, CLEAR_ROUTE_SLOT, 0, CLEAR_ROUTE_SLOT) ||
        !silent(pending_frame, 0, CLEAR_ROUTE_SLOT)) begin
      fail(case_label(name, "the commit pending across the clear did not flip at its frame"));
    end
    clear_case_done("clear while a commit is pending");

    wait_output(busy_frame - 2);
    expect_bytes(case_label(name, "select 3 before the clear during the copy"), busy_frame - 3, 3, 2, -1, -1);
    expect_bytes(case_label(name, "select 3 after the clear during the copy"), busy_frame - 2, 3, 1, 1, 0);
    clear_case_done("collisions and tag errors at the clear edge");
    clear_case_done("clear while the tables are busy");
    clear_case_done("status select kept across clears");

    // Select 2, clears in beats 2 and 3 (clear edges 16 and 20). The bad beat of beat 4 and the
    // port 1 beat of beat 3 are taken at edge 20 and are the second clear's new count; beat 5 and
    // the port 2 beat of beat 4 count after it.
    pair_frame = busy_frame + 5;
    select_at(pair_frame - 3, 2);
    send_at(0, pair_frame, 2, clear_beat());
    send_at(0, pair_frame, 3, clear_beat());
    send_at(0, pair_frame, 4, bad_beat());
    send_at(0, pair_frame, 5, bad_beat());
    send_at(1, pair_frame, 3, foreign_beat());
    send_at(2, pair_frame, 4, foreign_beat());

    // Clear with a bad CRC and clears on ports 1 to 3 in beat 5: counted, nothing cleared
    send_at(0, pair_frame + 1, 30, commit_beat(pair_frame + 1));
    refused_frame = pair_frame + 4;
    send_at(0, refused_frame, 5, clear_beat() ^ 96'h100);
    for (int port = 1; port < 4; port++) begin
      send_at(port, refused_frame, 5, clear_beat());
    end

    // Clear in beat 3, decoded at edge 16 where the status word is loaded. A clear counted as a
    // bad beat would show in the word before it; the word after it is cleared.
    send_at(0, refused_frame + 1, 3, clear_beat());

    wait_output(pair_frame - 2);
    expect_bytes(case_label(name, "select 2 before the clears in beats 2 and 3"), pair_frame - 4, 2, 1, 1, 2);
    clear_case_done("rejected commits at the clear edge");
    expect_bytes(case_label(name, "select 2 after the clears in beats 2 and 3"), pair_frame - 3, 2, 0, 0, 0);
    expect_bytes(case_label(name, "select 2 counting after the second clear"), pair_frame - 2, 2, 2, 2, 0);
    clear_case_done("clears in two beats in a row");

    wait_output(refused_frame - 2);
    expect_bytes(case_label(name, "select 2 before the refused clears"), refused_frame - 3, 2, 2, 2, 1);
    expect_bytes(case_label(name, "select 2 after the refused clears"), refused_frame - 2, 2, 3, 5, 1);
    clear_case_done("clear with a bad CRC");
    clear_case_done("clear on ports 1 to 3");

    wait_output(refused_frame - 1);
    expect_bytes(case_label(name, "select 2 after the clear in beat 3"), refused_frame - 1, 2, 0, 0, 0);
    clear_case_done("select 2, clear in beat 3 not counted");
    clear_case_ended(name);
  endtask

  // How software tells the revisions apart: a bad beat in the beat right after a clear reads 1 on
  // A1, where A0 loses it. The bad beat of beat 2 makes the count before the clear above zero.
  task automatic clear_bad_beat_after_clear();
    string name = "bad_beat_after_clear";
    int frame_index;
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 2);
    send_at(0, frame_index, 2, bad_beat());
    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
    send_at(0, frame_index, CLEAR_BEAT + 1, bad_beat());
    wait_output(frame_index - 2);
    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 2, -1, -2, -2);
    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 2, 1, 0, 0);
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // A commit for a frame long past is rejected whatever the tables do
  task automatic clear_rejected_commit_after_clear();
    string name = "rejected_commit_after_clear";
    int frame_index;
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 2);
    send_at(0, frame_index, 2, commit_beat(frame_index - 100));
    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
    send_at(0, frame_index, CLEAR_BEAT + 1, commit_beat(frame_index - 100));
    wait_output(frame_index - 2);
    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 2, -2, -2, -1);
    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 2, 0, 0, 1);
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // A commit accepted in the frame before keeps the tables busy through the clear, so both writes
  // are dropped; the second is taken at the clear edge.
  task automatic clear_dropped_write_after_clear();
    string name = "dropped_write_after_clear";
    int frame_index;
    int accepted;
    wait_idle();
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 3);
    accepted = model.accepted_commits;
    send_at(0, frame_index - 1, 20, commit_beat(frame_index + 2));
    send_at(0, frame_index, 2, idle_write());
    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
    send_at(0, frame_index, CLEAR_BEAT + 1, idle_write());
    wait_output(frame_index - 2);
    if (model.accepted_commits != accepted + 1) begin
      fail(case_label(name, "test: the model did not accept the commit that keeps the tables busy"));
    end
    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 3, -1, -2, -2);
    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 3, 1, -2, -2);
    wait_idle();
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // Port beats in the slot of the clear, on one, two and three ports in three frames in a row.
  // Each clear's word is the one after the word of the clear before.
  task automatic clear_port_beats_beside_clear();
    string name = "port_beats_beside_clear";
    int frame_index;
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 2);
    send_at(3, frame_index, 2, foreign_beat());
    for (int count = 1; count <= 3; count++) begin
      send_at(0, frame_index + count - 1, CLEAR_BEAT, clear_beat());
      for (int port = 1; port < 4; port++) begin
        if (count == 3 || (count == 2 && port < 3) || (count == 1 && port == 3)) begin
          send_at(port, frame_index + count - 1, CLEAR_BEAT, foreign_beat());
        end
      end
    end
    wait_output(frame_index);
    expect_bytes(case_label(name, "before the clears"), frame_index - 3, 2, -2, -1, -2);
    for (int count = 1; count <= 3; count++) begin
      expect_bytes(case_label(name, $sformatf("after the clear with %0d port beats", count)),
                   frame_index + count - 3, 2, 0, count, 0);
    end
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // Bad beats and port beats past saturation, then a clear with one bad beat after it and port
  // beats on two ports beside it: 255 before the clear, 1 and 2 after it
  task automatic clear_saturated_at_clear();
    string name = "saturated_at_clear";
    int frame_index;
    int id;
    int capture;
    int port_ids[4];
    for (int index = 0; index < SATURATION_EVENTS; index++) begin
      id = send_bulk(0, bad_beat());
      for (int port = 1; port < 4; port++) begin
        if (3 * index < SATURATION_EVENTS) begin
          port_ids[port] = send_bulk(port, foreign_beat());
        end
      end
    end
    wait_sent(id, capture);
    for (int port = 1; port < 4; port++) begin
      wait_sent(port_ids[port], capture);
    end
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 2);
    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
    send_at(0, frame_index, CLEAR_BEAT + 1, bad_beat());
    send_at(1, frame_index, CLEAR_BEAT, foreign_beat());
    send_at(2, frame_index, CLEAR_BEAT, foreign_beat());
    wait_output(frame_index - 2);
    expect_bytes(case_label(name, "before the clear"), frame_index - 3, 2, 255, 255, -2);
    expect_bytes(case_label(name, "after the clear"), frame_index - 2, 2, 1, 2, 0);
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // Clears in beats 5 and 6, with clear edges 28 and 32. The port 1 beat of slot 5 is the first
  // clear's count and is lost at the second; the bad beat of beat 7 and the port 2 beat of slot 6
  // are the second clear's count.
  task automatic clear_back_to_back_clears();
    string name = "back_to_back_clears";
    int frame_index;
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 2);
    send_at(0, frame_index, 2, bad_beat());
    send_at(0, frame_index, CLEAR_BEAT, clear_beat());
    send_at(0, frame_index, CLEAR_BEAT + 1, clear_beat());
    send_at(0, frame_index, CLEAR_BEAT + 2, bad_beat());
    send_at(1, frame_index, CLEAR_BEAT, foreign_beat());
    send_at(2, frame_index, CLEAR_BEAT + 1, foreign_beat());
    wait_output(frame_index - 2);
    expect_bytes(case_label(name, "before the clears"), frame_index - 3, 2, -1, -2, -2);
    expect_bytes(case_label(name, "after the clears"), frame_index - 2, 2, 1, 1, 0);
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  // The clk_smp counters still lose the events of edges 4j + 5 to 4j + 8. With the collision map in
  // use, every frame has collisions at edges 20 and 21 and tag errors at edges 28 and 29.
  // A clear in beat 3 (clear edge 20) loses the collision at 20 and keeps the one at 21; a clear
  // in beat 5 (clear edge 28) loses the tag error at 28 and keeps the one at 29, and the sof
  // mismatches of beat 6 (edge 27) but not those of beat 7 (edge 31).
  task automatic clear_clk_smp_window();
    string name = "clk_smp_window";
    int frame_index;
    int target;
    if (!collision_map_in_use) begin
      if (capture_frame(edge_count + 4) < CLEAR_FIRST_FRAME) begin
        wait_beat(CLEAR_FIRST_FRAME, 1);
      end
      wait_idle();
      write_map(collision_map());
      commit_map(-1, target);
      collision_map_in_use = 1'b1;
      wait_idle();
    end
    frame_index = next_clear_frame();
    select_at(frame_index - 3, 3);
    send_at(0, frame_index, 3, clear_beat());
    send_at(0, frame_index + 1, CLEAR_BEAT, clear_beat());
    select_at(frame_index + 2, 4);
    for (int lane = 0; lane < 4; lane++) begin
      sof_at(lane, frame_index + 5, CLEAR_BEAT + 1);
      sof_at(lane, frame_index + 5, CLEAR_BEAT + 2);
    end
    send_at(0, frame_index + 5, CLEAR_BEAT, clear_beat());
    wait_output(frame_index + 3);
    expect_bytes(case_label(name, "collision at the clear edge"), frame_index - 2, 3, 0, 2, 1);
    expect_bytes(case_label(name, "tag error at the clear edge"), frame_index - 1, 3, 0, 1, 0);
    expect_timer_counts(case_label(name, "sof mismatches before the clear edge"), frame_index + 3, 0, 1);
    clear_case_done(name);
    clear_case_ended(name);
  endtask

  task automatic test_clear();
    bit first_planned;
    bit known;

    void'($value$plusargs("clear_case=%s", clear_case));
    known = clear_case == "";
    foreach (clear_cases[i]) begin
      known |= clear_case == clear_cases[i];
    end
    if (!known) begin
      fail($sformatf("unknown clear case %s", clear_case));
      return;
    end

    // clears offered from the first cycle after reset until SYNC, then before the first sof
    offer_junk_after_reset = 1'b1;
    junk_clears = 1'b1;
    power_on(20);
    wait_edge(edge_count + 2);
    offer_junk_after_reset = 1'b0;
    if (!chan_junk) begin
      fail("no beats were offered after the reset");
    end
    wait_edge(21 + SYNC_AFTER_RELEASE_CYCLES - 14);
    request_sync(21 + SYNC_AFTER_RELEASE_CYCLES);
    junk_clears = 1'b0;

    clear_first_accepted_beat(first_planned);
    plan_every_counter();
    if (first_planned) begin
      check_first_accepted_beat();
    end
    if (clear_case_on("every_counter")) begin
      clear_every_counter();
    end
    if (clear_case_on("bad_beat_after_clear")) begin
      clear_bad_beat_after_clear();
    end
    if (clear_case_on("rejected_commit_after_clear")) begin
      clear_rejected_commit_after_clear();
    end
    if (clear_case_on("dropped_write_after_clear")) begin
      clear_dropped_write_after_clear();
    end
    if (clear_case_on("port_beats_beside_clear")) begin
      clear_port_beats_beside_clear();
    end
    if (clear_case_on("saturated_at_clear")) begin
      clear_saturated_at_clear();
    end
    if (clear_case_on("back_to_back_clears")) begin
      clear_back_to_back_clears();
    end
    if (clear_case_on("clk_smp_window")) begin
      clear_clk_smp_window();
    end

    // a case alone may end before the run has checked three output frames
    while (checked_frames < 3 || checked_status < 3) begin
      @(posedge clk_smp);
    end
  endtask


  // ---------------------------------------------------------------------------------------------
  // run

  task automatic finish_run();
    int least_beats;
    int span;
    real least;
    real value;
    foreach (model.stimulus_errors[i]) begin
      fail($sformatf("stimulus: %s", model.stimulus_errors[i]));
    end
    if (checked_frames < 3) begin
      fail($sformatf("only %0d output frames were checked", checked_frames));
    end
    if (checked_status < 3) begin
      fail($sformatf("only %0d status words were checked", checked_status));
    end
    $display("SUMMARY test=%s seed=%0d: %0d output frames, %0d beats, %0d status words, %0d phase steps checked; %0d errors",
             test_name, seed, checked_frames, checked_beats, checked_status, phase_checks, error_count);
    if (latency_count > 0) begin
      $display("SUMMARY latency %0d cycles on %0d port frames", latency_value, latency_count);
    end
    if (phase_checks > 0) begin
      $display("SUMMARY largest carrier phase step %0d LSB over %0d checks", largest_step, phase_checks);
    end
    // the largest carrier phase step across the retunes, each probed subchannel into and out of its
    // retune frame
    if (test_name == "retune") begin
      if (retune_steps != 2 * RETUNE_CASE_COUNT || retune_largest_step < 0) begin
        fail($sformatf("the carrier phase step was measured across %0d of %0d retunes", retune_steps,
                       2 * RETUNE_CASE_COUNT));
      end else begin
        $display("FIGURE phase_step_lsb %0d", retune_largest_step);
      end
    end
    if (test_name == "workload") begin
      least = 1.0e9;
      for (int port = 0; port < 4; port++) begin
        span = last_sof_launch[port] - first_sof_launch[port];
        if (first_sof_launch[port] < 0 || span < 8 * FRAME_CYCLES) begin
          fail($sformatf("port %0d has fewer than eight whole frames for the throughput", port));
          least = 0.0;
        end else begin
          value = 2.0 * real'(valid_beats_at_last_sof[port] - valid_beats_at_first_sof[port]) / real'(span);
          if (value < least) begin
            least = value;
          end
        end
      end
      if (latency_count < 4 * 8) begin
        fail("the latency was measured on too few frames");
      end
      $display("FIGURE samples_per_cycle %0.4f", least);
      $display("FIGURE latency_cycles %0d", latency_value);
    end
    if (test_name == "clear") begin
      if (clear_case == "" && clear_case_runs.num() != CLEAR_CASE_COUNT) begin
        fail($sformatf("only %0d of the %0d counter clear cases ran", clear_case_runs.num(), CLEAR_CASE_COUNT));
      end
      if (clear_case != "" && !clear_cases_ended.exists(clear_case)) begin
        fail($sformatf("clear case %s did not run to its end", clear_case));
      end
      $display("SUMMARY %0d of %0d counter clear cases ran%s", clear_case_runs.num(), CLEAR_CASE_COUNT,
               clear_case == "" ? "" : $sformatf(", case %s alone", clear_case));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      in_data[port] = '0;
      in_sof[port] = 1'b0;
      in_valid[port] = 1'b0;
      in_type[port] = 1'b0;
      first_sof_launch[port] = -1;
      last_sof_launch[port] = -1;
      valid_beats[port] = 0;
      valid_beats_at_first_sof[port] = 0;
      valid_beats_at_last_sof[port] = 0;
    end
    for (int index = 0; index < 64; index++) begin
      observed_number[index] = -1;
      observed_start[index] = -1;
    end
    for (int index = 0; index < 8; index++) begin
      last_status_value[index] = '0;
      last_status_start[index] = -1;
      last_status_number[index] = -1;
      status_count[index] = 0;
    end
    for (int index = 0; index < 2; index++) begin
      divided_change[index] = 0.0;
      divided_rise_edge[index] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    // the retune run makes eight commits, thirteen frames or more apart, then probes for some forty
    // frames
    if (test_name == "retune") begin
      watchdog_frames = 200;
    end
    if (test_name == "clear") begin
      watchdog_frames = 240;
    end
    seed = BENCH_SEED;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 8000 || period_ps > 20000) begin
      $display("BENCH FAIL: period of %0d ps is outside what the channelizer timing allows", period_ps);
      $finish;
    end
    model = new(COEF_WIDTH);
    bench_reset(0);
    self_test();
    bench_reset(0);
    $display("altair_cgt_tb: test=%s seed=%0d period %0d ps", test_name, seed, period_ps);
    started = 1'b1;
    clock_monitor = 1'b1;
    fork
      clock_loop();
      watchdog();
    join_none
    // the power-on reset falls before the first clock edge, late enough to be an edge itself
    #1.0;
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    case (test_name)
      "workload": test_workload();
      "retune": test_retune();
      "config_errors": test_config_errors();
      "versions": test_versions();
      "routes": test_routes();
      "frames": test_frames();
      "early_status": test_early_status();
      "saturation": test_saturation();
      "resets": test_resets();
      "reset_random": test_reset_random();
      "sync": test_sync();
      "clear": test_clear();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic watchdog();
    #(real'(watchdog_frames * FRAME_CYCLES) * period_ns);
    $display("BENCH FAIL: watchdog after %0d frames in test %s", watchdog_frames, test_name);
    $finish;
  endtask

endmodule
