// Scan shift through all ten chains of the top netlist and its lanes
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  wire scan_clk;
  wire [9:0] scan_in;
  wire [9:0] scan_out;

  // Shift mode: clk_smp stopped, rst_n high
  altair_cgt dut (
    .in0_data   (96'd0),
    .in1_data   (96'd0),
    .in2_data   (96'd0),
    .in3_data   (96'd0),
    .in0_sof    (1'b0),
    .in1_sof    (1'b0),
    .in2_sof    (1'b0),
    .in3_sof    (1'b0),
    .in0_valid  (1'b0),
    .in1_valid  (1'b0),
    .in2_valid  (1'b0),
    .in3_valid  (1'b0),
    .in0_type   (1'b0),
    .in1_type   (1'b0),
    .in2_type   (1'b0),
    .in3_type   (1'b0),
    .out0_data  (),
    .out1_data  (),
    .out2_data  (),
    .out3_data  (),
    .out0_sof   (),
    .out1_sof   (),
    .out2_sof   (),
    .out3_sof   (),
    .out0_valid (),
    .out1_valid (),
    .out2_valid (),
    .out3_valid (),
    .clk_smp    (1'b0),
    .sync       (1'b0),
    .rst_n      (1'b1),
    .clk_d2_out (),
    .clk_d4_out (),
    .scan_clk   (scan_clk),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (10)
  ) u_checker (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
