// Scan shift through both chains of the lane netlist
module scan_shift_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  wire scan_clk;
  wire [1:0] scan_in;
  wire [1:0] scan_out;

  // In shift the top's multiplexers put scan_clk on both clock ports, and the resets are high
  cgt_lane dut (
    .clk_smp          (scan_clk),
    .clk_d4           (scan_clk),
    .rst_smp_n        (1'b1),
    .rst_d4_n         (1'b1),
    .in_data          (96'd0),
    .in_sof           (1'b0),
    .in_valid         (1'b0),
    .in_type          (1'b0),
    .beat_data        (),
    .beat_sof         (),
    .beat_config      (),
    .beat_valid       (),
    .frame_bin        (8'd0),
    .frame_number     (16'd0),
    .frame_run        (1'b0),
    .page_frequency   (1'b0),
    .page_slot        (1'b0),
    .frame_mismatch   (),
    .slot_data        (),
    .slot_bin         (),
    .slot_port        (),
    .slot_mute        (),
    .slot_tag         (),
    .slot_valid       (),
    .table_write      (1'b0),
    .table_select     (1'b0),
    .table_page       (1'b0),
    .table_address    (8'd0),
    .table_data       (32'd0),
    .table_copy       (1'b0),
    .table_busy       (),
    .probe_subchannel (8'd0),
    .probe_phase      (),
    .lane_index       (2'd0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift_checker #(
    .CHAINS (2)
  ) u_checker (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
