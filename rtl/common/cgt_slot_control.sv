// Slot control memory: two slot entries a word in a two-port 512x32 SRAM
module cgt_slot_control (
  input  logic        a_reset_n,
  input  logic        b_reset_n,
  input  logic        a_clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_bit_mask,
  output logic [31:0] a_read_data,
  input  logic        b_clk,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_bit_mask,
  output logic [31:0] b_read_data
);

  // BIST tied off, delay inputs at 1 as the macro's datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (b_bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // A page holds 128 words at {page, 0, word}. The Compact wrapper drops bit 7, where a set bit would
  // alias two words, so both products check it on every enabled access.
  port_a_word_check : assert property (
    @(posedge a_clk) disable iff (!a_reset_n || $time == 0)
    !(a_enable && a_address[7])
  ) else $error("slot control port A accessed address %0d, whose bit 7 is set", a_address);

  port_b_word_check : assert property (
    @(posedge b_clk) disable iff (!b_reset_n || $time == 0)
    !(b_enable && b_address[7])
  ) else $error("slot control port B accessed address %0d, whose bit 7 is set", b_address);

endmodule
