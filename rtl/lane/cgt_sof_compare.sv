// Lane sof against the frame timer
module cgt_sof_compare (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] bin,
  input  logic       frame_locked,
  input  logic       beat_valid,
  input  logic       beat_sof,
  output logic       frame_mismatch
);

  logic capture;
  logic first_beat;

  // Same edge as the serializer's capture
  assign capture = bin[1:0] == 2'd0;
  assign first_beat = bin[7:2] == 6'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_mismatch <= 1'b0;
    end else begin
      frame_mismatch <= capture & frame_locked & beat_valid & (beat_sof ^ first_beat);
    end
  end

endmodule
