// Per-subchannel NCO on clk_smp. Bin s reads its frequency word and phase
// accumulator entry five cycles after the timer shows it, forms the rotator phase
// with the retune correction and writes the advanced phase back. The read address
// travels with the words to the write-back, because a held or restarted count no longer
// names the subchannel in flight. The phase then addresses the quarter-wave table.
module cgt_nco #(
  parameter int COEF_WIDTH = 14
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [7:0]            bin,
  input  logic                  frame_page,
  input  logic                  frame_go,
  input  logic                  frame_odd,
  output logic                  page_in_use,
  output logic                  reading,
  output logic                  frequency_read_enable,
  output logic [8:0]            frequency_read_address,
  input  logic [31:0]           frequency_read_data,
  output logic                  accumulator_read_enable,
  output logic [7:0]            accumulator_read_address,
  input  logic [24:0]           accumulator_read_data,
  output logic                  accumulator_write_enable,
  output logic [7:0]            accumulator_write_address,
  output logic [31:0]           accumulator_write_data,
  output logic                  write_frame_start,
  output logic [23:0]           phase,
  output logic [COEF_WIDTH-2:0] sine_magnitude,
  output logic [COEF_WIDTH-2:0] cosine_magnitude,
  output logic                  sine_negative,
  output logic                  cosine_negative,
  output logic [7:0]            destination,
  output logic                  sample_first,
  output logic                  sample_go,
  output logic                  sample_odd
);

  // The read address of bin s is loaded at edge s+4 and its write-back at edge s+7
  localparam logic [7:0] ADDRESS_LEAD = 8'd3;

  logic [7:0]  read_address;
  logic        started;
  logic        frame_first;
  logic        frame_parity;
  logic        read_go;
  logic        read_first;
  logic        read_odd;
  logic        word_go;
  logic        word_first;
  logic        word_odd;
  logic [7:0]  fetch_address;
  logic [7:0]  word_address;
  logic        write_odd;
  logic [31:0] frequency_word;
  logic [24:0] accumulator_word;
  logic        correction;
  logic [23:0] phase_next;
  logic [8:0]  octant_index;
  logic        octant_swap;
  logic [COEF_WIDTH-2:0] table_sine;
  logic [COEF_WIDTH-2:0] table_cosine;

  // Read address and frame state, latched as bin 0 is addressed. A count held at bin 3 repeats
  // this latch, so started is set only once the count has left bin 3, or a repeat would clear the
  // first frame's mark after the read of subchannel 0.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= 8'd0;
      page_in_use <= 1'b0;
      reading <= 1'b0;
      started <= 1'b0;
      frame_first <= 1'b0;
      frame_parity <= 1'b0;
    end else begin
      read_address <= bin - ADDRESS_LEAD;
      if (bin == ADDRESS_LEAD) begin
        page_in_use <= frame_page;
        reading <= frame_go;
        frame_first <= frame_go & ~started;
        frame_parity <= frame_odd;
      end else begin
        started <= started | reading;
      end
    end
  end

  // Table reads
  assign frequency_read_enable = reading;
  assign frequency_read_address = {page_in_use, read_address};
  assign accumulator_read_enable = reading;
  assign accumulator_read_address = read_address;

  // Address and frame state per bin, alongside the reads
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_go <= 1'b0;
      read_first <= 1'b0;
      read_odd <= 1'b0;
      fetch_address <= 8'd0;
      word_go <= 1'b0;
      word_first <= 1'b0;
      word_odd <= 1'b0;
      word_address <= 8'd0;
    end else begin
      read_go <= reading;
      read_first <= frame_first;
      read_odd <= frame_parity;
      fetch_address <= read_address;
      word_go <= read_go;
      word_first <= read_first;
      word_odd <= read_odd;
      word_address <= fetch_address;
    end
  end

  // Read data registers
  always_ff @(posedge clk) begin
    frequency_word <= frequency_read_data;
    accumulator_word <= accumulator_read_data;
  end

  // Retune correction: half a cycle for an odd move on an odd frame. The first
  // frame takes the stored phase as zero and the last bin as the current one.
  assign correction = word_odd & (frequency_word[24] ^ accumulator_word[24]);

  always_comb begin
    if (word_first) begin
      phase_next = 24'd0;
    end else begin
      phase_next = {accumulator_word[23] ^ correction, accumulator_word[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    accumulator_write_data <= {frequency_word[31:24], phase_next + frequency_word[23:0]};
  end

  // Write-back control. Where the timer holds its count at a SYNC, each subchannel is read and
  // written back once more for every held edge. Only its first write-back is made, because after a
  // three-edge hold the last read of a subchannel falls on the edge of its first write-back, and a
  // read of the address being written returns no defined word.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      accumulator_write_enable <= 1'b0;
      accumulator_write_address <= 8'd0;
      write_odd <= 1'b0;
    end else begin
      accumulator_write_enable <= word_go & (word_address != accumulator_write_address);
      accumulator_write_address <= word_address;
      write_odd <= word_odd;
    end
  end

  // The frame's write-backs begin where the carried address comes to 0
  assign write_frame_start = (word_address == 8'd0) & (accumulator_write_address != 8'd0);

  // Quarter-wave lookup at the octant angle
  assign octant_index = phase[20:12] ^ {9{phase[21]}};
  assign octant_swap = phase[22] ^ phase[21];

  cgt_sine_rom #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_sine_rom (
    .index        (octant_index),
    .sine_value   (table_sine),
    .cosine_value (table_cosine)
  );

  always_ff @(posedge clk) begin
    sine_magnitude <= octant_swap ? table_cosine : table_sine;
    cosine_magnitude <= octant_swap ? table_sine : table_cosine;
    sine_negative <= phase[23];
    cosine_negative <= phase[23] ^ phase[22];
    destination <= accumulator_write_data[31:24];
  end

  // Frame state of the sample that meets this phase. Only the sample of a written-back read goes on
  // to the input buffer, since the last repeat after a three-edge hold rotates by no defined phase.
  // Written-back reads follow each other bin by bin from bin 0, so the buffer needs only to know
  // where bin 0 comes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_first <= 1'b0;
      sample_go <= 1'b0;
      sample_odd <= 1'b0;
    end else begin
      sample_first <= accumulator_write_address == 8'd0;
      sample_go <= accumulator_write_enable;
      sample_odd <= write_odd;
    end
  end

endmodule
