// Beam input register on clk_d4
module cgt_input_register (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [95:0] in_data,
  input  logic        in_sof,
  input  logic        in_valid,
  input  logic        in_type,
  output logic [95:0] beat_data,
  output logic        beat_sof,
  output logic        beat_config,
  output logic        beat_valid
);

  // Beat data
  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // Beat flags, qualified by valid
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_sof <= 1'b0;
      beat_config <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_sof <= in_valid & in_sof;
      beat_config <= in_valid & in_type;
      beat_valid <= in_valid;
    end
  end

endmodule
