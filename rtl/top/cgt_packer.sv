// Packer of one port: bins 2j and 2j+1 become output beat j on clk_d2.
// The pair register loads only on the clk_smp edge before a clk_d2 edge and holds across
// it, so the clk_d2 output register never samples a clk_smp register that changes on its
// own edge. On port 0 the status word replaces bin 255.
module cgt_packer (
  input  logic        clk_smp,
  input  logic        clk_d2,
  input  logic        rst_smp_n,
  input  logic        rst_d2_n,
  input  logic        rst_n,
  input  logic [23:0] checked,
  input  logic        pair_strobe,
  input  logic        sof_strobe,
  input  logic        last_strobe,
  input  logic        check_valid,
  input  logic        status_insert,
  input  logic [23:0] status_word,
  output logic [47:0] out_data,
  output logic        out_sof,
  output logic        out_valid
);

  logic [23:0] delayed;
  logic [47:0] pair_data;
  logic        pair_sof;
  logic        pair_valid;
  logic [23:0] upper;

  // Bin pairing
  always_ff @(posedge clk_smp) begin
    delayed <= checked;
  end

  assign upper = (status_insert & last_strobe) ? status_word : checked;

  always_ff @(posedge clk_smp) begin
    if (pair_strobe) begin
      pair_data <= {upper, delayed};
    end
  end

  // Valid rises with the sof of the first valid frame and stays high
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      pair_sof <= 1'b0;
      pair_valid <= 1'b0;
    end else if (pair_strobe) begin
      pair_sof <= sof_strobe & check_valid;
      if (sof_strobe & check_valid) begin
        pair_valid <= 1'b1;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk_d2 or negedge rst_d2_n) begin
    if (!rst_d2_n) begin
      out_sof <= 1'b0;
    end else begin
      out_sof <= pair_sof;
    end
  end

  // Valid clears on rst_n itself. The dividers stop in reset, so clk_d2 runs again only after the
  // release, and a register on the synchronized reset could keep a random valid through the reset
  // in a two-state simulation, where its clear needs a falling edge. The release needs no
  // synchronizer: clk_d2 has no edge then, and pair_valid stays low until the first valid frame.
  always_ff @(posedge clk_d2 or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk_d2) begin
    out_data <= pair_data;
  end

endmodule
