// Frame timer: one bin count and frame number for every stage of the block.
// The count register is the lanes' frame_bin, so it already holds n mod 256 one edge
// before edge n. Lane 0's sof is captured one clk_smp edge after its clk_d4 edge and
// acted on one edge later, so a lock loads the count with 3. Every other strobe below
// is a decode of the count at a fixed offset from the frame's edge 0.
module cgt_frame_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync_start,
  input  logic        aligned,
  input  logic        beat_sof,
  input  logic [3:0]  frame_mismatch,
  input  logic        clear_counters,
  input  logic        commit_pending,
  input  logic [15:0] commit_frame,
  input  logic        stream_valid,
  input  logic        scan_en,
  output logic [7:0]  frame_bin,
  output logic [15:0] frame_number,
  output logic        frame_run,
  output logic        page_frequency,
  output logic        page_slot,
  output logic        locked,
  output logic [15:0] arrival_frame,
  output logic        beat_strobe,
  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic [15:0] read_frame,
  output logic [7:0]  check_tag,
  output logic        check_valid,
  output logic        pair_strobe,
  output logic        sof_strobe,
  output logic        last_strobe,
  output logic        status_strobe,
  output logic        select_strobe,
  output logic        probe_strobe,
  output logic [7:0]  moves,
  output logic [15:0] mismatches
);

  logic [1:0]  beat_phase;
  logic        capture_enable;
  logic        beat_tick;
  logic        sof_captured;
  logic        armed;
  logic        at_position;
  logic        sof_unexpected;
  logic        lock_load;
  logic        move;
  logic        new_candidate;
  logic        candidate_valid;
  logic [5:0]  candidate_age;
  logic [15:0] next_frame_number;
  logic [15:0] move_frame_number;
  logic [7:0]  count_next;
  logic        frame_wrap;
  logic        frame_number_load;
  logic        frame_number_clock;
  logic        flip_armed;
  logic        slot_flip_armed;
  logic [7:0]  read_bin;
  logic        valid_pending;
  logic [3:0]  mismatch_captured;

  // Beat phase is 0 after each clk_d4 edge, so beats are captured one edge later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_phase <= 2'd0;
    end else if (sync_start) begin
      beat_phase <= 2'd1;
    end else begin
      beat_phase <= beat_phase + 2'd1;
    end
  end

  assign capture_enable = aligned & (beat_phase == 2'd0);
  assign beat_strobe = capture_enable;

  // Lane 0 sof capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_captured <= 1'b0;
      beat_tick <= 1'b0;
    end else begin
      sof_captured <= capture_enable & beat_sof;
      beat_tick <= capture_enable;
    end
  end

  // Lock and move decisions, two edges after the sof's clk_d4 edge
  assign at_position = frame_bin == 8'd2;
  assign lock_load = sof_captured & armed;
  assign sof_unexpected = sof_captured & ~armed & locked & ~at_position;
  assign move = sof_unexpected & candidate_valid & (candidate_age == 6'd63);
  assign new_candidate = sof_unexpected & ~move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      locked <= 1'b0;
    end else if (sync_start) begin
      armed <= 1'b1;
    end else if (lock_load) begin
      armed <= 1'b0;
      locked <= 1'b1;
    end
  end

  // A new position must repeat exactly 64 beats later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_age <= 6'd0;
    end else if (beat_tick) begin
      if (lock_load | move) begin
        candidate_valid <= 1'b0;
      end else if (new_candidate) begin
        candidate_valid <= 1'b1;
        candidate_age <= 6'd0;
      end else if (candidate_valid) begin
        candidate_age <= candidate_age + 6'd1;
        if (candidate_age == 6'd63) begin
          candidate_valid <= 1'b0;
        end
      end
    end
  end

  // Bin count and frame number
  assign next_frame_number = frame_number + 16'd1;
  assign frame_wrap = frame_bin == 8'd255;

  // A moved frame started at the sof's own edge, two edges back. If the old count
  // wrapped in between, frame_number has already counted on.
  assign move_frame_number = (frame_bin[7:1] == 7'd0) ? frame_number : next_frame_number;

  assign count_next = (lock_load | move) ? 8'd3 : frame_bin + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bin <= 8'd0;
      frame_run <= 1'b0;
    end else begin
      frame_bin <= count_next;
      if (frame_wrap & ~lock_load & ~move) begin
        frame_run <= locked;
      end
    end
  end

  // Frame number clock, once a frame. The load condition also stays in the register's own
  // logic, so the count does not depend on the gate.
  assign frame_number_load = lock_load | move | frame_wrap;

  cgt_clock_gate u_frame_number_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (frame_number_load),
    .test_enable (scan_en),
    .clk_gated   (frame_number_clock)
  );

  always_ff @(posedge frame_number_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= 16'd0;
    end else if (lock_load) begin
      frame_number <= 16'd0;
    end else if (move) begin
      frame_number <= move_frame_number;
    end else if (frame_wrap) begin
      frame_number <= next_frame_number;
    end
  end

  // Page flips. The commit is read at bin 253, one edge after a clk_d4 edge, and the
  // frequency page flips for the next frame, the slot page one frame later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_armed <= 1'b0;
      slot_flip_armed <= 1'b0;
      page_frequency <= 1'b0;
      page_slot <= 1'b0;
    end else if (frame_bin == 8'd253) begin
      flip_armed <= commit_pending & (commit_frame == next_frame_number);
    end else if (frame_wrap & ~lock_load & ~move) begin
      page_frequency <= page_frequency ^ flip_armed;
      page_slot <= page_slot ^ slot_flip_armed;
      slot_flip_armed <= flip_armed;
      flip_armed <= 1'b0;
    end
  end

  // Frame of the beat that the parser decodes one clk_d4 edge after its capture,
  // changed away from clk_d4 edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_frame <= 16'd0;
    end else if (frame_bin == 8'd3) begin
      arrival_frame <= frame_number;
    end
  end

  // Output buffer read side: bin k of frame f is read at edge 512 + k + 19
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 8'd0;
      read_frame <= 16'd0;
    end else begin
      read_bin <= frame_bin - 8'd18;
      if (frame_bin == 8'd18) begin
        read_frame <= frame_number - 16'd2;
      end
    end
  end

  assign read_address = {read_frame[0], read_bin};
  assign read_enable = locked;

  // Tag check values change with the first word of each read frame. Valid needs one
  // frame of delay, because the first valid slot is written two edges before the read
  // of the frame before it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_tag <= 8'd0;
      check_valid <= 1'b0;
      valid_pending <= 1'b0;
    end else if (frame_bin == 8'd20) begin
      check_tag <= read_frame[7:0];
      check_valid <= valid_pending;
      valid_pending <= stream_valid;
    end
  end

  // Packer and status strobes. A pair loads at the edge after the count turns odd,
  // one edge before a clk_d2 edge.
  assign pair_strobe = frame_bin[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_strobe <= 1'b0;
      last_strobe <= 1'b0;
      status_strobe <= 1'b0;
      select_strobe <= 1'b0;
      probe_strobe <= 1'b0;
    end else begin
      sof_strobe <= count_next == 8'd23;
      last_strobe <= count_next == 8'd21;
      status_strobe <= count_next == 8'd17;
      select_strobe <= count_next == 8'd25;
      probe_strobe <= count_next == 8'd5;
    end
  end

  // Move counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moves <= 8'd0;
    end else if (clear_counters) begin
      moves <= 8'd0;
    end else if (move & (moves != 8'hFF)) begin
      moves <= moves + 8'd1;
    end
  end

  // sof mismatch counters, four bits a lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_captured <= 4'd0;
    end else begin
      mismatch_captured <= frame_mismatch;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_mismatch
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mismatches[4*lane+3:4*lane] <= 4'd0;
      end else if (clear_counters) begin
        mismatches[4*lane+3:4*lane] <= 4'd0;
      end else if (mismatch_captured[lane] & (mismatches[4*lane+3:4*lane] != 4'hF)) begin
        mismatches[4*lane+3:4*lane] <= mismatches[4*lane+3:4*lane] + 4'd1;
      end
    end
  end

endmodule
