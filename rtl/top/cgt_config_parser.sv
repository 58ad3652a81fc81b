// Configuration parser. Lane 0's configuration beat is captured on clk_smp one edge after
// the lane's clk_d4 edge, checked against its CRC and decoded at the next clk_d4 edge into
// table writes to the spare page, commits, probe selects and status selects. A commit stays
// pending until the timer flips the frequency page, and from the first beat of the second
// frame begun after the flip the lanes copy the page in use into the spare page. Table writes
// are dropped from the commit until that copy ends. A probe select reaches the lanes at the
// first clk_d4 edge of the next frame, so every frame is probed on one subchannel. A clear beat sets
// clear_counters for one clk_d4 cycle. At the next clk_d4 edge the parser's four counters
// count that edge's own event from zero, and every other status counter of the top is zero
// after it.
module cgt_config_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_smp,
  input  logic        beat_strobe,
  input  logic [95:0] beat_data,
  input  logic [3:0]  beat_config,
  input  logic        locked,
  input  logic        frame_toggle,
  input  logic [15:0] arrival_frame,
  input  logic        page_frequency,
  input  logic [3:0]  table_busy,
  output logic [3:0]  table_write,
  output logic        table_select,
  output logic        table_page,
  output logic [7:0]  table_address,
  output logic [31:0] table_data,
  output logic        table_copy,
  output logic [7:0]  probe_subchannel,
  output logic [1:0]  probe_lane,
  output logic        probe_selected,
  output logic [2:0]  status_select,
  output logic        busy,
  output logic        commit_pending,
  output logic [15:0] commit_frame,
  output logic [7:0]  bad_beats,
  output logic [7:0]  dropped_beats,
  output logic [7:0]  rejected_commits,
  output logic [7:0]  dropped_writes,
  output logic        clear_counters
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] OPCODE_PROBE = 4'd3;
  localparam logic [3:0] OPCODE_STATUS = 4'd4;
  localparam logic [3:0] OPCODE_CLEAR = 4'd5;

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_PENDING,
    COMMIT_FLIPPED,
    COMMIT_NEXT_FRAME,
    COMMIT_COPY_WAIT,
    COMMIT_COPYING
  } commit_state_t;

  commit_state_t commit_state;

  logic        config_beat;
  logic [95:0] beat;
  logic [2:0]  foreign_config;
  logic [3:0]  busy_lanes;
  logic [15:0] crc;
  logic        beat_good;
  logic [3:0]  opcode;
  logic        is_write;
  logic        is_commit;
  logic        is_probe;
  logic        is_status;
  logic        is_clear;
  logic        bad_beat;
  logic        write_dropped;
  logic [15:0] commit_distance;
  logic        commit_in_range;
  logic        commit_accept;
  logic        commit_reject;
  logic        page_in_use;
  logic        page_flipped;
  logic [1:0]  foreign_count;
  logic        frame_parity;
  logic        frame_start;
  logic        probe_arrives;
  logic [7:0]  probe_next_subchannel;
  logic [1:0]  probe_next_lane;
  logic        probe_next_selected;
  logic [7:0]  probe_request_subchannel;
  logic [1:0]  probe_request_lane;
  logic        probe_request_selected;
  logic [7:0]  bad_beats_operand;
  logic [7:0]  dropped_beats_operand;
  logic [7:0]  rejected_commits_operand;
  logic [7:0]  dropped_writes_operand;
  logic        bad_beats_saturated;
  logic        rejected_commits_saturated;
  logic        dropped_writes_saturated;
  logic [8:0]  dropped_beats_sum;

  // CRC-16/CCITT over bits [95:16], MSB first. Each CRC bit is the parity of a fixed set of
  // beat bits and of the initial value, worked out here once at elaboration, so that it maps
  // to a balanced XOR tree instead of an 80-step chain. Bit 80 of a term stands for the
  // constant 1.
  localparam logic [15:0] CRC_POLYNOMIAL = 16'h1021;

  function automatic logic [15:0][80:0] crc_terms();
    logic [15:0][80:0] state;
    logic [80:0] feedback;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      state[bit_index] = 81'd1 << 80;
    end
    for (int index = 79; index >= 0; index--) begin
      feedback = state[15] ^ (81'd1 << index);
      for (int bit_index = 15; bit_index > 0; bit_index--) begin
        state[bit_index] = state[bit_index - 1] ^ (CRC_POLYNOMIAL[bit_index] ? feedback : 81'd0);
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  localparam logic [15:0][80:0] CRC_TERMS = crc_terms();

  // Beat capture on clk_smp. It loads only one edge after a clk_d4 edge and holds across
  // the next one, where the decode registers take it, so the CRC has a clk_smp period
  // beside the parser instead of sharing the lane port's budget. The parser's own reset
  // holds it, because nothing reads it before that reset ends.
  always_ff @(posedge clk_smp or negedge rst_n) begin
    if (!rst_n) begin
      config_beat <= 1'b0;
    end else if (beat_strobe) begin
      config_beat <= locked & beat_config[0];
    end
  end

  always_ff @(posedge clk_smp) begin
    if (beat_strobe & beat_config[0]) begin
      beat <= beat_data;
    end
  end

  // Lanes 1 to 3 and table port state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      foreign_config <= 3'd0;
      busy_lanes <= 4'd0;
    end else begin
      foreign_config <= locked ? beat_config[3:1] : 3'd0;
      busy_lanes <= table_busy;
    end
  end

  // Decode
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      crc[bit_index] = ^({1'b1, beat[95:16]} & CRC_TERMS[bit_index]);
    end
  end
  assign opcode = beat[95:92];
  assign beat_good = crc == beat[15:0];
  assign is_write = beat_good & (opcode == OPCODE_WRITE);
  assign is_commit = beat_good & (opcode == OPCODE_COMMIT);
  assign is_probe = beat_good & (opcode == OPCODE_PROBE);
  assign is_status = beat_good & (opcode == OPCODE_STATUS);
  assign is_clear = beat_good & (opcode == OPCODE_CLEAR);
  assign bad_beat = config_beat & ~(is_write | is_commit | is_probe | is_status | is_clear);

  assign busy = (|busy_lanes) | (commit_state != COMMIT_IDLE);

  assign write_dropped = config_beat & is_write & busy;

  // F - N taken modulo 2^16, so a wrapped frame number needs no special case
  assign commit_distance = beat[63:48] - arrival_frame;
  assign commit_in_range = ~commit_distance[15] & (commit_distance > 16'd1);
  assign commit_accept = config_beat & is_commit & ~busy & commit_in_range;
  assign commit_reject = config_beat & is_commit & ~commit_accept;

  // Table writes to the spare page
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write <= 4'd0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        table_write[lane] <= config_beat & is_write & ~busy & (beat[91:90] == lane[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_beat & is_write & ~busy) begin
      table_select <= beat[89];
      table_address <= beat[87:80];
      table_data <= beat[79:48];
    end
  end

  // Status select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_select <= 3'd0;
    end else if (config_beat & is_status) begin
      status_select <= beat[82:80];
    end
  end

  // Probe select, held until the next frame begins. The timer's frame toggle changes one clk_smp
  // edge before a frame's first clk_d4 edge, or at a move or relock, and a select decoded at that
  // same edge still makes it.
  assign frame_start = frame_toggle != frame_parity;
  assign probe_arrives = config_beat & is_probe;
  assign probe_next_subchannel = probe_arrives ? beat[87:80] : probe_request_subchannel;
  assign probe_next_lane = probe_arrives ? beat[91:90] : probe_request_lane;
  assign probe_next_selected = probe_arrives | probe_request_selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity <= 1'b0;
      probe_request_subchannel <= 8'd0;
      probe_request_lane <= 2'd0;
      probe_request_selected <= 1'b0;
      probe_subchannel <= 8'd0;
      probe_lane <= 2'd0;
      probe_selected <= 1'b0;
    end else begin
      frame_parity <= frame_toggle;
      probe_request_subchannel <= probe_next_subchannel;
      probe_request_lane <= probe_next_lane;
      probe_request_selected <= probe_next_selected;
      if (frame_start) begin
        probe_subchannel <= probe_next_subchannel;
        probe_lane <= probe_next_lane;
        probe_selected <= probe_next_selected;
      end
    end
  end

  // Spare page follows the frequency page, and a change of it is the commit's flip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_in_use <= 1'b0;
    end else begin
      page_in_use <= page_frequency;
    end
  end

  assign table_page = ~page_in_use;
  assign page_flipped = page_frequency != page_in_use;

  always_ff @(posedge clk) begin
    if (commit_accept) begin
      commit_frame <= beat[63:48];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
      table_copy <= 1'b0;
    end else begin
      table_copy <= 1'b0;
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_accept) begin
            commit_state <= COMMIT_PENDING;
          end
        end
        // Frames are counted as they begin, however the timer numbers them. The flip is seen at
        // the first clk_d4 edge of its frame, or later in it where a restart of the frame flipped.
        COMMIT_PENDING: begin
          if (page_flipped) begin
            commit_state <= COMMIT_FLIPPED;
          end
        end
        COMMIT_FLIPPED: begin
          if (frame_start) begin
            commit_state <= COMMIT_NEXT_FRAME;
          end
        end
        COMMIT_NEXT_FRAME: begin
          if (frame_start) begin
            commit_state <= COMMIT_COPY_WAIT;
            table_copy <= 1'b1;
          end
        end
        COMMIT_COPY_WAIT: begin
          if (|busy_lanes) begin
            commit_state <= COMMIT_COPYING;
          end
        end
        COMMIT_COPYING: begin
          if (~|busy_lanes) begin
            commit_state <= COMMIT_IDLE;
          end
        end
        default: begin
          commit_state <= COMMIT_IDLE;
        end
      endcase
    end
  end

  assign commit_pending = commit_state == COMMIT_PENDING;

  // Counter clear. The clk_smp counters see it on the four clk_smp edges up to the clk_d4
  // edge where these counters clear, so a status word never shows half of them cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= config_beat & is_clear;
    end
  end

  // Saturating event counters
  // During a clear each count is taken as zero and never as saturated, and the edge's event
  // adds to it as on any other edge. The clear register is set one clk_d4 edge early, so it
  // reaches only these operands, and the event terms (the late commit rejection among them)
  // pass no clear gate.
  assign foreign_count = {1'b0, foreign_config[0]} + {1'b0, foreign_config[1]} + {1'b0, foreign_config[2]};

  assign bad_beats_operand = clear_counters ? 8'd0 : bad_beats;
  assign dropped_beats_operand = clear_counters ? 8'd0 : dropped_beats;
  assign rejected_commits_operand = clear_counters ? 8'd0 : rejected_commits;
  assign dropped_writes_operand = clear_counters ? 8'd0 : dropped_writes;

  assign bad_beats_saturated = ~clear_counters & (bad_beats == 8'hFF);
  assign rejected_commits_saturated = ~clear_counters & (rejected_commits == 8'hFF);
  assign dropped_writes_saturated = ~clear_counters & (dropped_writes == 8'hFF);
  assign dropped_beats_sum = {1'b0, dropped_beats_operand} + {7'd0, foreign_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_beats <= 8'd0;
      dropped_beats <= 8'd0;
      rejected_commits <= 8'd0;
      dropped_writes <= 8'd0;
    end else begin
      if (bad_beat & ~bad_beats_saturated) begin
        bad_beats <= bad_beats_operand + 8'd1;
      end else begin
        bad_beats <= bad_beats_operand;
      end
      if (dropped_beats_sum[8]) begin
        dropped_beats <= 8'hFF;
      end else begin
        dropped_beats <= dropped_beats_sum[7:0];
      end
      if (commit_reject & ~rejected_commits_saturated) begin
        rejected_commits <= rejected_commits_operand + 8'd1;
      end else begin
        rejected_commits <= rejected_commits_operand;
      end
      if (write_dropped & ~dropped_writes_saturated) begin
        dropped_writes <= dropped_writes_operand + 8'd1;
      end else begin
        dropped_writes <= dropped_writes_operand;
      end
    end
  end

endmodule
