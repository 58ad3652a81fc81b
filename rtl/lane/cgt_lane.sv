// Lane partition: one beam's input register, serializer, NCO, rotator, input time
// stage and table port, with its four SRAMs. Every clk_smp stage runs at a fixed
// offset from the frame timer's bin count, so bin s is written into the input
// buffer at edge s+13 and slot t leaves at edge 256+t+16 of the next frame.
module cgt_lane #(
  parameter int COEF_WIDTH = 16
) (
  input  logic        clk_smp,
  input  logic        clk_d4,
  input  logic        rst_smp_n,
  input  logic        rst_d4_n,
  input  logic [95:0] in_data,
  input  logic        in_sof,
  input  logic        in_valid,
  input  logic        in_type,
  output logic [95:0] beat_data,
  output logic        beat_sof,
  output logic        beat_config,
  output logic        beat_valid,
  input  logic [7:0]  frame_bin,
  // Only the low byte of the frame number is used in the lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] frame_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        frame_run,
  input  logic        page_frequency,
  input  logic        page_slot,
  output logic        frame_mismatch,
  output logic [23:0] slot_data,
  output logic [7:0]  slot_bin,
  output logic [1:0]  slot_port,
  output logic        slot_mute,
  output logic [7:0]  slot_tag,
  output logic        slot_valid,
  input  logic        table_write,
  input  logic        table_select,
  input  logic        table_page,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_data,
  input  logic        table_copy,
  output logic        table_busy,
  input  logic [7:0]  probe_subchannel,
  output logic [23:0] probe_phase,
  input  logic [1:0]  lane_index,
  input  logic        scan_en,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [1:0]  scan_out
);

  logic        reset_smp_n;
  logic        reset_d4_n;
  logic [7:0]  bin;
  logic [7:0]  frame_tag;
  logic        run_sample;
  logic        fill_sample;
  logic        page_frequency_sample;
  logic        page_slot_sample;
  logic        frame_go;
  logic        fill_done;
  logic [23:0] sample;
  logic                  frequency_page_in_use;
  logic                  frequency_reading;
  logic [23:0]           phase;
  logic [COEF_WIDTH-2:0] sine_magnitude;
  logic [COEF_WIDTH-2:0] cosine_magnitude;
  logic                  sine_negative;
  logic                  cosine_negative;
  logic [7:0]            destination;
  logic                  sample_first;
  logic                  sample_go;
  logic                  sample_odd;
  logic                  phase_frame_start;
  logic [23:0] rotated;
  logic [7:0]  rotated_destination;
  logic        rotated_first;
  logic        rotated_go;
  logic        rotated_odd;
  logic        control_page_in_use;
  logic        control_reading;

  // SRAM ports
  logic        buffer_write_enable;
  logic [8:0]  buffer_write_address;
  logic [31:0] buffer_write_data;
  logic        buffer_read_enable;
  logic [8:0]  buffer_read_address;
  logic [31:0] buffer_read_data;
  logic        control_a_enable;
  logic        control_a_write;
  logic [8:0]  control_a_address;
  logic [31:0] control_a_write_data;
  logic [31:0] control_a_bit_mask;
  logic [31:0] control_a_read_data;
  logic        control_b_enable;
  logic [8:0]  control_b_address;
  logic        frequency_a_enable;
  logic        frequency_a_write;
  logic [8:0]  frequency_a_address;
  logic [31:0] frequency_a_write_data;
  logic [31:0] frequency_a_read_data;
  logic        frequency_b_enable;
  logic [8:0]  frequency_b_address;
  logic [31:0] frequency_b_read_data;
  logic        accumulator_write_enable;
  logic [7:0]  accumulator_write_address;
  logic [31:0] accumulator_write_data;
  logic        accumulator_read_enable;
  logic [7:0]  accumulator_read_address;

  // Read ports that are never used, and stored bits that are never read: bits [31:27] and
  // [15:11] of a slot control word and last_bin[7:1] of an accumulator word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] buffer_a_read_data;
  logic [31:0] accumulator_a_read_data;
  logic [31:0] control_b_read_data;
  logic [31:0] accumulator_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Resets
  cgt_lane_reset u_reset_smp (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_smp_n)
  );

  cgt_lane_reset u_reset_d4 (
    .clk         (clk_d4),
    .reset_in_n  (rst_d4_n),
    .test_mode   (test_mode),
    .reset_out_n (reset_d4_n)
  );

  assign scan_out = 2'b00;

  // Timer inputs, registered at the port. fill_done crosses from clk_d4 here as a
  // one-period path and is static once set.
  always_ff @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      bin <= 8'd0;
      frame_tag <= 8'd0;
      run_sample <= 1'b0;
      fill_sample <= 1'b0;
      page_frequency_sample <= 1'b0;
      page_slot_sample <= 1'b0;
    end else begin
      bin <= frame_bin;
      frame_tag <= frame_number[7:0];
      run_sample <= frame_run;
      fill_sample <= fill_done;
      page_frequency_sample <= page_frequency;
      page_slot_sample <= page_slot;
    end
  end

  // Run state as sampled at edge 0, held for the frame. The timer changes frame_run only
  // where its count passes bin 0, never at a lock or move. The page selects and the frame
  // tag are taken from their port registers where the stages latch them, at bin 3 or later,
  // because a commit can flip a page where a lock or move starts the frame at count 3.
  always_ff @(posedge clk_smp or negedge reset_smp_n) begin
    if (!reset_smp_n) begin
      frame_go <= 1'b0;
    end else if (bin == 8'd0) begin
      frame_go <= run_sample & fill_sample;
    end
  end

  // Beam input
  cgt_input_register u_input_register (
    .clk         (clk_d4),
    .reset_n     (reset_d4_n),
    .in_data     (in_data),
    .in_sof      (in_sof),
    .in_valid    (in_valid),
    .in_type     (in_type),
    .beat_data   (beat_data),
    .beat_sof    (beat_sof),
    .beat_config (beat_config),
    .beat_valid  (beat_valid)
  );

  cgt_serializer u_serializer (
    .clk         (clk_smp),
    .reset_n     (reset_smp_n),
    .beat_phase  (bin[1:0]),
    .beat_data   (beat_data),
    .beat_valid  (beat_valid),
    .beat_config (beat_config),
    .sample      (sample)
  );

  cgt_sof_compare u_sof_compare (
    .clk            (clk_smp),
    .reset_n        (reset_smp_n),
    .bin            (bin),
    .frame_locked   (run_sample),
    .beat_valid     (beat_valid),
    .beat_sof       (beat_sof),
    .frame_mismatch (frame_mismatch)
  );

  // Phase and rotation
  cgt_nco #(
    .COEF_WIDTH (COEF_WIDTH)
  ) u_nco (
    .clk                       (clk_smp),
    .reset_n                   (reset_smp_n),
    .bin                       (bin),
    .frame_page                (page_frequency_sample),
    .frame_go                  (frame_go),
    .frame_odd                 (frame_tag[0]),
    .page_in_use               (frequency_page_in_use),
    .reading                   (frequency_reading),
    .frequency_read_enable     (frequency_b_enable),
    .frequency_read_address    (frequency_b_address),
    .frequency_read_data       (frequency_b_read_data),
    .accumulator_read_enable   (accumulator_read_enable),
    .accumulator_read_address  (accumulator_read_address),
    .accumulator_read_data     (accumulator_read_data[24:0]),
    .accumulator_write_enable  (accumulator_write_enable),
    .accumulator_write_address (accumulator_write_address),
    .accumulator_write_data    (accumulator_write_data),
    .write_frame_start         (phase_frame_start),
    .phase                     (phase),
    .sine_magnitude            (sine_magnitude),
    .cosine_magnitude          (cosine_magnitude),
    .sine_negative             (sine_negative),
    .cosine_negative           (cosine_negative),
    .destination               (destination),
    .sample_first              (sample_first),
    .sample_go                 (sample_go),
    .sample_odd                (sample_odd)
  );

  // The sample leaves the serializer at edge s+2 and meets its coefficients at s+9
  cgt_rotator #(
    .COEF_WIDTH   (COEF_WIDTH),
    .SAMPLE_DELAY (6)
  ) u_rotator (
    .clk                 (clk_smp),
    .reset_n             (reset_smp_n),
    .sample              (sample),
    .sine_magnitude      (sine_magnitude),
    .cosine_magnitude    (cosine_magnitude),
    .sine_negative       (sine_negative),
    .cosine_negative     (cosine_negative),
    .destination         (destination),
    .sample_first        (sample_first),
    .sample_go           (sample_go),
    .sample_odd          (sample_odd),
    .rotated             (rotated),
    .rotated_destination (rotated_destination),
    .rotated_first       (rotated_first),
    .rotated_go          (rotated_go),
    .rotated_odd         (rotated_odd)
  );

  cgt_probe u_probe (
    .clk               (clk_smp),
    .reset_n           (reset_smp_n),
    .probe_subchannel  (probe_subchannel),
    .bin               (bin),
    .phase             (phase),
    .phase_subchannel  (accumulator_write_address),
    .phase_valid       (accumulator_write_enable),
    .phase_frame_start (phase_frame_start),
    .scan_en           (scan_en),
    .probe_phase       (probe_phase)
  );

  // Switch input side
  cgt_input_time_stage u_input_time_stage (
    .clk                  (clk_smp),
    .reset_n              (reset_smp_n),
    .scan_en              (scan_en),
    .bin                  (bin),
    .frame_page_slot      (page_slot_sample),
    .frame_go             (frame_go),
    .frame_tag            (frame_tag),
    .rotated              (rotated),
    .rotated_destination  (rotated_destination),
    .rotated_first        (rotated_first),
    .rotated_go           (rotated_go),
    .rotated_odd          (rotated_odd),
    .page_in_use          (control_page_in_use),
    .reading              (control_reading),
    .buffer_write_enable  (buffer_write_enable),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_read_enable   (buffer_read_enable),
    .buffer_read_address  (buffer_read_address),
    .buffer_read_data     (buffer_read_data),
    .control_read_enable  (control_b_enable),
    .control_read_address (control_b_address),
    .control_read_even    (control_b_read_data[10:0]),
    .control_read_odd     (control_b_read_data[26:16]),
    .slot_data            (slot_data),
    .slot_bin             (slot_bin),
    .slot_port            (slot_port),
    .slot_mute            (slot_mute),
    .slot_tag             (slot_tag),
    .slot_valid           (slot_valid)
  );

  // Table port
  cgt_table_port u_table_port (
    .clk                  (clk_d4),
    .reset_n              (reset_d4_n),
    .lane_index           (lane_index),
    .table_write          (table_write),
    .table_select         (table_select),
    .table_page           (table_page),
    .table_address        (table_address),
    .table_data           (table_data),
    .table_copy           (table_copy),
    .scan_en              (scan_en),
    .table_busy           (table_busy),
    .fill_done            (fill_done),
    .control_enable       (control_a_enable),
    .control_write        (control_a_write),
    .control_address      (control_a_address),
    .control_write_data   (control_a_write_data),
    .control_bit_mask     (control_a_bit_mask),
    .control_read_data    (control_a_read_data),
    .frequency_enable     (frequency_a_enable),
    .frequency_write      (frequency_a_write),
    .frequency_address    (frequency_a_address),
    .frequency_write_data (frequency_a_write_data),
    .frequency_read_data  (frequency_a_read_data)
  );

  // Memories
  cgt_sram_2p_512x32 u_input_buffer (
    .a_clk        (clk_smp),
    .a_enable     (buffer_write_enable),
    .a_write      (1'b1),
    .a_address    (buffer_write_address),
    .a_write_data (buffer_write_data),
    .a_bit_mask   ({32{1'b1}}),
    .a_read_data  (buffer_a_read_data),
    .b_clk        (clk_smp),
    .b_enable     (buffer_read_enable),
    .b_write      (1'b0),
    .b_address    (buffer_read_address),
    .b_write_data (32'd0),
    .b_bit_mask   ({32{1'b1}}),
    .b_read_data  (buffer_read_data)
  );

  cgt_slot_control u_slot_control (
    .a_reset_n    (reset_d4_n),
    .b_reset_n    (reset_smp_n),
    .a_clk        (clk_d4),
    .a_enable     (control_a_enable),
    .a_write      (control_a_write),
    .a_address    (control_a_address),
    .a_write_data (control_a_write_data),
    .a_bit_mask   (control_a_bit_mask),
    .a_read_data  (control_a_read_data),
    .b_clk        (clk_smp),
    .b_enable     (control_b_enable),
    .b_write      (1'b0),
    .b_address    (control_b_address),
    .b_write_data (32'd0),
    .b_bit_mask   ({32{1'b1}}),
    .b_read_data  (control_b_read_data)
  );

  cgt_sram_2p_512x32 u_frequency_table (
    .a_clk        (clk_d4),
    .a_enable     (frequency_a_enable),
    .a_write      (frequency_a_write),
    .a_address    (frequency_a_address),
    .a_write_data (frequency_a_write_data),
    .a_bit_mask   ({32{1'b1}}),
    .a_read_data  (frequency_a_read_data),
    .b_clk        (clk_smp),
    .b_enable     (frequency_b_enable),
    .b_write      (1'b0),
    .b_address    (frequency_b_address),
    .b_write_data (32'd0),
    .b_bit_mask   ({32{1'b1}}),
    .b_read_data  (frequency_b_read_data)
  );

  cgt_sram_2p_256x32 u_phase_accumulator (
    .a_clk        (clk_smp),
    .a_enable     (accumulator_write_enable),
    .a_write      (1'b1),
    .a_address    (accumulator_write_address),
    .a_write_data (accumulator_write_data),
    .a_read_data  (accumulator_a_read_data),
    .b_clk        (clk_smp),
    .b_enable     (accumulator_read_enable),
    .b_write      (1'b0),
    .b_address    (accumulator_read_address),
    .b_write_data (32'd0),
    .b_read_data  (accumulator_read_data)
  );

  // Port A of a table never writes the page that its clk_smp reader uses. The checks wait for the
  // end of reset, since before it the registers may hold any state, and skip the edge that a random
  // start state makes at time 0, before reset has even been asserted.
  frequency_page_check : assert property (
    @(posedge clk_d4) disable iff (!reset_d4_n || $time == 0)
    !(frequency_a_enable && frequency_a_write && frequency_reading
      && frequency_a_address[8] == frequency_page_in_use)
  ) else $error("frequency table port A wrote page %0d while it is in use", frequency_a_address[8]);

  slot_control_page_check : assert property (
    @(posedge clk_d4) disable iff (!reset_d4_n || $time == 0)
    !(control_a_enable && control_a_write && control_reading
      && control_a_address[8] == control_page_in_use)
  ) else $error("slot control port A wrote page %0d while it is in use", control_a_address[8]);

endmodule
