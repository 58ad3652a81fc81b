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

  // Frame timer: the bin counts on every clk_smp edge and the frame number at each wrap
  always @(negedge clk_smp) begin
    frame_bin <= frame_bin + 8'd1;
    if (frame_bin == 8'd255) begin
      frame_number <= frame_number + 16'd1;
    end
  end

  // Runs n frames from the next bin 0, with frame_run and the slot page as given
  task automatic run_frames(int count, logic run, logic slot_page);
    while (frame_bin != 8'd255) begin
      @(negedge clk_smp);
    end
    frame_run = run;
    page_slot = slot_page;
    repeat (count * 256) @(negedge clk_smp);
  endtask

  // Slot outputs. A valid slot carries the expected mute and port, and a muted one a zero sample.
  // A slot of a frame that did not run is muted and cleared, whatever the slot control page holds.
  logic       slot_checking = 1'b0;
  logic       valid_mute;
  logic [1:0] valid_port;
  int         valid_slots = 0;
  int         idle_slots_after_valid = 0;

  always @(negedge clk_smp) begin
    if (slot_checking) begin
      checks++;
      if (slot_valid === 1'b1) begin
        valid_slots++;
        if (slot_mute !== valid_mute || slot_port !== valid_port) begin
          fail($sformatf("valid slot with mute %b, port %0d, expected mute %b, port %0d", slot_mute, slot_port,
                         valid_mute, valid_port));
        end
        if (slot_mute === 1'b1 && slot_data !== 24'd0) begin
          fail($sformatf("muted slot with data %06h", slot_data));
        end
      end else if (slot_valid === 1'b0) begin
        if (valid_slots > 0) begin
          idle_slots_after_valid++;
        end
        if (slot_mute !== 1'b1 || slot_port !== 2'd0 || slot_data !== 24'd0 || slot_bin !== 8'd0) begin
          fail($sformatf("slot of a frame that did not run: mute %b, port %0d, data %06h, bin %0d", slot_mute,
                         slot_port, slot_data, slot_bin));
        end
      end else begin
        fail($sformatf("slot_valid %b", slot_valid));
      end
    end
  end

  // Both resets released, slot checks on
  task automatic leave_reset();
    int release_edge;
    repeat (3) @(negedge clk_d4);
    rst_smp_n = 1'b1;
    release_d4_reset(release_edge);
    @(negedge clk_smp);
    slot_checking = 1'b1;
  endtask

  task automatic wait_idle();
    while (table_busy !== 1'b0) begin
      @(negedge clk_d4);
    end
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

  // Writes while the tables are busy are dropped: one held through the whole fill, then one held
  // through a copy into the spare page. Each names the control word of one slot, unmuted, and every
  // slot of both pages must keep the default map.
  localparam logic [7:0] BUSY_WRITE_SLOT = 8'd37;
  localparam logic [31:0] BUSY_WRITE_WORD = {21'd0, 1'b0, 2'd3, 8'd200};

  logic write_while_busy = 1'b0;
  int   busy_writes = 0;

  always @(negedge clk_d4) begin
    if (write_while_busy) begin
      table_write = (table_busy === 1'b1);
      if (table_write) begin
        busy_writes++;
      end
    end
  end

  task automatic busy_write_phase();
    int held;
    held = busy_writes;
    table_select = 1'b0;
    table_address = BUSY_WRITE_SLOT;
    table_data = BUSY_WRITE_WORD;
    write_while_busy = 1'b1;
    @(negedge clk_d4);
    wait_idle();
    @(negedge clk_d4);
    write_while_busy = 1'b0;
    table_write = 1'b0;
    if (busy_writes - held < FILL_CYCLES - 2) begin
      fail($sformatf("write held for %0d busy cycles only", busy_writes - held));
    end
  endtask

  task automatic test_busy_writes();
    valid_mute = 1'b1;
    valid_port = LANE_INDEX;
    table_page = 1'b0;
    fork
      leave_reset();
      busy_write_phase();
    join
    run_frames(3, 1'b1, 1'b0);

    // Copy of page 0 into page 1 while page 0 is read
    @(negedge clk_d4);
    table_copy = 1'b1;
    table_page = 1'b1;
    @(negedge clk_d4);
    table_copy = 1'b0;
    @(negedge clk_d4);
    if (table_busy !== 1'b1) begin
      fail("copy not started");
    end
    busy_write_phase();
    run_frames(3, 1'b1, 1'b1);
    if (valid_slots < 5 * 256) begin
      fail($sformatf("%0d valid slots seen", valid_slots));
    end
  endtask

  // Slots of frames that do not run are muted. Every slot of page 0 is written unmuted to port 3,
  // three frames run and four do not; the slot control word read last stays unmuted at the
  // memory's output meanwhile.
  task automatic test_idle_mute();
    valid_mute = 1'b0;
    valid_port = 2'd3;
    leave_reset();
    wait_idle();
    table_select = 1'b0;
    table_page = 1'b0;
    for (int slot = 0; slot < 256; slot++) begin
      table_write = 1'b1;
      table_address = slot[7:0];
      table_data = {21'd0, 1'b0, 2'd3, slot[7:0]};
      @(negedge clk_d4);
    end
    table_write = 1'b0;
    run_frames(1, 1'b0, 1'b0);
    run_frames(3, 1'b1, 1'b0);
    run_frames(4, 1'b0, 1'b0);
    if (valid_slots < 2 * 256 || idle_slots_after_valid < 2 * 256) begin
      fail($sformatf("%0d valid slots and %0d idle ones after them", valid_slots, idle_slots_after_valid));
    end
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
      "busy_writes": test_busy_writes();
      "idle_mute": test_idle_mute();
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
