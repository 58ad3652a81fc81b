// Frame timer: one bin count and frame number for every stage of the block.
// The count register is the lanes' frame_bin, so it already holds n mod 256 one edge
// before edge n. Lane 0's sof is captured one clk_smp edge after its clk_d4 edge and
// acted on one edge later, so a lock or move loads the count with 3. The output buffers
// are read on a count of their own, which follows the frame count but lets the read of an
// output frame finish when a lock or move restarts the frame count. The bin count holds on the
// edges where a SYNC stalls the dividers, which the timer works out from its own beat phase, so
// it keeps the divided clocks' phase.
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
  output logic        frame_toggle,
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
  output logic        cut_active,
  output logic [7:0]  cut_tag,
  output logic [7:0]  moves,
  output logic [15:0] mismatches
);

  logic [1:0]  beat_phase;
  logic        clock_stall;
  logic [1:0]  stall_count;
  logic        capture_enable;
  logic        beat_tick;
  logic        sof_captured;
  logic        armed;
  logic        at_position;
  logic        sof_unexpected;
  logic        lock_load;
  logic        move;
  logic        new_candidate;
  logic        restart;
  logic        restart_early;
  logic        wrap_start;
  logic        frame_begins;
  logic [15:0] restart_frame_number;
  logic        commit_is_next;
  logic        commit_is_zero;
  logic        restart_flip;
  logic        wrap_flip;
  logic        flip;
  logic        flip_taken;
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
  logic        relock_recent;
  logic        relock_begun;
  logic [15:0] relock_base;
  logic [7:0]  read_bin;
  logic [7:0]  read_bin_next;
  logic        read_start;
  logic        read_aligned;
  logic        read_owed;
  logic        cut_age;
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

  // Divider stall. The beat phase counts as the divider's phase does, 0 in the cycle after a clk_d4
  // edge, so at a SYNC the divider holds for as many edges as the beat phase is away from 0, and the
  // count holds on the same edges. The timer works this out itself, because no logic may read the
  // divider registers, which are clocked at the root ahead of every leaf.
  assign clock_stall = sync_start ? (beat_phase != 2'd0) : (stall_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_count <= 2'd0;
    end else if (sync_start) begin
      stall_count <= (beat_phase == 2'd0) ? 2'd0 : beat_phase - 2'd1;
    end else if (stall_count != 2'd0) begin
      stall_count <= stall_count - 2'd1;
    end
  end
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
  assign frame_wrap = (frame_bin == 8'd255) & ~clock_stall;

  // A moved or relocked frame started at the sof's own edge, two edges back. Where the count
  // started a frame just before that edge, the lock or move restarts that frame instead of
  // beginning another: a move keeps its number, and a relock renames it 0. The six edges cover
  // a relock sof up to three edges either side of the old frame edge after a SYNC out of phase.
  // A move by whole beats always comes later in the frame.
  assign restart = lock_load | move;
  assign restart_early = frame_bin < 8'd6;
  assign move_frame_number = restart_early ? frame_number : next_frame_number;
  assign restart_frame_number = lock_load ? 16'd0 : move_frame_number;
  assign wrap_start = frame_wrap & ~restart;
  assign frame_begins = wrap_start | (restart & ~restart_early);

  assign count_next = restart ? 8'd3 : clock_stall ? frame_bin : frame_bin + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bin <= 8'd0;
      frame_run <= 1'b0;
    end else begin
      frame_bin <= count_next;
      if (wrap_start) begin
        frame_run <= locked;
      end
    end
  end

  // Frame number clock, once a frame. The load condition also stays in the register's own
  // logic, so the count does not depend on the gate.
  assign frame_number_load = restart | frame_wrap;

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
    end else if (restart) begin
      frame_number <= restart_frame_number;
    end else if (frame_wrap) begin
      frame_number <= next_frame_number;
    end
  end

  // Frame begins, as a toggle for the parser's clk_d4 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else if (frame_begins) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // Page flips. A commit flips the frequency page as the first frame numbered F starts,
  // whether the count, a move or a relock starts it, and the slot page as the next frame
  // begins. For the count the commit is compared at bin 253, one edge after a clk_d4 edge.
  // For a move or relock it is compared on every edge with the numbers that a restart can
  // give, so that the restart takes a registered result. A relock gives 0. A move gives the next
  // number: it is decided at bin 4p + 2 of the frame it cuts, never in the first six edges.
  // flip_taken keeps a restart of frame F from flipping again while the parser has not yet seen
  // the flip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_is_next <= 1'b0;
      commit_is_zero <= 1'b0;
    end else begin
      commit_is_next <= commit_pending & (commit_frame == next_frame_number);
      commit_is_zero <= commit_pending & (commit_frame == 16'd0);
    end
  end

  assign wrap_flip = wrap_start & flip_armed & ~flip_taken;
  assign restart_flip = restart & commit_pending & ~flip_taken & (lock_load ? commit_is_zero : commit_is_next);
  assign flip = wrap_flip | restart_flip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_armed <= 1'b0;
    end else if (frame_bin == 8'd253) begin
      flip_armed <= commit_is_next;
    end else if (frame_wrap | restart) begin
      flip_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flip_taken <= 1'b0;
      slot_flip_armed <= 1'b0;
      page_frequency <= 1'b0;
      page_slot <= 1'b0;
    end else begin
      flip_taken <= flip | (flip_taken & commit_pending);
      page_frequency <= page_frequency ^ flip;
      if (frame_begins) begin
        page_slot <= page_slot ^ slot_flip_armed;
        slot_flip_armed <= flip;
      end else if (flip) begin
        slot_flip_armed <= 1'b1;
      end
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

  // Output buffer read side. Bin k of frame f is read at edge 512 + k + 19, on the read count,
  // which starts each read at bin 18 of the frame count and otherwise runs on, one read after
  // another. The frame read at bin 18 is the one begun two frames before, and a read that runs on
  // takes the next frame in turn. Frames that the count or a move begins are numbered in turn, so
  // the one begun two frames before is frame_number - 2. Until the second frame begun after a
  // relock, that frame still has its number from before the relock, counted from the number that
  // the count would have given the relocked frame. When a lock or move brings bin 18 while the read of a valid output
  // frame has more than three bins to go, that read finishes, and the following read, which carries
  // a frame that the move cut, is cut at the next bin 18. A frame that a move cuts before its bin 18
  // owes the read that its bin 18 would have started, and the read that runs on after the output
  // frame on the wire pays it and finishes.
  assign read_start = (frame_bin == 8'd18) & ~clock_stall & (~read_aligned | ~check_valid | (read_bin >= 8'd252));
  assign read_bin_next = read_start ? 8'd0 : read_bin + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 8'd0;
      read_aligned <= 1'b0;
      read_owed <= 1'b0;
      read_frame <= 16'd0;
    end else begin
      read_bin <= read_bin_next;
      if (read_start) begin
        read_aligned <= 1'b1;
        read_frame <= (relock_recent ? relock_base + frame_number : frame_number) - 16'd2;
      end else if (read_bin == 8'd255) begin
        read_aligned <= read_owed;
        read_frame <= read_frame + 16'd1;
      end
      if (restart & ~restart_early & (frame_bin < 8'd18)) begin
        read_owed <= 1'b1;
      end else if (read_start | (read_bin == 8'd255)) begin
        read_owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relock_recent <= 1'b0;
      relock_begun <= 1'b0;
      relock_base <= 16'd0;
    end else if (lock_load) begin
      relock_recent <= 1'b1;
      relock_begun <= 1'b0;
      relock_base <= move_frame_number;
    end else if (frame_begins) begin
      relock_begun <= 1'b1;
      if (relock_begun) begin
        relock_recent <= 1'b0;
      end
    end
  end

  assign read_address = {read_frame[0], read_bin};
  assign read_enable = locked;

  // Frame cut by a move or relock. Its slots, which the lanes send in the frame after it, would
  // land in the output buffer page of the frame two before, which may still be on the wire, so the
  // space stage drops them. That ends at bin 40 of the second frame begun after the cut, once its
  // last slot has passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_active <= 1'b0;
      cut_age <= 1'b0;
      cut_tag <= 8'd0;
    end else if (restart & ~restart_early) begin
      cut_active <= 1'b1;
      cut_age <= 1'b0;
      cut_tag <= frame_number[7:0];
    end else if (frame_begins) begin
      cut_age <= 1'b1;
    end else if (cut_age & (frame_bin == 8'd40)) begin
      cut_active <= 1'b0;
    end
  end

  // Tag check values change with the first word of each read frame. Valid needs one
  // frame of delay, because the first valid slot is written two edges before the read
  // of the frame before it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_tag <= 8'd0;
      check_valid <= 1'b0;
      valid_pending <= 1'b0;
    end else if (read_bin == 8'd1) begin
      check_tag <= read_frame[7:0];
      check_valid <= valid_pending;
      valid_pending <= stream_valid;
    end
  end

  // Packer and status strobes, on the read count. A pair loads at the edge after the read
  // count turns even, one edge before a clk_d2 edge.
  assign pair_strobe = ~read_bin[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_strobe <= 1'b0;
      last_strobe <= 1'b0;
      status_strobe <= 1'b0;
      select_strobe <= 1'b0;
      probe_strobe <= 1'b0;
    end else begin
      sof_strobe <= read_bin_next == 8'd4;
      last_strobe <= read_bin_next == 8'd2;
      status_strobe <= read_bin_next == 8'd254;
      select_strobe <= read_bin_next == 8'd6;
      probe_strobe <= (frame_bin == 8'd4) & ~restart & ~clock_stall;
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
