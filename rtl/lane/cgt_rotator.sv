// Complex rotator on clk_smp. The sample waits in a delay line until its sine and
// cosine arrive. The first multiplier stage forms each product of a coefficient with the
// upper or lower six bits of a sample component, and the second adds them into
// yI = xI*cos - xQ*sin and yQ = xI*sin + xQ*cos with the rounding constant.
// The result floor((y + 2^(W-2)) / 2^(W-1)) is then saturated to 12 bits. The
// destination bin, the sample's frame parity and the mark of its frame's bin 0 ride
// along as one label, and the write enable on reset registers beside it.
module cgt_rotator #(
  parameter int COEF_WIDTH = 14,
  parameter int SAMPLE_DELAY = 6
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [23:0]           sample,
  input  logic [COEF_WIDTH-2:0] sine_magnitude,
  input  logic [COEF_WIDTH-2:0] cosine_magnitude,
  input  logic                  sine_negative,
  input  logic                  cosine_negative,
  input  logic [7:0]            destination,
  input  logic                  sample_first,
  input  logic                  sample_go,
  input  logic                  sample_odd,
  output logic [23:0]           rotated,
  output logic [7:0]            rotated_destination,
  output logic                  rotated_first,
  output logic                  rotated_go,
  output logic                  rotated_odd
);

  localparam int HIGH_WIDTH = COEF_WIDTH + 6;
  localparam int LOW_WIDTH = COEF_WIDTH + 7;
  localparam int SUM_WIDTH = COEF_WIDTH + 13;
  localparam logic signed [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(1) <<< (COEF_WIDTH - 2);
  localparam int LABEL_WIDTH = 10;

  logic [23:0]                   sample_delay [SAMPLE_DELAY];
  logic signed [COEF_WIDTH-1:0]  sine_positive;
  logic signed [COEF_WIDTH-1:0]  cosine_positive;
  logic signed [COEF_WIDTH-1:0]  sine;
  logic signed [COEF_WIDTH-1:0]  cosine;
  logic [23:0]                   operand;
  logic [LABEL_WIDTH-1:0]        label;
  logic [LABEL_WIDTH-1:0]        operand_label;
  logic signed [5:0]             i_high;
  logic signed [5:0]             q_high;
  logic signed [6:0]             i_low;
  logic signed [6:0]             q_low;
  logic signed [HIGH_WIDTH-1:0]  i_high_cosine;
  logic signed [HIGH_WIDTH-1:0]  i_high_sine;
  logic signed [HIGH_WIDTH-1:0]  q_high_cosine;
  logic signed [HIGH_WIDTH-1:0]  q_high_sine;
  logic signed [LOW_WIDTH-1:0]   i_low_cosine;
  logic signed [LOW_WIDTH-1:0]   i_low_sine;
  logic signed [LOW_WIDTH-1:0]   q_low_cosine;
  logic signed [LOW_WIDTH-1:0]   q_low_sine;
  logic [LABEL_WIDTH-1:0]        partial_label;
  logic signed [SUM_WIDTH-1:0]   i_total;
  logic signed [SUM_WIDTH-1:0]   q_total;
  logic signed [13:0]            i_rounded;
  logic signed [13:0]            q_rounded;
  logic [LABEL_WIDTH-1:0]        rounded_label;
  logic [LABEL_WIDTH-1:0]        rotated_label;
  logic [3:0]                    go_delay;

  // Sample alignment with the coefficients
  always_ff @(posedge clk) begin
    sample_delay[0] <= sample;
    for (int stage = 1; stage < SAMPLE_DELAY; stage++) begin
      sample_delay[stage] <= sample_delay[stage-1];
    end
  end

  assign label = {sample_odd, sample_first, destination};

  // Signed coefficients
  assign sine_positive = $signed({1'b0, sine_magnitude});
  assign cosine_positive = $signed({1'b0, cosine_magnitude});

  always_ff @(posedge clk) begin
    sine <= sine_negative ? -sine_positive : sine_positive;
    cosine <= cosine_negative ? -cosine_positive : cosine_positive;
    operand <= sample_delay[SAMPLE_DELAY-1];
    operand_label <= label;
  end

  // Multiplier stage 1, products with the upper and lower six bits of each component
  assign i_high = $signed(operand[23:18]);
  assign i_low = $signed({1'b0, operand[17:12]});
  assign q_high = $signed(operand[11:6]);
  assign q_low = $signed({1'b0, operand[5:0]});

  always_ff @(posedge clk) begin
    i_high_cosine <= i_high * cosine;
    i_high_sine <= i_high * sine;
    q_high_cosine <= q_high * cosine;
    q_high_sine <= q_high * sine;
    i_low_cosine <= i_low * cosine;
    i_low_sine <= i_low * sine;
    q_low_cosine <= q_low * cosine;
    q_low_sine <= q_low * sine;
    partial_label <= operand_label;
  end

  // Multiplier stage 2, sum and round
  assign i_total = (SUM_WIDTH'(i_high_cosine) <<< 6) - (SUM_WIDTH'(q_high_sine) <<< 6)
                 + SUM_WIDTH'(i_low_cosine) - SUM_WIDTH'(q_low_sine) + ROUNDING;
  assign q_total = (SUM_WIDTH'(i_high_sine) <<< 6) + (SUM_WIDTH'(q_high_cosine) <<< 6)
                 + SUM_WIDTH'(i_low_sine) + SUM_WIDTH'(q_low_cosine) + ROUNDING;

  always_ff @(posedge clk) begin
    i_rounded <= 14'(i_total >>> (COEF_WIDTH - 1));
    q_rounded <= 14'(q_total >>> (COEF_WIDTH - 1));
    rounded_label <= partial_label;
  end

  // Saturation to 12 bits
  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    logic [11:0] limited;
    if (value > 14'sd2047) begin
      limited = 12'h7ff;
    end else if (value < -14'sd2048) begin
      limited = 12'h800;
    end else begin
      limited = value[11:0];
    end
    return limited;
  endfunction

  always_ff @(posedge clk) begin
    rotated <= {saturate(i_rounded), saturate(q_rounded)};
    rotated_label <= rounded_label;
  end

  assign {rotated_odd, rotated_first, rotated_destination} = rotated_label;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      go_delay <= 4'd0;
    end else begin
      go_delay <= {go_delay[2:0], sample_go};
    end
  end

  assign rotated_go = go_delay[3];

endmodule
