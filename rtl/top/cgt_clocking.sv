// Clock roots, SYNC realignment and reset release order.
// The divider is a two-bit counter on the clk_smp root whose registers are the clk_d2 and
// clk_d4 levels themselves. A SYNC rising edge stalls it for as many cycles as it is off
// the new phase, which only ever lengthens the current high or low time of both clocks.
// Resets leave in the order divider, clk_smp, clk_d2, clk_d4.
module cgt_clocking (
  input  logic clk_smp_pin,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic sync,
  output logic clk_smp,
  output logic clk_d2,
  output logic clk_d4,
  output logic clk_d2_out,
  output logic clk_d4_out,
  output logic rst_smp_n,
  output logic rst_d2_n,
  output logic rst_d4_n,
  output logic sync_start,
  output logic aligned
);

  // The release of one domain's reset is the next synchronizer's data input
  /* verilator lint_off SYNCASYNCNET */
  logic rst_divider_n;
  /* verilator lint_on SYNCASYNCNET */
  logic divider_d2;
  logic divider_d4;
  logic [1:0] divider_phase;
  logic [1:0] hold_count;
  logic [1:0] hold_count_next;
  logic divider_stall;
  logic sync_sampled;
  logic sync_previous;

  // clk_smp root
  cgt_clock_mux u_mux_smp (
    .clk_functional (clk_smp_pin),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_smp)
  );

  // SYNC capture at the leaves
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      sync_sampled <= 1'b0;
      sync_previous <= 1'b0;
      aligned <= 1'b0;
    end else begin
      sync_sampled <= sync;
      sync_previous <= sync_sampled;
      if (sync_start) begin
        aligned <= 1'b1;
      end
    end
  end

  assign sync_start = sync_sampled & ~sync_previous;

  // Divider phase 0 is the cycle after both clocks rose. A SYNC seen at edge n wants
  // phase 1 after edge n+1, so we hold the counter for as many cycles as the phase
  // after edge n is away from 0.
  assign divider_phase = {~divider_d4, ~divider_d2};

  always_comb begin
    if (sync_start) begin
      divider_stall = divider_phase != 2'd0;
      hold_count_next = divider_stall ? divider_phase - 2'd1 : 2'd0;
    end else begin
      divider_stall = hold_count != 2'd0;
      hold_count_next = divider_stall ? hold_count - 2'd1 : 2'd0;
    end
  end

  // Divider registers, which drive the clock roots only
  always_ff @(posedge clk_smp or negedge rst_divider_n) begin
    if (!rst_divider_n) begin
      divider_d2 <= 1'b0;
      divider_d4 <= 1'b0;
      hold_count <= 2'd0;
    end else begin
      hold_count <= hold_count_next;
      if (!divider_stall) begin
        divider_d2 <= ~divider_d2;
        divider_d4 <= divider_d4 ^ ~divider_d2;
      end
    end
  end

  // Divided roots
  cgt_clock_mux u_mux_d2 (
    .clk_functional (divider_d2),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_d2)
  );

  cgt_clock_mux u_mux_d4 (
    .clk_functional (divider_d4),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_d4)
  );

  assign clk_d2_out = clk_d2;
  assign clk_d4_out = clk_d4;

  // Reset release chain
  cgt_reset_sync u_reset_divider (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .release_n  (1'b1),
    .test_mode  (test_mode),
    .rst_sync_n (rst_divider_n)
  );

  cgt_reset_sync u_reset_smp (
    .clk        (clk_smp),
    .rst_n      (rst_n),
    .release_n  (rst_divider_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_smp_n)
  );

  cgt_reset_sync u_reset_d2 (
    .clk        (clk_d2),
    .rst_n      (rst_n),
    .release_n  (rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_d2_n)
  );

  cgt_reset_sync u_reset_d4 (
    .clk        (clk_d4),
    .rst_n      (rst_n),
    .release_n  (rst_d2_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_d4_n)
  );

endmodule
