// Top's testbench with the clock pulses of every gated bank of the top counted beside it
module gate_pulse_tb;

  altair_cgt_tb bench ();

  // Port 0's sof starts every input frame, and the timer is locked to it
  logic frame_start;

  assign frame_start = bench.dut.in0_sof & bench.dut.in0_valid;

  gate_pulse_count #(.BANK("frame_number")) u_frame_number (
    .clk         (bench.dut.clk_smp_root),
    .clk_gated   (bench.dut.u_frame_timer.u_frame_number_gate.clk_gated),
    .clk_d4      (bench.dut.clk_d4),
    .frame_start (frame_start),
    .locked      (bench.dut.u_frame_timer.locked)
  );

  gate_pulse_count #(.BANK("probe_capture")) u_probe_capture (
    .clk         (bench.dut.clk_smp_root),
    .clk_gated   (bench.dut.u_status.u_probe_capture_gate.clk_gated),
    .clk_d4      (bench.dut.clk_d4),
    .frame_start (frame_start),
    .locked      (bench.dut.u_frame_timer.locked)
  );

  final begin
    bit frame_number_passed;
    bit probe_capture_passed;
    frame_number_passed = u_frame_number.passed();
    probe_capture_passed = u_probe_capture.passed();
    if (frame_number_passed & probe_capture_passed) begin
      $display("PASS gate_pulse_tb");
    end else begin
      $error("gated clock pulses off their schedule");
      $display("FAIL gate_pulse_tb");
    end
  end

endmodule
