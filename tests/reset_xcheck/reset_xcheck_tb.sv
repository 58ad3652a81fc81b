// Four-state reset check of altair_cgt: no control output unknown after reset
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 40;
  localparam real DRIVE_DELAY_NS = 3.0;
  localparam int FRAME_BEATS = 64;
  localparam int FRAME_CYCLES = 256;
  localparam int OUTPUT_BEATS = 128;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Slot that the table write unmutes, and how far ahead of the status frame the commit lands
  localparam int PROBE_SLOT = 5;
  localparam int COMMIT_AHEAD = 8;
  localparam int FRAMES_AFTER_COMMIT = 2;
  localparam int START_UP_FRAMES = 40;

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

  // results
  int error_count = 0;
  int checked_samples = 0;
  int checked_beats = 0;
  bit checking = 1'b0;
  bit in_reset = 1'b0;
  string phase_name = "start";

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $error("%s: %s", phase_name, text);
    end
  endfunction

  // clk_smp, at the period that +period_ns gives (the 115 MHz grade's without it), and the watchdog
  real period_ns = 8.695;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns < 8.0 || period_ns > 20.0) begin
      $display("RESET XCHECK FAIL: clk_smp period of %0.3f ns is outside 8 to 20 ns", period_ns);
      $fatal(1, "reset_xcheck period out of range");
    end
    $display("reset_xcheck: clk_smp period %0.3f ns", period_ns);
    fork
      forever begin
        #(period_ns / 2.0);
        clk_smp = ~clk_smp;
      end
      begin
        #(2 * START_UP_FRAMES * FRAME_CYCLES * period_ns);
        summary();
        $display("RESET XCHECK FAIL: watchdog after %0d frames in %s", 2 * START_UP_FRAMES, phase_name);
        $fatal(1, "reset_xcheck timed out");
      end
    join_none
  end

  // Unknown values, summed up per output
  localparam int WATCHED = 24;
  string watched_name[WATCHED];
  int unknown_count[WATCHED];
  realtime unknown_first[WATCHED];
  realtime unknown_last[WATCHED];
  string unknown_first_phase[WATCHED];
  string unknown_last_phase[WATCHED];

  initial begin
    for (int port = 0; port < 4; port++) begin
      watched_name[port] = $sformatf("out%0d_valid", port);
      watched_name[4 + port] = $sformatf("out%0d_sof", port);
      watched_name[20 + port] = $sformatf("out%0d_data", port);
    end
    watched_name[8] = "clk_d2_out";
    watched_name[9] = "clk_d4_out";
    for (int chain = 0; chain < 10; chain++) begin
      watched_name[10 + chain] = $sformatf("scan_out[%0d]", chain);
    end
  end

  function automatic void unknown_seen(int index, string text);
    string where;
    where = $sformatf("%s, %s", phase_name, in_reset ? "rst_n low" : "after release");
    if (unknown_count[index] == 0) begin
      unknown_first[index] = $realtime;
      unknown_first_phase[index] = where;
    end
    unknown_count[index]++;
    unknown_last[index] = $realtime;
    unknown_last_phase[index] = where;
    fail(text);
  endfunction

  // Control outputs
  // Checked once in each half of every clk_smp cycle, from the first assertion of rst_n on. Both points
  // lie well after an edge, where the RTL and the netlists have settled.
  function automatic void check_control(string point);
    logic [19:0] control;
    for (int port = 0; port < 4; port++) begin
      control[port] = out_valid[port];
      control[4 + port] = out_sof[port];
    end
    control[8] = clk_d2_out;
    control[9] = clk_d4_out;
    control[19:10] = scan_out;
    for (int index = 0; index < 20; index++) begin
      if ($isunknown(control[index])) begin
        unknown_seen(index, $sformatf("%s is %b at %s", watched_name[index], control[index], point));
      end
    end
    checked_samples++;
  endfunction

  always @(negedge clk_smp) begin
    if (checking) begin
      check_control("the falling clk_smp edge");
    end
  end

  always @(posedge clk_smp) begin
    #(period_ns / 4.0);
    if (checking) begin
      check_control("a quarter period after the rising clk_smp edge");
    end
  end

  function automatic void summary();
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_count[index] > 0) begin
        $display("UNKNOWN %-13s %6d samples, first at %0.3f us (%s), last at %0.3f us (%s)", watched_name[index],
                 unknown_count[index], unknown_first[index] / 1000.0, unknown_first_phase[index],
                 unknown_last[index] / 1000.0, unknown_last_phase[index]);
      end
    end
  endfunction

  // Beam inputs
  // Every beat is driven after a clk_d4_out edge, the channelizer's timing. Data beats carry a fixed
  // nonzero sample per bin, so a slot that a commit unmutes shows up at the output. Every input is
  // unknown until the first reset ends.
  bit traffic = 1'b0;
  int beat_index = 0;
  logic [95:0] config_queue[$];

  function automatic logic [23:0] input_sample(int port, int bin);
    logic [11:0] in_phase;
    logic [11:0] quadrature;
    in_phase = 12'(256 + 4 * bin);
    quadrature = 12'(64 + 16 * port);
    return {in_phase, quadrature};
  endfunction

  function automatic void drive_beats();
    int beat;
    beat = beat_index % FRAME_BEATS;
    for (int port = 0; port < 4; port++) begin
      if (!traffic) begin
        in_data[port] = 'x;
        in_sof[port] = 1'bx;
        in_valid[port] = 1'bx;
        in_type[port] = 1'bx;
      end else if (port == 0 && beat != 0 && config_queue.size() > 0) begin
        in_data[port] = config_queue.pop_front();
        in_sof[port] = 1'b0;
        in_valid[port] = 1'b1;
        in_type[port] = 1'b1;
      end else begin
        for (int part = 0; part < 4; part++) begin
          in_data[port][24 * part +: 24] = input_sample(port, 4 * beat + part);
        end
        in_sof[port] = beat == 0;
        in_valid[port] = 1'b1;
        in_type[port] = 1'b0;
      end
    end
    if (traffic) begin
      beat_index++;
    end
  endfunction

  initial begin
    drive_beats();
  end

  always @(posedge clk_d4_out) begin
    #(DRIVE_DELAY_NS);
    drive_beats();
  end

  // Configuration beats
  function automatic logic [15:0] crc16(logic [79:0] message);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = 79; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [95:0] config_beat(int opcode, int lane, int table_select, int address, logic [31:0] data);
    logic [95:0] beat;
    beat = '0;
    beat[95:92] = 4'(opcode);
    beat[91:90] = 2'(lane);
    beat[89] = 1'(table_select);
    beat[87:80] = 8'(address);
    beat[79:48] = data;
    beat[15:0] = crc16(beat[95:16]);
    return beat;
  endfunction

  // Output beats
  // Sampled at the falling clk_d2_out edge, half a beat after launch. Data must be known while valid
  // is high. Port 0 gives the status word in bin 255 and the unmuted slot's sample in bin PROBE_SLOT.
  int output_beat[4] = '{default: -1};
  int status_count = 0;
  int status_frame = -1;
  bit status_busy = 1'b1;
  bit status_pending = 1'b0;
  logic [23:0] slot_sample;
  int slot_frame = -1;
  logic [23:0] slot_sample_of_frame;

  always @(negedge clk_d2_out) begin
    if (checking) begin
      for (int port = 0; port < 4; port++) begin
        if (out_valid[port] === 1'b1) begin
          checked_beats++;
          if ($isunknown(out_data[port])) begin
            unknown_seen(20 + port, $sformatf("out%0d_data is %h with valid high", port, out_data[port]));
          end
          if (out_sof[port] === 1'b1) begin
            output_beat[port] = 0;
          end else if (output_beat[port] >= 0) begin
            output_beat[port]++;
          end
        end else begin
          output_beat[port] = -1;
        end
      end
      if (output_beat[0] == PROBE_SLOT / 2) begin
        slot_sample = out_data[0][24 * (PROBE_SLOT % 2) +: 24];
      end
      if (output_beat[0] == OUTPUT_BEATS - 1) begin
        status_count++;
        status_frame = int'(out_data[0][39:24]);
        status_busy = out_data[0][46];
        status_pending = out_data[0][45];
        slot_frame = status_frame;
        slot_sample_of_frame = slot_sample;
      end
    end
  end

  // Steps
  task automatic wait_status(int frames);
    int target;
    target = status_count + frames;
    wait (status_count >= target);
  endtask

  // rst_n low for exactly the minimum length, from a point inside a clk_smp cycle
  task automatic apply_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    #(0.1);
    checking = 1'b1;
    #(RESET_CYCLES * period_ns - 0.1);
    rst_n = 1'b1;
    in_reset = 1'b0;
    if (!traffic) begin
      traffic = 1'b1;
      drive_beats();
    end
    output_beat = '{default: -1};
    status_count = 0;
    status_frame = -1;
  endtask

  // SYNC, lock, first valid frames, then a table write and a commit that must take effect at its frame
  task automatic start_up();
    int commit_frame;
    int limit;
    repeat (RELEASE_CYCLES) @(posedge clk_smp);
    #(1.0);
    sync = 1'b1;
    @(posedge clk_smp);
    #(1.0);
    sync = 1'b0;

    // first valid frames on every port
    wait_status(2);
    for (int port = 0; port < 4; port++) begin
      if (out_valid[port] !== 1'b1) begin
        fail($sformatf("out%0d_valid is %b after the first valid frames of port 0", port, out_valid[port]));
      end
    end
    $display("%s: outputs valid, status frame %0d, busy %0d", phase_name, status_frame, status_busy);

    // tables ready
    while (status_busy) begin
      wait_status(1);
    end

    // Unmute PROBE_SLOT of lane 0 onto port 0, bin PROBE_SLOT, and commit it
    config_queue.push_back(config_beat(1, 0, 0, PROBE_SLOT, 32'(PROBE_SLOT)));
    wait_status(1);
    commit_frame = status_frame + COMMIT_AHEAD;
    config_queue.push_back(config_beat(2, 0, 0, 0, 32'(commit_frame)));
    $display("%s: table write and commit for frame %0d sent at status frame %0d", phase_name, commit_frame, status_frame);

    // The slot stays muted up to frame F-1 and carries its source from frame F on
    limit = status_count + 2 * COMMIT_AHEAD;
    while (slot_frame < commit_frame && status_count < limit) begin
      wait_status(1);
      if (slot_frame < commit_frame && slot_sample_of_frame !== 24'd0) begin
        fail($sformatf("bin %0d of frame %0d is %h before the commit for frame %0d", PROBE_SLOT, slot_frame, slot_sample_of_frame, commit_frame));
      end
    end
    if (slot_frame != commit_frame) begin
      fail($sformatf("output frame %0d never seen (last %0d)", commit_frame, slot_frame));
    end else if (slot_sample_of_frame === 24'd0 || $isunknown(slot_sample_of_frame)) begin
      fail($sformatf("bin %0d of frame %0d is %h: the commit took no effect", PROBE_SLOT, commit_frame, slot_sample_of_frame));
    end else begin
      $display("%s: commit took effect at frame %0d, bin %0d reads %h", phase_name, commit_frame, PROBE_SLOT, slot_sample_of_frame);
    end
    wait_status(FRAMES_AFTER_COMMIT);
  endtask

  // Sequence
  initial begin
    repeat (10) @(posedge clk_smp);
    #(2.3);
    phase_name = "first reset";
    apply_reset();
    start_up();

    // second reset inside a clk_d4 beat, with traffic running
    @(posedge clk_d4_out);
    repeat (2) @(posedge clk_smp);
    #(1.3);
    phase_name = "second reset";
    apply_reset();
    start_up();

    phase_name = "end";
    $display("reset_xcheck: %0d control samples and %0d valid output beats checked", checked_samples, checked_beats);
    summary();
    if (error_count > 0 || checked_samples == 0 || checked_beats == 0) begin
      $display("RESET XCHECK FAIL: %0d errors", error_count);
      $fatal(1, "reset_xcheck failed");
    end
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
