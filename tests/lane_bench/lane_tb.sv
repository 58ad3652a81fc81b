// Lane alone, directed runs on its ports (+test=NAME)
module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_HALF_NS = 4.0;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam logic [1:0] LANE_INDEX = 2'd1;

  // The table port fills 512 clk_d4 cycles after its reset ends
  localparam int FILL_CYCLES = 512;

  // The lane's own reset register takes one clk_d4 edge after rst_d4_n rises, so the first edge
  // that clocks the d4 domain is the second after the release
  localparam int FIRST_D4_EDGE = 2;

  logic        clk_smp = 1'b0;
  logic        clk_d4 = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_d4_n = 1'b0;
  logic [95:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_type = 1'b0;
  logic [7:0]  frame_bin = 8'd0;
  logic [15:0] frame_number = 16'd0;
  logic        frame_run = 1'b0;
  logic        page_frequency = 1'b0;
  logic        page_slot = 1'b0;
  logic        table_write = 1'b0;
  logic        table_select = 1'b0;
  logic        table_page = 1'b0;
  logic [7:0]  table_address = 8'd0;
  logic [31:0] table_data = 32'd0;
  logic        table_copy = 1'b0;
  logic [95:0] beat_data;
  logic        beat_sof;
  logic        beat_config;
  logic        beat_valid;
  logic        frame_mismatch;
  logic [23:0] slot_data;
  logic [7:0]  slot_bin;
  logic [1:0]  slot_port;
  logic        slot_mute;
  logic [7:0]  slot_tag;
  logic        slot_valid;
  logic        table_busy;
  logic [23:0] probe_phase;
  logic [1:0]  scan_out;

  cgt_lane dut (
    .clk_smp          (clk_smp),
    .clk_d4           (clk_d4),
    .rst_smp_n        (rst_smp_n),
    .rst_d4_n         (rst_d4_n),
    .in_data          (in_data),
    .in_sof           (in_sof),
    .in_valid         (in_valid),
    .in_type          (in_type),
    .beat_data        (beat_data),
    .beat_sof         (beat_sof),
    .beat_config      (beat_config),
    .beat_valid       (beat_valid),
    .frame_bin        (frame_bin),
    .frame_number     (frame_number),
    .frame_run        (frame_run),
    .page_frequency   (page_frequency),
    .page_slot        (page_slot),
    .frame_mismatch   (frame_mismatch),
    .slot_data        (slot_data),
    .slot_bin         (slot_bin),
    .slot_port        (slot_port),
    .slot_mute        (slot_mute),
    .slot_tag         (slot_tag),
    .slot_valid       (slot_valid),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .table_busy       (table_busy),
    .probe_subchannel (8'd0),
    .probe_phase      (probe_phase),
    .lane_index       (LANE_INDEX),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .test_mode        (1'b0),
    .scan_out         (scan_out)
  );

  // Clocks, clk_d4 rising with every fourth clk_smp edge
  always #(SMP_HALF_NS) clk_smp = ~clk_smp;

  initial begin
    #(SMP_HALF_NS);
    forever begin
      clk_d4 = ~clk_d4;
      #(4.0 * SMP_HALF_NS);
    end
  end

  int d4_edges = 0;
  int error_count = 0;
  int checks = 0;

  always @(posedge clk_d4) begin
    d4_edges++;
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at clk_d4 edge %0d, %0t: %s", d4_edges, $realtime, text);
    end
  endfunction

  task automatic watchdog();
    #2ms;
    $error("watchdog: the run did not end");
    $display("FAIL lane_tb: watchdog");
    $finish;
  endtask

  // rst_d4_n rises just after a clk_d4 edge, as the top's synchronizer drives it. Returns at the
  // falling edge after, with the number of that edge.
  task automatic release_d4_reset(output int release_edge);
    @(posedge clk_d4);
    rst_d4_n <= 1'b1;
    @(negedge clk_d4);
    release_edge = d4_edges;
  endtask

  // Reset release: beat_valid follows in_valid from the second clk_d4 edge after rst_d4_n rises,
  // and table_busy falls at the end of a fill that starts there. Both a first reset and one that
  // lands in traffic, asserted between edges.
  task automatic check_d4_release(string name);
    int release_edge;
    int after;
    release_d4_reset(release_edge);
    while (d4_edges - release_edge <= FIRST_D4_EDGE + FILL_CYCLES + 4) begin
      after = d4_edges - release_edge;
      checks++;
      if (beat_valid !== (after >= FIRST_D4_EDGE)) begin
        fail($sformatf("%s: beat_valid %b %0d edges after rst_d4_n rose", name, beat_valid, after));
      end
      if (table_busy !== (after < FIRST_D4_EDGE + FILL_CYCLES - 1)) begin
        fail($sformatf("%s: table_busy %b %0d edges after rst_d4_n rose", name, table_busy, after));
      end
      @(negedge clk_d4);
    end
  endtask

  task automatic test_reset_release();
    in_valid = 1'b1;
    repeat (3) @(negedge clk_d4);
    rst_smp_n = 1'b1;
    if (beat_valid !== 1'b0 || table_busy !== 1'b1) begin
      fail($sformatf("in reset: beat_valid %b, table_busy %b", beat_valid, table_busy));
    end
    check_d4_release("first reset");

    // A second reset in traffic, asserted between edges
    #(3.0 * SMP_HALF_NS);
    rst_d4_n = 1'b0;
    #1;
    if (beat_valid !== 1'b0 || table_busy !== 1'b1) begin
      fail($sformatf("second reset: beat_valid %b, table_busy %b", beat_valid, table_busy));
    end
    repeat (2) @(negedge clk_d4);
    check_d4_release("second reset");
  endtask

  initial begin
    string test_name;
    fork
      watchdog();
    join_none

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset_release";
    end
    case (test_name)
      "reset_release": test_reset_release();
      default: fail($sformatf("no test %s", test_name));
    endcase

    $display("lane_tb +test=%s: %0d checks", test_name, checks);
    if (checks == 0) begin
      fail("nothing was checked");
    end
    if (error_count == 0) begin
      $display("PASS lane_tb");
    end else begin
      $error("%0d errors", error_count);
      $display("FAIL lane_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
