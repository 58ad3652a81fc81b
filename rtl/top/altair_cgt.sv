// Altair-CGT top level: clocking, frame timer, configuration parser, space stage, four
// output time stages and four packers around the four lanes.
module altair_cgt (
  input  logic [95:0] in0_data,
  input  logic [95:0] in1_data,
  input  logic [95:0] in2_data,
  input  logic [95:0] in3_data,
  input  logic        in0_sof,
  input  logic        in1_sof,
  input  logic        in2_sof,
  input  logic        in3_sof,
  input  logic        in0_valid,
  input  logic        in1_valid,
  input  logic        in2_valid,
  input  logic        in3_valid,
  input  logic        in0_type,
  input  logic        in1_type,
  input  logic        in2_type,
  input  logic        in3_type,
  output logic [47:0] out0_data,
  output logic [47:0] out1_data,
  output logic [47:0] out2_data,
  output logic [47:0] out3_data,
  output logic        out0_sof,
  output logic        out1_sof,
  output logic        out2_sof,
  output logic        out3_sof,
  output logic        out0_valid,
  output logic        out1_valid,
  output logic        out2_valid,
  output logic        out3_valid,
  input  logic        clk_smp,
  input  logic        sync,
  input  logic        rst_n,
  output logic        clk_d2_out,
  output logic        clk_d4_out,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 8 and 9 are stitched by scan insertion, which uses their inputs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out
);

  logic             clk_smp_root;
  logic             clk_d2;
  logic             clk_d4;
  // The release of one domain's reset is the next synchronizer's data input
  /* verilator lint_off SYNCASYNCNET */
  logic             rst_smp_n;
  logic             rst_d2_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             rst_d4_n;
  logic             sync_start;
  logic             aligned;

  // Only lane 0's beat and sof feed the parser and timer, and the lanes' sof
  // compare covers beat_valid
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][95:0] beat_data;
  logic [3:0]       beat_sof;
  logic [3:0]       beat_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       beat_config;
  logic [3:0]       frame_mismatch;
  logic [3:0][23:0] slot_data;
  logic [3:0][7:0]  slot_bin;
  logic [3:0][1:0]  slot_port;
  logic [3:0]       slot_mute;
  logic [3:0][7:0]  slot_tag;
  logic [3:0]       slot_valid;
  logic [3:0]       table_busy;
  logic [3:0][23:0] probe_phase;

  logic [7:0]       frame_bin;
  logic [15:0]      frame_number;
  logic             frame_toggle;
  logic             frame_run;
  logic             page_frequency;
  logic             page_slot;
  logic             locked;
  logic [15:0]      arrival_frame;
  logic             beat_strobe;
  logic             read_enable;
  logic [8:0]       read_address;
  logic [15:0]      read_frame;
  logic [7:0]       check_tag;
  logic             check_valid;
  logic             pair_strobe;
  logic             sof_strobe;
  logic             last_strobe;
  logic             status_strobe;
  logic             select_strobe;
  logic             probe_strobe;
  logic             cut_active;
  logic [7:0]       cut_tag;
  logic [7:0]       moves;
  logic             clear_counters;
  logic [15:0]      mismatches;

  logic [3:0]       table_write;
  logic             table_select;
  logic             table_page;
  logic [7:0]       table_address;
  logic [31:0]      table_data;
  logic             table_copy;
  logic [7:0]       probe_subchannel;
  logic [1:0]       probe_lane;
  logic             probe_selected;
  logic [2:0]       status_select;
  logic             busy;
  logic             commit_pending;
  logic [15:0]      commit_frame;
  logic [7:0]       bad_beats;
  logic [7:0]       dropped_beats;
  logic [7:0]       rejected_commits;
  logic [7:0]       dropped_writes;

  logic [3:0]       write_enable;
  logic [3:0][8:0]  write_address;
  logic [3:0][31:0] write_data;
  logic [7:0]       collisions;
  logic             stream_valid;
  logic [3:0][23:0] checked;
  logic [3:0]       tag_error;
  logic [23:0]      status_word;

  // Clocks and resets
  cgt_clocking u_clocking (
    .clk_smp_pin (clk_smp),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rst_n       (rst_n),
    .sync        (sync),
    .clk_smp     (clk_smp_root),
    .clk_d2      (clk_d2),
    .clk_d4      (clk_d4),
    .clk_d2_out  (clk_d2_out),
    .clk_d4_out  (clk_d4_out),
    .rst_smp_n   (rst_smp_n),
    .rst_d2_n    (rst_d2_n),
    .rst_d4_n    (rst_d4_n),
    .sync_start  (sync_start),
    .aligned     (aligned)
  );

  // Lanes, with their scan chains on scan_in and scan_out 2l and 2l+1
  cgt_lane u_lane0 (
    .clk_smp          (clk_smp_root),
    .clk_d4           (clk_d4),
    .rst_smp_n        (rst_smp_n),
    .rst_d4_n         (rst_d4_n),
    .in_data          (in0_data),
    .in_sof           (in0_sof),
    .in_valid         (in0_valid),
    .in_type          (in0_type),
    .beat_data        (beat_data[0]),
    .beat_sof         (beat_sof[0]),
    .beat_config      (beat_config[0]),
    .beat_valid       (beat_valid[0]),
    .frame_bin        (frame_bin),
    .frame_number     (frame_number),
    .frame_run        (frame_run),
    .page_frequency   (page_frequency),
    .page_slot        (page_slot),
    .frame_mismatch   (frame_mismatch[0]),
    .slot_data        (slot_data[0]),
    .slot_bin         (slot_bin[0]),
    .slot_port        (slot_port[0]),
    .slot_mute        (slot_mute[0]),
    .slot_tag         (slot_tag[0]),
    .slot_valid       (slot_valid[0]),
    .table_write      (table_write[0]),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .table_busy       (table_busy[0]),
    .probe_subchannel (probe_subchannel),
    .probe_phase      (probe_phase[0]),
    .lane_index       (2'd0),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0])
  );

  cgt_lane u_lane1 (
    .clk_smp          (clk_smp_root),
    .clk_d4           (clk_d4),
    .rst_smp_n        (rst_smp_n),
    .rst_d4_n         (rst_d4_n),
    .in_data          (in1_data),
    .in_sof           (in1_sof),
    .in_valid         (in1_valid),
    .in_type          (in1_type),
    .beat_data        (beat_data[1]),
    .beat_sof         (beat_sof[1]),
    .beat_config      (beat_config[1]),
    .beat_valid       (beat_valid[1]),
    .frame_bin        (frame_bin),
    .frame_number     (frame_number),
    .frame_run        (frame_run),
    .page_frequency   (page_frequency),
    .page_slot        (page_slot),
    .frame_mismatch   (frame_mismatch[1]),
    .slot_data        (slot_data[1]),
    .slot_bin         (slot_bin[1]),
    .slot_port        (slot_port[1]),
    .slot_mute        (slot_mute[1]),
    .slot_tag         (slot_tag[1]),
    .slot_valid       (slot_valid[1]),
    .table_write      (table_write[1]),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .table_busy       (table_busy[1]),
    .probe_subchannel (probe_subchannel),
    .probe_phase      (probe_phase[1]),
    .lane_index       (2'd1),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2])
  );

  cgt_lane u_lane2 (
    .clk_smp          (clk_smp_root),
    .clk_d4           (clk_d4),
    .rst_smp_n        (rst_smp_n),
    .rst_d4_n         (rst_d4_n),
    .in_data          (in2_data),
    .in_sof           (in2_sof),
    .in_valid         (in2_valid),
    .in_type          (in2_type),
    .beat_data        (beat_data[2]),
    .beat_sof         (beat_sof[2]),
    .beat_config      (beat_config[2]),
    .beat_valid       (beat_valid[2]),
    .frame_bin        (frame_bin),
    .frame_number     (frame_number),
    .frame_run        (frame_run),
    .page_frequency   (page_frequency),
    .page_slot        (page_slot),
    .frame_mismatch   (frame_mismatch[2]),
    .slot_data        (slot_data[2]),
    .slot_bin         (slot_bin[2]),
    .slot_port        (slot_port[2]),
    .slot_mute        (slot_mute[2]),
    .slot_tag         (slot_tag[2]),
    .slot_valid       (slot_valid[2]),
    .table_write      (table_write[2]),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .table_busy       (table_busy[2]),
    .probe_subchannel (probe_subchannel),
    .probe_phase      (probe_phase[2]),
    .lane_index       (2'd2),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4])
  );

  cgt_lane u_lane3 (
    .clk_smp          (clk_smp_root),
    .clk_d4           (clk_d4),
    .rst_smp_n        (rst_smp_n),
    .rst_d4_n         (rst_d4_n),
    .in_data          (in3_data),
    .in_sof           (in3_sof),
    .in_valid         (in3_valid),
    .in_type          (in3_type),
    .beat_data        (beat_data[3]),
    .beat_sof         (beat_sof[3]),
    .beat_config      (beat_config[3]),
    .beat_valid       (beat_valid[3]),
    .frame_bin        (frame_bin),
    .frame_number     (frame_number),
    .frame_run        (frame_run),
    .page_frequency   (page_frequency),
    .page_slot        (page_slot),
    .frame_mismatch   (frame_mismatch[3]),
    .slot_data        (slot_data[3]),
    .slot_bin         (slot_bin[3]),
    .slot_port        (slot_port[3]),
    .slot_mute        (slot_mute[3]),
    .slot_tag         (slot_tag[3]),
    .slot_valid       (slot_valid[3]),
    .table_write      (table_write[3]),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .table_busy       (table_busy[3]),
    .probe_subchannel (probe_subchannel),
    .probe_phase      (probe_phase[3]),
    .lane_index       (2'd3),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6])
  );

  // The top's own chains 8 and 9 are stitched by the scan insertion step
  assign scan_out[9:8] = 2'b00;

  // Frame timer
  cgt_frame_timer u_frame_timer (
    .clk            (clk_smp_root),
    .rst_n          (rst_smp_n),
    .sync_start     (sync_start),
    .aligned        (aligned),
    .beat_sof       (beat_sof[0]),
    .frame_mismatch (frame_mismatch),
    .clear_counters (clear_counters),
    .commit_pending (commit_pending),
    .commit_frame   (commit_frame),
    .stream_valid   (stream_valid),
    .scan_en        (scan_en),
    .frame_bin      (frame_bin),
    .frame_number   (frame_number),
    .frame_toggle   (frame_toggle),
    .frame_run      (frame_run),
    .page_frequency (page_frequency),
    .page_slot      (page_slot),
    .locked         (locked),
    .arrival_frame  (arrival_frame),
    .beat_strobe    (beat_strobe),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_frame     (read_frame),
    .check_tag      (check_tag),
    .check_valid    (check_valid),
    .pair_strobe    (pair_strobe),
    .sof_strobe     (sof_strobe),
    .last_strobe    (last_strobe),
    .status_strobe  (status_strobe),
    .select_strobe  (select_strobe),
    .probe_strobe   (probe_strobe),
    .cut_active     (cut_active),
    .cut_tag        (cut_tag),
    .moves          (moves),
    .mismatches     (mismatches)
  );

  // Configuration parser
  cgt_config_parser u_config_parser (
    .clk              (clk_d4),
    .rst_n            (rst_d4_n),
    .clk_smp          (clk_smp_root),
    .beat_strobe      (beat_strobe),
    .beat_data        (beat_data[0]),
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
    .dropped_writes   (dropped_writes),
    .clear_counters   (clear_counters)
  );

  // Space stage
  cgt_space_stage u_space_stage (
    .clk           (clk_smp_root),
    .rst_n         (rst_smp_n),
    .slot_data     (slot_data),
    .slot_bin      (slot_bin),
    .slot_port     (slot_port),
    .slot_mute     (slot_mute),
    .slot_tag      (slot_tag),
    .slot_valid    (slot_valid),
    .cut_active    (cut_active),
    .cut_tag       (cut_tag),
    .clear_counters (clear_counters),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .collisions    (collisions),
    .stream_valid  (stream_valid)
  );

  // Output time stages
  cgt_output_stage u_output_stage0 (
    .clk           (clk_smp_root),
    .rst_n         (rst_smp_n),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .check_tag     (check_tag),
    .check_valid   (check_valid),
    .checked       (checked[0]),
    .tag_error     (tag_error[0])
  );

  cgt_output_stage u_output_stage1 (
    .clk           (clk_smp_root),
    .rst_n         (rst_smp_n),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .check_tag     (check_tag),
    .check_valid   (check_valid),
    .checked       (checked[1]),
    .tag_error     (tag_error[1])
  );

  cgt_output_stage u_output_stage2 (
    .clk           (clk_smp_root),
    .rst_n         (rst_smp_n),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_data    (write_data[2]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .check_tag     (check_tag),
    .check_valid   (check_valid),
    .checked       (checked[2]),
    .tag_error     (tag_error[2])
  );

  cgt_output_stage u_output_stage3 (
    .clk           (clk_smp_root),
    .rst_n         (rst_smp_n),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_data    (write_data[3]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .check_tag     (check_tag),
    .check_valid   (check_valid),
    .checked       (checked[3]),
    .tag_error     (tag_error[3])
  );

  // Packers, port 0 with the status word
  cgt_packer u_packer0 (
    .clk_smp       (clk_smp_root),
    .clk_d2        (clk_d2),
    .rst_smp_n     (rst_smp_n),
    .rst_d2_n      (rst_d2_n),
    .rst_n         (rst_n),
    .checked       (checked[0]),
    .pair_strobe   (pair_strobe),
    .sof_strobe    (sof_strobe),
    .last_strobe   (last_strobe),
    .check_valid   (check_valid),
    .status_insert (1'b1),
    .status_word   (status_word),
    .out_data      (out0_data),
    .out_sof       (out0_sof),
    .out_valid     (out0_valid)
  );

  cgt_packer u_packer1 (
    .clk_smp       (clk_smp_root),
    .clk_d2        (clk_d2),
    .rst_smp_n     (rst_smp_n),
    .rst_d2_n      (rst_d2_n),
    .rst_n         (rst_n),
    .checked       (checked[1]),
    .pair_strobe   (pair_strobe),
    .sof_strobe    (sof_strobe),
    .last_strobe   (last_strobe),
    .check_valid   (check_valid),
    .status_insert (1'b0),
    .status_word   (status_word),
    .out_data      (out1_data),
    .out_sof       (out1_sof),
    .out_valid     (out1_valid)
  );

  cgt_packer u_packer2 (
    .clk_smp       (clk_smp_root),
    .clk_d2        (clk_d2),
    .rst_smp_n     (rst_smp_n),
    .rst_d2_n      (rst_d2_n),
    .rst_n         (rst_n),
    .checked       (checked[2]),
    .pair_strobe   (pair_strobe),
    .sof_strobe    (sof_strobe),
    .last_strobe   (last_strobe),
    .check_valid   (check_valid),
    .status_insert (1'b0),
    .status_word   (status_word),
    .out_data      (out2_data),
    .out_sof       (out2_sof),
    .out_valid     (out2_valid)
  );

  cgt_packer u_packer3 (
    .clk_smp       (clk_smp_root),
    .clk_d2        (clk_d2),
    .rst_smp_n     (rst_smp_n),
    .rst_d2_n      (rst_d2_n),
    .rst_n         (rst_n),
    .checked       (checked[3]),
    .pair_strobe   (pair_strobe),
    .sof_strobe    (sof_strobe),
    .last_strobe   (last_strobe),
    .check_valid   (check_valid),
    .status_insert (1'b0),
    .status_word   (status_word),
    .out_data      (out3_data),
    .out_sof       (out3_sof),
    .out_valid     (out3_valid)
  );

  // Status
  cgt_status u_status (
    .clk              (clk_smp_root),
    .rst_n            (rst_smp_n),
    .status_strobe    (status_strobe),
    .select_strobe    (select_strobe),
    .probe_strobe     (probe_strobe),
    .locked           (locked),
    .busy             (busy),
    .commit_pending   (commit_pending),
    .read_frame       (read_frame),
    .probe_phase      (probe_phase),
    .probe_lane       (probe_lane),
    .probe_selected   (probe_selected),
    .status_select    (status_select),
    .bad_beats        (bad_beats),
    .dropped_beats    (dropped_beats),
    .rejected_commits (rejected_commits),
    .dropped_writes   (dropped_writes),
    .collisions       (collisions),
    .moves            (moves),
    .mismatches       (mismatches),
    .tag_error        (tag_error),
    .clear_counters   (clear_counters),
    .scan_en          (scan_en),
    .status_word      (status_word)
  );

  // The frame timer works the divider's stall out from its own beat phase. The two agree on every
  // edge once the first SYNC has aligned the beat phase with the divider.
  timer_stall_check : assert property (
    @(posedge clk_smp_root) disable iff (!rst_smp_n || $time == 0)
    $past(aligned, 4) |-> (u_frame_timer.clock_stall == u_clocking.divider_stall)
  ) else $error("the frame timer's stall differs from the divider's");

endmodule
