// Status word for bin 255 of port 0. It is built once a frame, at edge 17 of the frame
// after the read of frame f began, and then describes frame f exactly. The probe phase of
// frame f is captured at the same edge one frame earlier, inside the 256 cycles that the
// lane holds it, from the lane that was probed when frame f began. These edges come one
// clk_smp edge after a clk_d4 edge, so the parser's registers are read directly.
module cgt_status (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             status_strobe,
  input  logic             select_strobe,
  input  logic             probe_strobe,
  input  logic             locked,
  input  logic             busy,
  input  logic             commit_pending,
  input  logic [15:0]      read_frame,
  input  logic [3:0][23:0] probe_phase,
  input  logic [1:0]       probe_lane,
  input  logic             probe_selected,
  input  logic [2:0]       status_select,
  input  logic [7:0]       bad_beats,
  input  logic [7:0]       dropped_beats,
  input  logic [7:0]       rejected_commits,
  input  logic [7:0]       dropped_writes,
  input  logic [7:0]       collisions,
  input  logic [7:0]       moves,
  input  logic [15:0]      mismatches,
  input  logic [3:0]       tag_error,
  input  logic             clear_counters,
  input  logic             scan_en,
  output logic [23:0]      status_word
);

  logic [2:0]  applied_select;
  logic [2:0][2:0] probe_frames;
  logic [23:0] probe_captured;
  logic        probe_capture_clock;
  logic [7:0]  tag_errors;
  logic [2:0]  tag_error_count;
  logic [8:0]  tag_error_sum;
  logic [23:0] word;

  // A select arriving during an output frame applies from the next one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_select <= 3'd0;
    end else if (select_strobe) begin
      applied_select <= status_select;
    end
  end

  // Probe select in force at edge 5 of each frame, kept until that frame's phase is
  // captured two frames later. A select changes the lane's subchannel at once, so a
  // frame that began before it still shows the previous lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_frames <= '0;
    end else if (probe_strobe) begin
      probe_frames <= {probe_frames[1:0], {probe_selected, probe_lane}};
    end
  end

  // Probe capture clock, once a frame. The status word loads at the same edge but stays on
  // the free clock, because it samples the parser's clk_d4 registers and a gate is kept off
  // every register that captures from another clock.
  cgt_clock_gate u_probe_capture_gate (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (status_strobe),
    .test_enable (scan_en),
    .clk_gated   (probe_capture_clock)
  );

  always_ff @(posedge probe_capture_clock) begin
    if (status_strobe) begin
      probe_captured <= probe_frames[2][2] ? probe_phase[probe_frames[2][1:0]] : 24'd0;
    end
  end

  // Tag errors of all ports
  assign tag_error_count = {2'd0, tag_error[0]} + {2'd0, tag_error[1]} + {2'd0, tag_error[2]} + {2'd0, tag_error[3]};
  assign tag_error_sum = {1'b0, tag_errors} + {6'd0, tag_error_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_errors <= 8'd0;
    end else if (clear_counters) begin
      tag_errors <= 8'd0;
    end else if (tag_error_sum[8]) begin
      tag_errors <= 8'hFF;
    end else begin
      tag_errors <= tag_error_sum[7:0];
    end
  end

  // Word select
  always_comb begin
    case (applied_select)
      3'd0: word = {locked, busy, commit_pending, 5'd0, read_frame};
      3'd1: word = probe_captured;
      3'd2: word = {bad_beats, dropped_beats, rejected_commits};
      3'd3: word = {dropped_writes, tag_errors, collisions};
      3'd4: word = {moves, mismatches};
      default: word = 24'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (status_strobe) begin
      status_word <= word;
    end
  end

endmodule
