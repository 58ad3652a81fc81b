// Probe of one subchannel's rotator phase
module cgt_probe (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  probe_subchannel,
  input  logic [7:0]  bin,
  input  logic [23:0] phase,
  input  logic [7:0]  phase_subchannel,
  input  logic        phase_valid,
  input  logic        phase_frame_start,
  input  logic        scan_en,
  output logic [23:0] probe_phase
);

  // Phase of bin s is held after edge s+7; the frame's last is taken at edge 264
  // and launched at edge 288
  localparam logic [7:0] LAUNCH_LEAD = 8'd31;

  logic [7:0]  probe_select;
  logic [23:0] captured_phase;
  logic [23:0] held_phase;
  logic        capture_due;
  logic        capture_clk;
  logic        hold_due;
  logic        hold_clk;
  logic        launch_clk;

  // Select of the frame, captured from the parser's clk_d4 register on the free clock, since a
  // crossing capture takes no gate. It changes between the write-backs of subchannels 255 and 0,
  // which the NCO marks, because a held or restarted count no longer tells where they fall. The
  // parser changes probe_subchannel at the first clk_d4 edge of a frame, at least three edges
  // before this load, and holds it for the frame.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      probe_select <= 8'd0;
      hold_due <= 1'b0;
    end else begin
      if (phase_frame_start) begin
        probe_select <= probe_subchannel;
      end
      hold_due <= phase_frame_start;
    end
  end

  // Capture, hold for the frame, launch, each on a gated clock that pulses once a frame. The hold
  // stage is needed because the next frame's capture of a low subchannel comes before this
  // frame's launch.
  assign capture_due = phase_valid & (phase_subchannel == probe_select);

  cgt_clock_gate u_capture_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (capture_due),
    .test_enable (scan_en),
    .clk_gated   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge reset_n) begin
    if (!reset_n) begin
      captured_phase <= 24'd0;
    end else begin
      captured_phase <= phase;
    end
  end

  cgt_clock_gate u_hold_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (hold_due),
    .test_enable (scan_en),
    .clk_gated   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge reset_n) begin
    if (!reset_n) begin
      held_phase <= 24'd0;
    end else begin
      held_phase <= captured_phase;
    end
  end

  cgt_clock_gate u_launch_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (bin == LAUNCH_LEAD),
    .test_enable (scan_en),
    .clk_gated   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge reset_n) begin
    if (!reset_n) begin
      probe_phase <= 24'd0;
    end else begin
      probe_phase <= held_phase;
    end
  end

endmodule
