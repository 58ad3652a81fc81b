// Frame timer alone, run across the frame-number wrap twice
module frame_timer_wrap_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 8.695;
  localparam int FRAME_CYCLES = 256;
  localparam int WRAP = 65536;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Edges from the SYNC to the clk_d4 edge that captures the first sof beat
  localparam int SOF_AFTER_SYNC = 3 + 4 * 10;

  // Output buffer reads of frame f, bin k come at edge 512 + k + B of frame f, with the top's own
  // depth B at 19
  localparam int READ_DEPTH = 19;

  // Commits of the first wrap, as bench frame indices: flip frame and the frame that raises it
  localparam int COMMIT_COUNT = 3;
  localparam int COMMIT_FRAMES[COMMIT_COUNT] = '{WRAP - 1, WRAP, WRAP + 3};
  localparam int COMMIT_RAISED[COMMIT_COUNT] = '{WRAP - 3, WRAP - 1, WRAP};
  localparam int COMMIT_RAISE_EDGE = 100;

  // Second wrap: a lone sof off position, then a new position seen twice, the second time in
  // frame 65535, which ends there
  localparam int SECOND_WRAP = 2 * WRAP;
  localparam int LONE_SOF_FRAME = SECOND_WRAP - 4;
  localparam int LONE_SOF_OFFSET = 60;
  localparam int MOVE_FRAME = SECOND_WRAP - 1;
  localparam int MOVE_OFFSET = 128;
  localparam int LAST_FRAME = SECOND_WRAP + 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sync_start = 1'b0;
  logic        aligned = 1'b0;
  logic        beat_sof = 1'b0;
  logic        commit_pending = 1'b0;
  logic [15:0] commit_frame = 16'd0;
  logic [7:0]  frame_bin;
  logic [15:0] frame_number;
  logic        frame_run;
  logic        page_frequency;
  logic        page_slot;
  logic        locked;
  logic [15:0] arrival_frame;
  logic        beat_strobe;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [15:0] read_frame;
  logic [7:0]  check_tag;
  logic        check_valid;
  logic        pair_strobe;
  logic        sof_strobe;
  logic        last_strobe;
  logic        status_strobe;
  logic        select_strobe;
  logic        probe_strobe;
  logic [7:0]  moves;
  logic [15:0] mismatches;

  cgt_frame_timer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sync_start     (sync_start),
    .aligned        (aligned),
    .beat_sof       (beat_sof),
    .frame_mismatch (4'd0),
    .commit_pending (commit_pending),
    .commit_frame   (commit_frame),
    .stream_valid   (1'b1),
    .frame_bin      (frame_bin),
    .frame_number   (frame_number),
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
    .moves          (moves),
    .mismatches     (mismatches)
  );

  int edge_count = 0;
  int sync_edge = -1;
  int origin = -1;
  int moved_origin = -1;
  int error_count = 0;
  int checked_edges = 0;
  int checked_numbers[$];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk) begin
    edge_count++;
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at edge %0d: %s", edge_count, text);
    end
  endfunction

  // Bench frame index and position of edge n. Frames are 256 edges from the first sof, and from
  // the move on 256 edges from the moved sof. The timer shows a move two edges after its sof, as
  // it shows the lock, so the edges between still count on the old frames.
  function automatic void frame_of(int edge_number, output int index, output int position, input bit shown = 1'b0);
    if (moved_origin >= 0 && edge_number >= moved_origin + (shown ? 3 : 0)) begin
      index = SECOND_WRAP + (edge_number - moved_origin) / FRAME_CYCLES;
      position = (edge_number - moved_origin) % FRAME_CYCLES;
    end else begin
      index = (edge_number - origin) / FRAME_CYCLES;
      position = (edge_number - origin) % FRAME_CYCLES;
    end
  endfunction

  function automatic int frame_start(int index);
    if (index >= SECOND_WRAP && moved_origin >= 0) begin
      return moved_origin + (index - SECOND_WRAP) * FRAME_CYCLES;
    end
    return origin + index * FRAME_CYCLES;
  endfunction

  // Pages in use for frame index k: the frequency page flips at each commit's frame F, the slot
  // page one frame later, when frame F is read
  function automatic bit frequency_page(int index);
    bit page;
    page = 1'b0;
    for (int commit = 0; commit < COMMIT_COUNT; commit++) begin
      if (COMMIT_FRAMES[commit] <= index) begin
        page = ~page;
      end
    end
    return page;
  endfunction

  function automatic bit slot_page(int index);
    return frequency_page(index - 1);
  endfunction

  // Checks after edge n, made at the falling edge
  function automatic void check_edge(int edge_number);
    int index;
    int position;
    int decoded_index;
    int decoded_position;
    int read_index;
    int read_bin;
    logic [15:0] number;
    logic [15:0] read_number;
    // The timer shows bin and frame number one edge ahead of the edge they describe
    frame_of(edge_number + 1, index, position, 1'b1);
    number = index[15:0];
    checked_edges++;
    if (!locked) begin
      fail("timer not locked");
    end
    if (frame_bin !== position[7:0]) begin
      fail($sformatf("frame_bin %0d, expected %0d in frame index %0d", frame_bin, position, index));
    end
    if (frame_number !== number) begin
      fail($sformatf("frame number %0d, expected %0d (frame index %0d)", frame_number, number, index));
    end
    if (page_frequency !== frequency_page(index)) begin
      fail($sformatf("frequency page %b in frame %0d, expected %b", page_frequency, number, frequency_page(index)));
    end
    if (page_slot !== slot_page(index)) begin
      fail($sformatf("slot page %b in frame %0d, expected %b", page_slot, number, slot_page(index)));
    end
    if (index >= 1 && frame_run !== 1'b1) begin
      fail("frame_run low while locked");
    end

    // The parser decodes at each clk_d4 edge the beat captured four edges earlier, with N from
    // arrival_frame
    if (position % 4 == 0) begin
      frame_of(edge_number + 1 - 4, decoded_index, decoded_position);
      if (decoded_index >= 0 && arrival_frame !== decoded_index[15:0]) begin
        fail($sformatf("arrival frame %0d for a beat of frame %0d", arrival_frame, decoded_index[15:0]));
      end
    end

    // Output buffer reads of whole frames before the move: frame f, bin k at edge 512 + k + B
    if (moved_origin < 0 && edge_number + 1 - origin >= 2 * FRAME_CYCLES + READ_DEPTH) begin
      read_index = (edge_number + 1 - origin - 2 * FRAME_CYCLES - READ_DEPTH) / FRAME_CYCLES;
      read_bin = (edge_number + 1 - origin - 2 * FRAME_CYCLES - READ_DEPTH) % FRAME_CYCLES;
      read_number = read_index[15:0];
      if (read_address !== {read_number[0], read_bin[7:0]} || read_frame !== read_number) begin
        fail($sformatf("read of frame %0d at address %03h, expected frame %0d at %03h", read_frame, read_address,
                       read_number, {read_number[0], read_bin[7:0]}));
      end
      if (read_bin >= 8 && check_tag !== read_number[7:0]) begin
        fail($sformatf("tag check value %02h while frame %0d is read", check_tag, read_number));
      end
    end

    // Moves counted in status
    if (moves !== (moved_origin >= 0 && edge_number >= moved_origin + 2 ? 8'd1 : 8'd0)) begin
      fail($sformatf("move count %0d", moves));
    end
  endfunction

  // Port 0 sof beats: the lane's input register holds a beat from its clk_d4 edge to the next
  function automatic bit sof_beat(int edge_number);
    int index;
    int position;
    if (origin < 0 || edge_number < origin) begin
      return 1'b0;
    end
    if (edge_number >= frame_start(LONE_SOF_FRAME) + LONE_SOF_OFFSET &&
        edge_number < frame_start(LONE_SOF_FRAME) + LONE_SOF_OFFSET + 4) begin
      return 1'b1;
    end
    // The channelizer moves its frames in frame 65534; the old position sends no more sof
    if (edge_number >= frame_start(MOVE_FRAME - 1) + MOVE_OFFSET) begin
      return (edge_number - frame_start(MOVE_FRAME - 1) - MOVE_OFFSET) % FRAME_CYCLES < 4;
    end
    frame_of(edge_number, index, position);
    return position < 4;
  endfunction

  // Inputs for the next edge, set at the falling edge
  task automatic drive_inputs(int edge_number);
    int index;
    int position;
    beat_sof = sof_beat(edge_number);
    frame_of(edge_number, index, position);
    commit_pending = 1'b0;
    for (int commit = 0; commit < COMMIT_COUNT; commit++) begin
      if ((index > COMMIT_RAISED[commit] || (index == COMMIT_RAISED[commit] && position >= COMMIT_RAISE_EDGE)) &&
          index < COMMIT_FRAMES[commit]) begin
        commit_pending = 1'b1;
        commit_frame = COMMIT_FRAMES[commit][15:0];
      end
    end
  endtask

  task automatic run_frames();
    int index;
    int position;
    forever begin
      @(negedge clk);
      if (moved_origin < 0 && origin >= 0 && edge_count == frame_start(MOVE_FRAME) + MOVE_OFFSET) begin
        moved_origin = edge_count;
      end
      check_edge(edge_count);
      frame_of(edge_count + 1, index, position, 1'b1);
      if (position == FRAME_CYCLES / 2) begin
        checked_numbers.push_back(int'(frame_number));
      end
      if (index > LAST_FRAME) begin
        return;
      end
      drive_inputs(edge_count);
    end
  endtask

  task automatic watchdog();
    #(real'((LAST_FRAME + 20) * FRAME_CYCLES) * PERIOD_NS);
    $display("FAIL frame_timer_wrap_tb: watchdog after %0d frames", LAST_FRAME + 20);
    $fatal(1, "watchdog");
  endtask

  // frame 65535 followed by frame 0 in the numbers read mid-frame
  function automatic int wraps_seen();
    int count;
    count = 0;
    for (int index = 1; index < checked_numbers.size(); index++) begin
      if (checked_numbers[index - 1] == WRAP - 1 && checked_numbers[index] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    fork
      watchdog();
    join_none

    // Reset, then SYNC and the first sof
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    sync_start = 1'b1;
    @(negedge clk);
    sync_start = 1'b0;
    aligned = 1'b1;
    sync_edge = edge_count;
    origin = sync_edge + SOF_AFTER_SYNC;
    while (edge_count < origin + 2) begin
      drive_inputs(edge_count);
      @(negedge clk);
    end
    if (!locked || frame_number !== 16'd0 || frame_bin !== 8'd3) begin
      fail($sformatf("no lock at the first sof: locked %b, frame %0d, bin %0d", locked, frame_number, frame_bin));
    end
    drive_inputs(edge_count);
    run_frames();

    if (wraps_seen() != 2) begin
      fail($sformatf("%0d wraps from frame 65535 to frame 0 seen, expected 2", wraps_seen()));
    end
    $display("frame_timer_wrap_tb: %0d edges checked, %0d frames, %0d wraps", checked_edges, checked_numbers.size(),
             wraps_seen());
    if (error_count == 0) begin
      $display("PASS frame_timer_wrap_tb");
    end else begin
      $error("%0d errors", error_count);
      $display("FAIL frame_timer_wrap_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
