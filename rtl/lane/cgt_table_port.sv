// Table port on clk_d4, port A of the slot control memory and the frequency table.
// After reset it writes the default map into both pages of both tables. A copy
// request then reads each word of the other page and writes it into the named page
// on the next cycle, for both tables at once. Both take 512 cycles, with busy high,
// and the slot control memory, with two slots a word, is accessed in 256 of them.
module cgt_table_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [1:0]  lane_index,
  input  logic        table_write,
  input  logic        table_select,
  input  logic        table_page,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,
  input  logic        table_copy,
  input  logic        scan_en,
  output logic        table_busy,
  output logic        fill_done,
  output logic        control_enable,
  output logic        control_write,
  output logic [8:0]  control_address,
  output logic [31:0] control_write_data,
  output logic [31:0] control_bit_mask,
  input  logic [31:0] control_read_data,
  output logic        frequency_enable,
  output logic        frequency_write,
  output logic [8:0]  frequency_address,
  output logic [31:0] frequency_write_data,
  input  logic [31:0] frequency_read_data
);

  localparam logic [31:0] PAIR_MASK = 32'h07ff_07ff;
  localparam logic [31:0] EVEN_MASK = 32'h0000_07ff;
  localparam logic [31:0] ODD_MASK = 32'h07ff_0000;

  logic        accept;
  logic        take_request;
  logic        take_write;
  logic        request_clk;
  logic        data_clk;
  logic        write_request;
  logic        copy_request;
  logic        request_select;
  logic        request_page;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [8:0]  count;
  logic        filling;
  logic        copying;
  logic        copy_write;
  logic [8:0]  address;
  logic        write_control;
  logic        write_frequency;
  logic        control_busy_access;
  logic        control_page;

  // Requests, taken only while idle
  assign accept = ~table_busy & ~copy_request;

  assign take_request = (table_write | table_copy) & accept;
  assign take_write = table_write & accept;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_request <= 1'b0;
      copy_request <= 1'b0;
      request_page <= 1'b0;
    end else begin
      write_request <= take_write;
      copy_request <= table_copy & accept;
      if (take_request) begin
        request_page <= table_page;
      end
    end
  end

  // Request registers on gated clocks, which pulse only when a request is taken
  cgt_clock_gate u_request_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (take_request),
    .test_enable (scan_en),
    .clk_gated   (request_clk)
  );

  always_ff @(posedge request_clk or negedge reset_n) begin
    if (!reset_n) begin
      request_select <= 1'b0;
      request_address <= 8'd0;
    end else begin
      request_select <= table_select;
      request_address <= table_address;
    end
  end

  cgt_clock_gate u_data_gate (
    .clk         (clk),
    .reset_n     (1'b1),
    .enable      (take_write),
    .test_enable (scan_en),
    .clk_gated   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= table_data;
  end

  // Fill and copy sequence
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_busy <= 1'b1;
      fill_done <= 1'b0;
      count <= 9'd0;
    end else if (table_busy) begin
      count <= count + 9'd1;
      if (count == 9'd511) begin
        table_busy <= 1'b0;
        fill_done <= 1'b1;
      end
    end else if (copy_request) begin
      table_busy <= 1'b1;
    end
  end

  assign filling = table_busy & ~fill_done;
  assign copying = table_busy & fill_done;

  // A copy reads the other page on even counts and writes the named page on odd ones
  assign copy_write = copying & count[0];

  always_comb begin
    if (filling) begin
      address = count;
    end else if (copying) begin
      address = {request_page ^ ~count[0], count[8:1]};
    end else begin
      address = {request_page, request_address};
    end
  end

  assign write_control = write_request & ~request_select;
  assign write_frequency = write_request & request_select;

  // Slot control: slots 2k and 2k+1 of page p share the word at {p, 1'b0, k}, in bits [10:0] and
  // [26:16]. The fill writes a word on every even count. The copy takes the first 256 counts, with
  // the same read and write order as the frequency table's.
  assign control_busy_access = filling ? ~count[0] : ~count[8];
  assign control_page = filling ? count[8] : request_page ^ ~count[0];

  assign control_enable = (table_busy & control_busy_access) | write_control;
  assign control_write = filling | copy_write | write_control;

  always_comb begin
    if (table_busy) begin
      control_address = {control_page, 1'b0, count[7:1]};
    end else begin
      control_address = {request_page, 1'b0, request_address[7:1]};
    end
  end

  // Default is muted, own port, source equal to the slot. A table write carries its entry in both
  // halves, and the mask stores the slot's own half, so bits [31:11] of the request are dropped.
  always_comb begin
    if (filling) begin
      control_write_data = {5'd0, 1'b1, lane_index, count[7:1], 1'b1, 5'd0, 1'b1, lane_index, count[7:1], 1'b0};
    end else if (copying) begin
      control_write_data = control_read_data;
    end else begin
      control_write_data = {5'd0, request_data[10:0], 5'd0, request_data[10:0]};
    end
  end

  always_comb begin
    if (table_busy) begin
      control_bit_mask = PAIR_MASK;
    end else if (request_address[0]) begin
      control_bit_mask = ODD_MASK;
    end else begin
      control_bit_mask = EVEN_MASK;
    end
  end

  // Frequency table: default keeps the bin with zero increment
  assign frequency_enable = table_busy | write_frequency;
  assign frequency_write = filling | copy_write | write_frequency;
  assign frequency_address = address;

  always_comb begin
    if (filling) begin
      frequency_write_data = {count[7:0], 24'd0};
    end else if (copying) begin
      frequency_write_data = frequency_read_data;
    end else begin
      frequency_write_data = request_data;
    end
  end

endmodule
