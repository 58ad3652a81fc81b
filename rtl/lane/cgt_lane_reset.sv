// Lane reset register, asynchronous assertion, bypassed in test mode
module cgt_lane_reset (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic reset_register_n;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_register_n <= 1'b0;
    end else begin
      reset_register_n <= 1'b1;
    end
  end

  assign reset_out_n = test_mode ? reset_in_n : reset_register_n;

endmodule
