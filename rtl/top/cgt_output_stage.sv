// Output time stage of one port: the winning slot is written with its frame tag at
// {tag[0], dest_bin}, and the timer reads the other page in bin order one frame later.
// A word whose tag is not the frame being read becomes a zero sample and, once the port
// is valid, a tag error.
module cgt_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  input  logic [7:0]  check_tag,
  input  logic        check_valid,
  output logic [23:0] checked,
  output logic        tag_error
);

  logic        write_enable_captured;
  logic [8:0]  write_address_captured;
  logic [31:0] write_data_captured;
  logic [31:0] read_data;
  // Port A only writes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data_captured;
  logic        tag_match;

  // Write registers beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_captured <= 1'b0;
    end else begin
      write_enable_captured <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address_captured <= write_address;
    write_data_captured <= write_data;
  end

  // Port A writes, port B reads
  cgt_sram_2p_512x32 u_output_buffer (
    .a_clk        (clk),
    .a_enable     (write_enable_captured),
    .a_write      (1'b1),
    .a_address    (write_address_captured),
    .a_write_data (write_data_captured),
    .a_bit_mask   ({32{1'b1}}),
    .a_read_data  (write_port_read_data),
    .b_clk        (clk),
    .b_enable     (read_enable),
    .b_write      (1'b0),
    .b_address    (read_address),
    .b_write_data (32'd0),
    .b_bit_mask   ({32{1'b1}}),
    .b_read_data  (read_data)
  );

  // Read data straight into a register, because it arrives late in the cycle
  always_ff @(posedge clk) begin
    read_data_captured <= read_data;
  end

  // Tag check
  assign tag_match = read_data_captured[31:24] == check_tag;

  always_ff @(posedge clk) begin
    checked <= (check_valid & tag_match) ? read_data_captured[23:0] : 24'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else begin
      tag_error <= check_valid & ~tag_match;
    end
  end

endmodule
