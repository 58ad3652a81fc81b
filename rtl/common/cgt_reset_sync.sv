// Reset synchronizer, asynchronous assertion, bypassed in test mode
module cgt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic release_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  // release_n holds this domain until the one before it has left reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= release_n;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = test_mode ? rst_n : second_stage;

endmodule
