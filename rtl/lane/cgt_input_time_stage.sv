// Input time stage on clk_smp. Rotated samples are written into the input buffer page
// of their frame, counted bin by bin from the one marked bin 0, with the destination bin
// beside them. One frame
// later the slot control page in use is read in slot order, one word for each pair of
// slots, each slot reads its source bin from that page, and the slot leaves 16 cycles
// after its timer count.
module cgt_input_time_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  bin,
  input  logic        frame_page_slot,
  input  logic        frame_go,
  input  logic [7:0]  frame_tag,
  input  logic [23:0] rotated,
  input  logic [7:0]  rotated_destination,
  input  logic        rotated_first,
  input  logic        rotated_go,
  input  logic        rotated_odd,
  output logic        page_in_use,
  output logic        reading,
  output logic        buffer_write_enable,
  output logic [8:0]  buffer_write_address,
  output logic [31:0] buffer_write_data,
  output logic        buffer_read_enable,
  output logic [8:0]  buffer_read_address,
  input  logic [31:0] buffer_read_data,
  output logic        control_read_enable,
  output logic [8:0]  control_read_address,
  input  logic [10:0] control_read_even,
  input  logic [10:0] control_read_odd,
  output logic [23:0] slot_data,
  output logic [7:0]  slot_bin,
  output logic [1:0]  slot_port,
  output logic        slot_mute,
  output logic [7:0]  slot_tag,
  output logic        slot_valid
);

  // Bin s is written at edge s+13, slot t is addressed at edge 256+t+10 and leaves
  // at edge 256+t+16. The frame written is latched for the reads at the count's bin 11.
  localparam logic [7:0] WRITE_LEAD = 8'd11;
  localparam logic [7:0] CONTROL_LEAD = 8'd9;
  localparam logic [7:0] LAUNCH_LEAD = 8'd15;

  logic [7:0]  write_bin;
  logic        write_clk;
  logic        control_clk;
  logic        tag_clk;
  logic        write_go;
  logic [7:0]  write_tag;
  logic [7:0]  control_address;
  logic [7:0]  control_tag;
  logic        control_go;
  logic        control_go_read;
  logic        buffer_page_read;
  logic        address_odd;
  logic        word_odd;
  logic [10:0] control_word;
  logic [10:0] odd_read;
  logic [10:0] odd_entry;
  logic [10:0] slot_entry;
  logic        control_go_word;
  logic        buffer_page_word;
  logic        mute_read;
  logic [1:0]  port_read;
  logic        go_read;
  logic [31:0] buffer_word;
  logic        mute_word;
  logic [1:0]  port_word;
  logic        go_word;
  logic [23:0] launch_data;
  logic [7:0]  launch_bin;
  logic        launch_mute;
  logic [1:0]  launch_port;
  logic        launch_go;

  // Buffer write. Page and enable come with the sample, and the bin is counted from the sample
  // marked bin 0, since a held or restarted count no longer names the bin in flight. Only written
  // samples move the count, one for each bin.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_bin <= 8'd0;
    end else if (rotated_go) begin
      write_bin <= buffer_write_address[7:0] + 8'd1;
    end
  end

  assign buffer_write_enable = rotated_go;
  assign buffer_write_address = {rotated_odd, rotated_first ? 8'd0 : write_bin};
  assign buffer_write_data = {rotated_destination, rotated};

  // Run flag and tag of the frame written, on a clock gated to the count's bin 11
  cgt_clock_gate u_write_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (bin == WRITE_LEAD),
    .test_enable (scan_en),
    .clk_gated   (write_clk)
  );

  always_ff @(posedge write_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_go <= 1'b0;
      write_tag <= 8'd0;
    end else begin
      write_go <= frame_go;
      write_tag <= frame_tag;
    end
  end

  // Slot control read address
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      control_address <= 8'd0;
    end else begin
      control_address <= bin - CONTROL_LEAD;
    end
  end

  // State of the frame being read, latched as slot 0 is addressed, on a clock gated to that edge
  cgt_clock_gate u_control_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (bin == CONTROL_LEAD),
    .test_enable (scan_en),
    .clk_gated   (control_clk)
  );

  always_ff @(posedge control_clk or negedge reset_n) begin
    if (!reset_n) begin
      page_in_use <= 1'b0;
      control_go <= 1'b0;
      control_tag <= 8'd0;
    end else begin
      page_in_use <= frame_page_slot;
      control_go <= write_go;
      control_tag <= write_tag;
    end
  end

  assign reading = control_go;

  // Slots 2k and 2k+1 of page p share the word at {p, 1'b0, k}, in bits [10:0] and [26:16], and
  // the word is read with the even slot. A frame starts at slot 0, so a pair never spans a page
  // flip. An odd slot must follow its even one: the timer's jump to count 3 lands on slot 250.
  assign control_read_enable = control_go & ~control_address[0];
  assign control_read_address = {page_in_use, 1'b0, control_address[7:1]};

  // Read data straight into registers, because it arrives late in the cycle and no cell may stand
  // between a read data pin and its register. The odd half moves on one cycle later, so the odd
  // entry takes the even entry's place after it.
  always_ff @(posedge clk) begin
    control_word <= control_read_even;
    odd_read <= control_read_odd;
    odd_entry <= odd_read;
  end

  assign slot_entry = word_odd ? odd_entry : control_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      address_odd <= 1'b0;
      word_odd <= 1'b0;
      control_go_read <= 1'b0;
      buffer_page_read <= 1'b0;
      control_go_word <= 1'b0;
      buffer_page_word <= 1'b0;
    end else begin
      address_odd <= control_address[0];
      word_odd <= address_odd;
      control_go_read <= control_go;
      buffer_page_read <= control_tag[0];
      control_go_word <= control_go_read;
      buffer_page_word <= buffer_page_read;
    end
  end

  // Buffer read at the source bin
  assign buffer_read_enable = control_go_word;
  assign buffer_read_address = {buffer_page_word, slot_entry[7:0]};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mute_read <= 1'b1;
      port_read <= 2'd0;
      go_read <= 1'b0;
      mute_word <= 1'b1;
      port_word <= 2'd0;
      go_word <= 1'b0;
    end else begin
      mute_read <= slot_entry[10];
      port_read <= slot_entry[9:8];
      go_read <= control_go_word;
      mute_word <= mute_read;
      port_word <= port_read;
      go_word <= go_read;
    end
  end

  always_ff @(posedge clk) begin
    buffer_word <= buffer_read_data;
  end

  // Mute, and clear slots of frames the NCO did not process
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      launch_mute <= 1'b1;
      launch_port <= 2'd0;
      launch_go <= 1'b0;
    end else begin
      launch_mute <= mute_word | ~go_word;
      launch_port <= go_word ? port_word : 2'd0;
      launch_go <= go_word;
    end
  end

  always_ff @(posedge clk) begin
    launch_data <= (mute_word | ~go_word) ? 24'd0 : buffer_word[23:0];
    launch_bin <= go_word ? buffer_word[31:24] : 8'd0;
  end

  // Slot outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_data <= 24'd0;
      slot_bin <= 8'd0;
      slot_port <= 2'd0;
      slot_mute <= 1'b1;
      slot_valid <= 1'b0;
    end else begin
      slot_data <= launch_data;
      slot_bin <= launch_bin;
      slot_port <= launch_port;
      slot_mute <= launch_mute;
      slot_valid <= launch_go;
    end
  end

  // Slot tag, taken once a frame on a clock gated to its edge
  cgt_clock_gate u_tag_gate (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (bin == LAUNCH_LEAD),
    .test_enable (scan_en),
    .clk_gated   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_tag <= 8'd0;
    end else begin
      slot_tag <= control_tag;
    end
  end

endmodule
