// Lane alone, directed runs on its ports (+test=NAME)
module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SMP_HALF_NS = 4.0;
  localparam int ERROR_PRINT_LIMIT = 20;
  localparam logic [1:0] LANE_INDEX = 2'd1;

  // The table port fills 512 clk_d4 cycles after its reset ends
  localparam int FILL_CYCLES = 512;

  // The lane's own reset register takes one clk_d4 edge after rst_d4_n rises, so the first edge
  // that clocks the d4 domain is the second after the release
  localparam int FIRST_D4_EDGE = 2;

  logic        clk_smp = 1'b0;
  logic        clk_d4 = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_d4_n = 1'b0;
  logic [95:0] in_data = '0;
  logic        in_sof = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_type = 1'b0;
  logic [7:0]  frame_bin = 8'd0;
  logic [15:0] frame_number = 16'd0;
  logic        frame_run = 1'b0;
  logic        page_frequency = 1'b0;
  logic        page_slot = 1'b0;
  logic        table_write = 1'b0;
  logic        table_select = 1'b0;
  logic        table_page = 1'b0;
  logic [7:0]  table_address = 8'd0;
  logic [31:0] table_data = 32'd0;
  logic        table_copy = 1'b0;
  logic [95:0] beat_data;
  logic        beat_sof;
  logic        beat_config;
  logic        beat_valid;
  logic        frame_mismatch;
  logic [23:0] slot_data;
  logic [7:0]  slot_bin;
  logic [1:0]  slot_port;
  logic        slot_mute;
  logic [7:0]  slot_tag;
  logic        slot_valid;
  logic        table_busy;
  logic [23:0] probe_phase;
  logic [1:0]  scan_out;

  cgt_lane dut (
    .clk_smp          (clk_smp),
    .clk_d4           (clk_d4),
    .rst_smp_n        (rst_smp_n),
    .rst_d4_n         (rst_d4_n),
    .in_data          (in_data),
    .in_sof           (in_sof),
    .in_valid         (in_valid),
    .in_type          (in_type),
    .beat_data        (beat_data),
    .beat_sof         (beat_sof),
    .beat_config      (beat_config),
    .beat_valid       (beat_valid),
    .frame_bin        (frame_bin),
    .frame_number     (frame_number),
    .frame_run        (frame_run),
    .page_frequency   (page_frequency),
    .page_slot        (page_slot),
    .frame_mismatch   (frame_mismatch),
    .slot_data        (slot_data),
    .slot_bin         (slot_bin),
    .slot_port        (slot_port),
    .slot_mute        (slot_mute),
    .slot_tag         (slot_tag),
    .slot_valid       (slot_valid),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_page       (table_page),
    .table_address    (table_address),
    .table_data       (table_data),
    .table_copy       (table_copy),
    .table_busy       (table_busy),
    .probe_subchannel (8'd0),
    .probe_phase      (probe_phase),
    .lane_index       (LANE_INDEX),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .test_mode        (1'b0),
    .scan_out         (scan_out)
  );

  // Clocks, clk_d4 rising with every fourth clk_smp edge
  always #(SMP_HALF_NS) clk_smp = ~clk_smp;

  initial begin
    #(SMP_HALF_NS);
    forever begin
      clk_d4 = ~clk_d4;
      #(4.0 * SMP_HALF_NS);
    end
  end

  int d4_edges = 0;
  int error_count = 0;
  int checks = 0;

  always @(posedge clk_d4) begin
    d4_edges++;
  end

  function automatic void fail(string text);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR at clk_d4 edge %0d, %0t: %s", d4_edges, $realtime, text);
    end
  endfunction

  task automatic watchdog();
    #2ms;
    $error("watchdog: the run did not end");
    $display("FAIL lane_tb: watchdog");
    $finish;
  endtask

  // rst_d4_n rises just after a clk_d4 edge, as the top's synchronizer drives it. Returns at the
  // falling edge after, with the number of that edge.
  task automatic release_d4_reset(output int release_edge);
    @(posedge clk_d4);
    rst_d4_n <= 1'b1;
    @(negedge clk_d4);
    release_edge = d4_edges;
  endtask

  // Frame timer: the bin counts on every clk_smp edge and the frame number at each wrap. Both
  // stand still for bin_hold edges, as the top's timer does where a SYNC stalls the dividers.
  int bin_hold = 0;

  always @(negedge clk_smp) begin
    if (bin_hold > 0) begin
      bin_hold--;
    end else begin
      frame_bin <= frame_bin + 8'd1;
      if (frame_bin == 8'd255) begin
        frame_number <= frame_number + 16'd1;
      end
    end
  end

  // Runs n frames from the next bin 0, with frame_run and the slot page as given
  task automatic run_frames(int count, logic run, logic slot_page);
    while (frame_bin != 8'd255) begin
      @(negedge clk_smp);
    end
    frame_run = run;
    page_slot = slot_page;
    repeat (count * 256) @(negedge clk_smp);
  endtask

  // Slot outputs. A valid slot carries the expected mute and port, and a muted one a zero sample.
  // A slot of a frame that did not run is muted and cleared, whatever the slot control page holds.
  logic       slot_checking = 1'b0;
  logic       valid_mute;
  logic [1:0] valid_port;
  int         valid_slots = 0;
  int         idle_slots_after_valid = 0;

  always @(negedge clk_smp) begin
    if (slot_checking) begin
      checks++;
      if (slot_valid === 1'b1) begin
        valid_slots++;
        if (slot_mute !== valid_mute || slot_port !== valid_port) begin
          fail($sformatf("valid slot with mute %b, port %0d, expected mute %b, port %0d", slot_mute, slot_port,
                         valid_mute, valid_port));
        end
        if (slot_mute === 1'b1 && slot_data !== 24'd0) begin
          fail($sformatf("muted slot with data %06h", slot_data));
        end
      end else if (slot_valid === 1'b0) begin
        if (valid_slots > 0) begin
          idle_slots_after_valid++;
        end
        if (slot_mute !== 1'b1 || slot_port !== 2'd0 || slot_data !== 24'd0 || slot_bin !== 8'd0) begin
          fail($sformatf("slot of a frame that did not run: mute %b, port %0d, data %06h, bin %0d", slot_mute,
                         slot_port, slot_data, slot_bin));
        end
      end else begin
        fail($sformatf("slot_valid %b", slot_valid));
      end
    end
  end

  // Both resets released, slot checks on
  task automatic leave_reset();
    int release_edge;
    repeat (3) @(negedge clk_d4);
    rst_smp_n = 1'b1;
    release_d4_reset(release_edge);
    @(negedge clk_smp);
    slot_checking = 1'b1;
  endtask

  task automatic wait_idle();
    while (table_busy !== 1'b0) begin
      @(negedge clk_d4);
    end
  endtask

  // Reset release: beat_valid follows in_valid from the second clk_d4 edge after rst_d4_n rises,
  // and table_busy falls at the end of a fill that starts there. Both a first reset and one that
  // lands in traffic, asserted between edges.
  task automatic check_d4_release(string name);
    int release_edge;
    int after;
    release_d4_reset(release_edge);
    while (d4_edges - release_edge <= FIRST_D4_EDGE + FILL_CYCLES + 4) begin
      after = d4_edges - release_edge;
      checks++;
      if (beat_valid !== (after >= FIRST_D4_EDGE)) begin
        fail($sformatf("%s: beat_valid %b %0d edges after rst_d4_n rose", name, beat_valid, after));
      end
      if (table_busy !== (after < FIRST_D4_EDGE + FILL_CYCLES - 1)) begin
        fail($sformatf("%s: table_busy %b %0d edges after rst_d4_n rose", name, table_busy, after));
      end
      @(negedge clk_d4);
    end
  endtask

  task automatic test_reset_release();
    in_valid = 1'b1;
    repeat (3) @(negedge clk_d4);
    rst_smp_n = 1'b1;
    if (beat_valid !== 1'b0 || table_busy !== 1'b1) begin
      fail($sformatf("in reset: beat_valid %b, table_busy %b", beat_valid, table_busy));
    end
    check_d4_release("first reset");

    // A second reset in traffic, asserted between edges
    #(3.0 * SMP_HALF_NS);
    rst_d4_n = 1'b0;
    #1;
    if (beat_valid !== 1'b0 || table_busy !== 1'b1) begin
      fail($sformatf("second reset: beat_valid %b, table_busy %b", beat_valid, table_busy));
    end
    repeat (2) @(negedge clk_d4);
    check_d4_release("second reset");
  endtask

  // Writes while the tables are busy are dropped: one held through the whole fill, then one held
  // through a copy into the spare page. Each names the control word of one slot, unmuted, and every
  // slot of both pages must keep the default map.
  localparam logic [7:0] BUSY_WRITE_SLOT = 8'd37;
  localparam logic [31:0] BUSY_WRITE_WORD = {21'd0, 1'b0, 2'd3, 8'd200};

  logic write_while_busy = 1'b0;
  int   busy_writes = 0;

  always @(negedge clk_d4) begin
    if (write_while_busy) begin
      table_write = (table_busy === 1'b1);
      if (table_write) begin
        busy_writes++;
      end
    end
  end

  task automatic busy_write_phase();
    int held;
    held = busy_writes;
    table_select = 1'b0;
    table_address = BUSY_WRITE_SLOT;
    table_data = BUSY_WRITE_WORD;
    write_while_busy = 1'b1;
    @(negedge clk_d4);
    wait_idle();
    @(negedge clk_d4);
    write_while_busy = 1'b0;
    table_write = 1'b0;
    if (busy_writes - held < FILL_CYCLES - 2) begin
      fail($sformatf("write held for %0d busy cycles only", busy_writes - held));
    end
  endtask

  task automatic test_busy_writes();
    valid_mute = 1'b1;
    valid_port = LANE_INDEX;
    table_page = 1'b0;
    fork
      leave_reset();
      busy_write_phase();
    join
    run_frames(3, 1'b1, 1'b0);

    // Copy of page 0 into page 1 while page 0 is read
    @(negedge clk_d4);
    table_copy = 1'b1;
    table_page = 1'b1;
    @(negedge clk_d4);
    table_copy = 1'b0;
    @(negedge clk_d4);
    if (table_busy !== 1'b1) begin
      fail("copy not started");
    end
    busy_write_phase();
    run_frames(3, 1'b1, 1'b1);
    if (valid_slots < 5 * 256) begin
      fail($sformatf("%0d valid slots seen", valid_slots));
    end
  endtask

  // Slots of frames that do not run are muted. Every slot of page 0 is written unmuted to port 3,
  // three frames run and four do not; the slot control word read last stays unmuted at the
  // memory's output meanwhile.
  task automatic test_idle_mute();
    valid_mute = 1'b0;
    valid_port = 2'd3;
    leave_reset();
    wait_idle();
    table_select = 1'b0;
    table_page = 1'b0;
    for (int slot = 0; slot < 256; slot++) begin
      table_write = 1'b1;
      table_address = slot[7:0];
      table_data = {21'd0, 1'b0, 2'd3, slot[7:0]};
      @(negedge clk_d4);
    end
    table_write = 1'b0;
    run_frames(1, 1'b0, 1'b0);
    run_frames(3, 1'b1, 1'b0);
    run_frames(4, 1'b0, 1'b0);
    if (valid_slots < 2 * 256 || idle_slots_after_valid < 2 * 256) begin
      fail($sformatf("%0d valid slots and %0d idle ones after them", valid_slots, idle_slots_after_valid));
    end
  endtask

  // Slot control accesses
  // Words are watched at the memory wrapper's pins, in the middle of each cycle of the port's clock.
  // A word of page p holds slots 2k and 2k+1 at address {p, 1'b0, k}, in bits [10:0] and [26:16].
  localparam int PAIRS = 128;
  localparam logic [31:0] PAIR_MASK = 32'h07ff_07ff;
  localparam logic [31:0] EVEN_MASK = 32'h0000_07ff;
  localparam logic [31:0] ODD_MASK = 32'h07ff_0000;

  function automatic logic [10:0] default_entry(logic [7:0] slot);
    return {1'b1, LANE_INDEX, slot};
  endfunction

  // Test map: every fifth slot muted, ports in turn, sources a different permutation on each page
  function automatic logic [10:0] map_entry(logic page, logic [7:0] slot);
    logic [7:0] source;
    source = slot * 8'd7 + 8'd3 + (page ? 8'd64 : 8'd0);
    return {slot % 5 == 0, slot[1:0] + {1'b0, page}, source};
  endfunction

  function automatic logic [31:0] pair_word(logic [10:0] odd, logic [10:0] even);
    return {5'd0, odd, 5'd0, even};
  endfunction

  // One table write of a slot entry, with bits [31:11] set to a pattern that must not be stored
  task automatic write_slot(logic page, logic [7:0] slot, logic [10:0] entry);
    table_select = 1'b0;
    table_page = page;
    table_address = slot;
    table_data = {21'h15_a5a5 ^ {13'd0, slot}, entry};
    table_write = 1'b1;
    @(negedge clk_d4);
    table_write = 1'b0;
  endtask

  // Port B: once a frame while the stage runs, each word of the page in use is read once, in order,
  // one read every two cycles. The input buffer is read at each slot's source two and three cycles
  // after the word's read, and the slots leave in the same order.
  logic        reads_checking = 1'b0;
  logic        read_group_open = 1'b0;
  logic        read_group_page;
  int          read_group_pair;
  int          read_group_cycle;
  int          read_groups[2] = '{0, 0};
  int          control_reads = 0;
  logic [7:0]  buffer_expected[int];
  logic [10:0] slot_expected[$];
  int          mapped_slots = 0;
  int          smp_cycle = 0;

  always @(negedge clk_smp) begin
    logic [8:0] address;
    int pair;
    smp_cycle++;
    if (reads_checking) begin
      checks++;
      address = dut.u_slot_control.b_address;
      pair = address[6:0];
      if (dut.u_slot_control.b_enable === 1'b1) begin
        control_reads++;
        if (address[7] !== 1'b0) begin
          fail($sformatf("port B read unused word %03h", address));
        end else if (!read_group_open) begin
          if (pair != 0) begin
            fail($sformatf("port B began a frame at pair %0d", pair));
          end
          if (address[8] !== page_slot) begin
            fail($sformatf("port B read page %b while page %b is in use", address[8], page_slot));
          end
          read_group_open = 1'b1;
          read_group_page = address[8];
        end else if (pair != read_group_pair + 1 || address[8] !== read_group_page
                     || smp_cycle != read_group_cycle + 2) begin
          fail($sformatf("port B read %03h %0d cycles after pair %0d of page %b", address,
                         smp_cycle - read_group_cycle, read_group_pair, read_group_page));
        end
        read_group_pair = pair;
        read_group_cycle = smp_cycle;
        buffer_expected[smp_cycle + 2] = map_entry(address[8], {pair[6:0], 1'b0})[7:0];
        buffer_expected[smp_cycle + 3] = map_entry(address[8], {pair[6:0], 1'b1})[7:0];
        slot_expected.push_back(map_entry(address[8], {pair[6:0], 1'b0}));
        slot_expected.push_back(map_entry(address[8], {pair[6:0], 1'b1}));
        if (read_group_open && pair == PAIRS - 1) begin
          read_group_open = 1'b0;
          read_groups[read_group_page]++;
        end
      end else if (dut.u_slot_control.b_enable !== 1'b0) begin
        fail($sformatf("port B enable %b", dut.u_slot_control.b_enable));
      end else if (read_group_open && smp_cycle > read_group_cycle + 1) begin
        fail($sformatf("port B skipped pair %0d of page %b", read_group_pair + 1, read_group_page));
        read_group_open = 1'b0;
      end

      if (buffer_expected.exists(smp_cycle)) begin
        if (dut.u_input_buffer.b_enable !== 1'b1 || dut.u_input_buffer.b_address[7:0] !== buffer_expected[smp_cycle]) begin
          fail($sformatf("input buffer read enable %b, source %0d, expected source %0d", dut.u_input_buffer.b_enable,
                         dut.u_input_buffer.b_address[7:0], buffer_expected[smp_cycle]));
        end
        buffer_expected.delete(smp_cycle);
      end else if (dut.u_input_buffer.b_enable !== 1'b0) begin
        fail($sformatf("input buffer read enable %b with no slot read", dut.u_input_buffer.b_enable));
      end

      if (slot_valid === 1'b1) begin
        if (slot_expected.size() == 0) begin
          fail("a valid slot with no slot control read");
        end else begin
          logic [10:0] entry;
          entry = slot_expected.pop_front();
          mapped_slots++;
          if (slot_mute !== entry[10] || slot_port !== entry[9:8] || slot_bin !== entry[7:0]
              || (entry[10] && slot_data !== 24'd0)) begin
            fail($sformatf("slot with mute %b, port %0d, bin %0d, data %06h, expected mute %b, port %0d, bin %0d",
                           slot_mute, slot_port, slot_bin, slot_data, entry[10], entry[9:8], entry[7:0]));
          end
        end
      end else if (slot_valid !== 1'b0 || slot_mute !== 1'b1 || slot_port !== 2'd0 || slot_data !== 24'd0
                   || slot_bin !== 8'd0) begin
        fail($sformatf("idle slot: valid %b, mute %b, port %0d, data %06h, bin %0d", slot_valid, slot_mute, slot_port,
                       slot_data, slot_bin));
      end
    end
  end

  // The memory's output is made unknown from one cycle after each read, so that a slot that takes
  // its entry later than that fails
  logic output_scrambled = 1'b0;

  always @(posedge clk_smp) begin
    logic read_at_edge;
    read_at_edge = dut.u_slot_control.b_enable;
    if (output_scrambled) begin
      #1;
      if (read_at_edge === 1'b1) begin
        release dut.control_b_read_data;
      end else begin
        force dut.control_b_read_data = 32'hxxxx_xxxx;
      end
    end
  end

  task automatic test_control_reads();
    leave_reset();
    slot_checking = 1'b0;
    wait_idle();
    for (int slot = 0; slot < 256; slot++) begin
      write_slot(1'b0, slot[7:0], map_entry(1'b0, slot[7:0]));
    end
    for (int slot = 0; slot < 256; slot++) begin
      write_slot(1'b1, slot[7:0], map_entry(1'b1, slot[7:0]));
    end
    output_scrambled = 1'b1;
    reads_checking = 1'b1;
    run_frames(1, 1'b0, 1'b0);
    if (control_reads != 0) begin
      fail($sformatf("%0d port B reads in a frame that did not run", control_reads));
    end
    run_frames(3, 1'b1, 1'b0);
    run_frames(3, 1'b1, 1'b1);
    run_frames(3, 1'b0, 1'b1);
    reads_checking = 1'b0;
    output_scrambled = 1'b0;
    release dut.control_b_read_data;
    // The frame read after the last one to run uses the new page
    if (read_groups[0] != 2 || read_groups[1] != 4 || control_reads != 6 * PAIRS) begin
      fail($sformatf("%0d port B reads, %0d whole frames of page 0 and %0d of page 1, expected 6 frames: 2 and 4",
                     control_reads, read_groups[0], read_groups[1]));
    end
    if (mapped_slots != 6 * 256 || slot_expected.size() != 0 || buffer_expected.size() != 0) begin
      fail($sformatf("%0d valid slots, %0d slots and %0d buffer reads still expected", mapped_slots,
                     slot_expected.size(), buffer_expected.size()));
    end
  endtask

  // Port A: the fill writes every word of both pages once and the copy reads every word of the page
  // in use once and writes it into the spare page on the next cycle, 256 accesses each. A table
  // write takes one access with its slot's half in the mask. No other cycle enables port A once the
  // lane's clk_d4 reset register has released. In reset port A writes the fill's first word, as
  // revision 2 did; those accesses are counted apart.
  typedef struct {
    logic       page;
    logic [7:0] slot;
    logic [10:0] entry;
  } slot_write_t;

  logic          port_a_checking = 1'b0;
  logic          copy_expected = 1'b0;
  logic          copy_page;
  int            fill_accesses = 0;
  int            copy_accesses = 0;
  int            write_accesses = 0;
  int            port_b_reads = 0;
  int            reset_accesses = 0;
  int            fill_words[int];
  int            copy_reads[int];
  int            copy_writes[int];
  int            copy_last_read = -1;
  slot_write_t   writes_expected[$];

  always @(negedge clk_d4) begin
    logic [8:0]  address;
    logic [31:0] mask;
    logic [31:0] data;
    int pair;
    if (port_a_checking) begin
      checks++;
      address = dut.u_slot_control.a_address;
      mask = dut.u_slot_control.a_bit_mask;
      data = dut.u_slot_control.a_write_data;
      pair = address[6:0];
      if (dut.reset_d4_n !== 1'b1) begin
        reset_accesses += dut.u_slot_control.a_enable === 1'b1;
      end else if (dut.u_slot_control.a_enable === 1'b1) begin
        if (address[7] !== 1'b0) begin
          fail($sformatf("port A accessed unused word %03h", address));
        end
        if (table_busy === 1'b1 && !copy_expected) begin
          fill_accesses++;
          fill_words[address]++;
          if (dut.u_slot_control.a_write !== 1'b1 || mask !== PAIR_MASK
              || (data & mask) !== pair_word(default_entry({pair[6:0], 1'b1}), default_entry({pair[6:0], 1'b0}))) begin
            fail($sformatf("fill wrote %08h with mask %08h at %03h", data, mask, address));
          end
        end else if (table_busy === 1'b1) begin
          copy_accesses++;
          if (dut.u_slot_control.a_write === 1'b0) begin
            copy_reads[address]++;
            copy_last_read = address;
            if (address[8] !== ~copy_page) begin
              fail($sformatf("copy read %03h of the spare page", address));
            end
          end else begin
            copy_writes[address]++;
            if (address[8] !== copy_page || copy_last_read != {~copy_page, address[7:0]}) begin
              fail($sformatf("copy wrote %03h after reading %03h", address, copy_last_read));
            end
            if (mask !== PAIR_MASK || (data & mask) !== (dut.u_slot_control.a_read_data & mask)) begin
              fail($sformatf("copy wrote %08h with mask %08h, read %08h", data, mask, dut.u_slot_control.a_read_data));
            end
            copy_last_read = -1;
          end
        end else if (writes_expected.size() == 0) begin
          fail($sformatf("port A enabled at %03h while idle", address));
        end else begin
          slot_write_t expected;
          expected = writes_expected.pop_front();
          write_accesses++;
          if (dut.u_slot_control.a_write !== 1'b1 || address !== {expected.page, 1'b0, expected.slot[7:1]}
              || mask !== (expected.slot[0] ? ODD_MASK : EVEN_MASK)
              || (data & mask) !== (pair_word(expected.entry, expected.entry) & mask)) begin
            fail($sformatf("table write of slot %0d, page %b: %08h with mask %08h at %03h", expected.slot,
                           expected.page, data, mask, address));
          end
        end
      end else if (dut.u_slot_control.a_enable !== 1'b0) begin
        fail($sformatf("port A enable %b", dut.u_slot_control.a_enable));
      end
    end
  end

  always @(negedge clk_smp) begin
    if (port_a_checking && dut.u_slot_control.b_enable !== 1'b0) begin
      port_b_reads++;
    end
  end

  // Frequency table port A, whose schedule is unchanged: every busy cycle, and one access for each
  // frequency write taken
  logic frequency_checking = 1'b0;
  int   frequency_busy_accesses = 0;
  int   frequency_write_accesses = 0;
  int   frequency_reset_accesses = 0;

  always @(negedge clk_d4) begin
    if (frequency_checking) begin
      checks++;
      if (dut.reset_d4_n !== 1'b1) begin
        frequency_reset_accesses += dut.u_frequency_table.a_enable === 1'b1;
      end else if (table_busy === 1'b1) begin
        if (dut.u_frequency_table.a_enable !== 1'b1) begin
          fail("frequency table port A idle in a busy cycle");
        end
        frequency_busy_accesses++;
      end else if (dut.u_frequency_table.a_enable === 1'b1) begin
        if (frequency_expected.size() == 0) begin
          fail($sformatf("frequency table port A enabled at %03h while idle", dut.u_frequency_table.a_address));
        end else begin
          frequency_write_t expected;
          expected = frequency_expected.pop_front();
          frequency_write_accesses++;
          if (dut.u_frequency_table.a_write !== 1'b1 || dut.u_frequency_table.a_address !== {expected.page, expected.subchannel}
              || dut.u_frequency_table.a_write_data !== expected.word) begin
            fail($sformatf("frequency write %08h at %03h, expected %08h at %03h", dut.u_frequency_table.a_write_data,
                           dut.u_frequency_table.a_address, expected.word, {expected.page, expected.subchannel}));
          end
        end
      end else if (dut.u_frequency_table.a_enable !== 1'b0) begin
        fail($sformatf("frequency table port A enable %b", dut.u_frequency_table.a_enable));
      end
    end
  end

  task automatic test_frequency_writes();
    frequency_checking = 1'b1;
    table_traffic();
    frequency_checking = 1'b0;
    $display("frequency table port A: %0d busy, %0d write accesses, %0d in reset", frequency_busy_accesses,
             frequency_write_accesses, frequency_reset_accesses);
    if (frequency_busy_accesses != 4 * 2 * PAIRS || frequency_write_accesses != 2 * FREQUENCY_WRITES
        || frequency_expected.size() != 0) begin
      fail($sformatf("%0d busy and %0d write accesses, expected %0d and %0d", frequency_busy_accesses,
                     frequency_write_accesses, 4 * 2 * PAIRS, 2 * FREQUENCY_WRITES));
    end
  endtask

  // Table traffic for the access and clock gate runs: a write held through the fill, writes while
  // idle, a copy with a write held through it, more writes, and idle cycles between them
  localparam int IDLE_CYCLES = 40;
  localparam int IDLE_WRITES = 6;
  localparam logic [7:0] WRITE_SLOTS[IDLE_WRITES] = '{8'd0, 8'd1, 8'd2, 8'd77, 8'd254, 8'd255};
  localparam int FREQUENCY_WRITES = 2;
  localparam logic [7:0] FREQUENCY_SUBCHANNELS[FREQUENCY_WRITES] = '{8'd5, 8'd200};

  typedef struct {
    logic        page;
    logic [7:0]  subchannel;
    logic [31:0] word;
  } frequency_write_t;

  int idle_writes_taken = 0;
  int copies_taken = 0;
  frequency_write_t frequency_expected[$];

  task automatic idle_writes(logic page);
    for (int index = 0; index < IDLE_WRITES; index++) begin
      slot_write_t expected;
      expected.page = page;
      expected.slot = WRITE_SLOTS[index];
      expected.entry = map_entry(page, WRITE_SLOTS[index]);
      writes_expected.push_back(expected);
      write_slot(page, WRITE_SLOTS[index], expected.entry);
      idle_writes_taken++;
      repeat (index) @(negedge clk_d4);
    end
    for (int index = 0; index < FREQUENCY_WRITES; index++) begin
      frequency_write_t expected;
      expected.page = page;
      expected.subchannel = FREQUENCY_SUBCHANNELS[index];
      expected.word = {FREQUENCY_SUBCHANNELS[index] + 8'd1, 24'(24'h01_2345 * (index + 1))};
      frequency_expected.push_back(expected);
      table_select = 1'b1;
      table_page = page;
      table_address = expected.subchannel;
      table_data = expected.word;
      table_write = 1'b1;
      @(negedge clk_d4);
      table_write = 1'b0;
      idle_writes_taken++;
    end
  endtask

  task automatic table_traffic();
    valid_mute = 1'b1;
    valid_port = LANE_INDEX;
    table_page = 1'b0;
    fork
      leave_reset();
      busy_write_phase();
    join
    repeat (IDLE_CYCLES) @(negedge clk_d4);
    idle_writes(1'b1);
    repeat (IDLE_CYCLES) @(negedge clk_d4);

    // Copy of page 0 into page 1
    copy_page = 1'b1;
    copy_expected = 1'b1;
    table_copy = 1'b1;
    table_page = 1'b1;
    @(negedge clk_d4);
    table_copy = 1'b0;
    copies_taken++;
    @(negedge clk_d4);
    busy_write_phase();
    repeat (IDLE_CYCLES) @(negedge clk_d4);
    copy_expected = 1'b0;
    idle_writes(1'b0);
    repeat (IDLE_CYCLES) @(negedge clk_d4);
  endtask

  task automatic test_control_writes();
    port_a_checking = 1'b1;
    table_traffic();
    port_a_checking = 1'b0;
    $display("port A: %0d fill, %0d copy, %0d table write accesses, %0d in reset", fill_accesses, copy_accesses,
             write_accesses, reset_accesses);
    if (fill_accesses != 2 * PAIRS || fill_words.size() != 2 * PAIRS) begin
      fail($sformatf("fill: %0d port A accesses to %0d words, expected %0d to %0d", fill_accesses, fill_words.size(),
                     2 * PAIRS, 2 * PAIRS));
    end
    foreach (fill_words[address]) begin
      if (fill_words[address] != 1) begin
        fail($sformatf("fill wrote %03h %0d times", address, fill_words[address]));
      end
    end
    if (copy_accesses != 2 * PAIRS || copy_reads.size() != PAIRS || copy_writes.size() != PAIRS) begin
      fail($sformatf("copy: %0d port A accesses, %0d words read and %0d written, expected %0d, %0d and %0d",
                     copy_accesses, copy_reads.size(), copy_writes.size(), 2 * PAIRS, PAIRS, PAIRS));
    end
    foreach (copy_reads[address]) begin
      if (copy_reads[address] != 1) begin
        fail($sformatf("copy read %03h %0d times", address, copy_reads[address]));
      end
    end
    foreach (copy_writes[address]) begin
      if (copy_writes[address] != 1) begin
        fail($sformatf("copy wrote %03h %0d times", address, copy_writes[address]));
      end
    end
    if (write_accesses != 2 * IDLE_WRITES || writes_expected.size() != 0) begin
      fail($sformatf("%0d table write accesses, %0d writes not seen", write_accesses, writes_expected.size()));
    end
    if (port_b_reads != 0) begin
      fail($sformatf("%0d port B reads while no frame ran", port_b_reads));
    end
  endtask

  // Clock pulses at the gated banks: the probe's hold and launch registers take one edge a frame, at
  // bins 7 and 31 of the lane's bin register, and the table port's request registers one edge for
  // each request taken, the data register for each write taken
  localparam logic [7:0] HOLD_BIN = 8'd7;
  localparam logic [7:0] LAUNCH_BIN = 8'd31;
  // Input time stage: the write state is taken as bin 0 is written (edge 13), the read state as slot
  // 0 is addressed (edge 10) and the slot tag as slot 0 leaves (edge 16), each one edge after its count
  localparam logic [7:0] WRITE_STATE_BIN = 8'd11;
  localparam logic [7:0] READ_STATE_BIN = 8'd9;
  localparam logic [7:0] TAG_BIN = 8'd15;

  logic       pulses_checking = 1'b0;
  logic [7:0] lane_bin = 8'd0;
  int         hold_pulses = 0;
  int         launch_pulses = 0;
  int         hold_edges = 0;
  int         launch_edges = 0;
  int         request_pulses = 0;
  int         write_state_pulses = 0;
  int         read_state_pulses = 0;
  int         tag_pulses = 0;
  int         write_state_edges = 0;
  int         read_state_edges = 0;
  int         tag_edges = 0;
  int         data_pulses = 0;

  always @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      lane_bin <= 8'd0;
    end else begin
      lane_bin <= frame_bin;
      if (pulses_checking) begin
        hold_edges += lane_bin == HOLD_BIN;
        launch_edges += lane_bin == LAUNCH_BIN;
        write_state_edges += lane_bin == WRITE_STATE_BIN;
        read_state_edges += lane_bin == READ_STATE_BIN;
        tag_edges += lane_bin == TAG_BIN;
      end
    end
  end

  always @(posedge dut.u_probe.u_hold_gate.clk_gated) begin
    if (pulses_checking) begin
      hold_pulses++;
      if (clk_smp !== 1'b1 || lane_bin !== HOLD_BIN) begin
        fail($sformatf("hold gate pulse at bin %0d", lane_bin));
      end
    end
  end

  always @(posedge dut.u_probe.u_launch_gate.clk_gated) begin
    if (pulses_checking) begin
      launch_pulses++;
      if (clk_smp !== 1'b1 || lane_bin !== LAUNCH_BIN) begin
        fail($sformatf("launch gate pulse at bin %0d", lane_bin));
      end
    end
  end

  always @(posedge dut.u_input_time_stage.u_write_gate.clk_gated) begin
    if (pulses_checking) begin
      write_state_pulses++;
      if (clk_smp !== 1'b1 || lane_bin !== WRITE_STATE_BIN) begin
        fail($sformatf("write state gate pulse at bin %0d", lane_bin));
      end
    end
  end

  always @(posedge dut.u_input_time_stage.u_control_gate.clk_gated) begin
    if (pulses_checking) begin
      read_state_pulses++;
      if (clk_smp !== 1'b1 || lane_bin !== READ_STATE_BIN) begin
        fail($sformatf("read state gate pulse at bin %0d", lane_bin));
      end
    end
  end

  always @(posedge dut.u_input_time_stage.u_tag_gate.clk_gated) begin
    if (pulses_checking) begin
      tag_pulses++;
      if (clk_smp !== 1'b1 || lane_bin !== TAG_BIN) begin
        fail($sformatf("slot tag gate pulse at bin %0d", lane_bin));
      end
    end
  end

  // The request gate is open while the lane's clk_d4 reset register holds reset, one edge after
  // rst_d4_n, so pulses count from the edge after that register has released
  logic lane_d4_released = 1'b0;

  always @(posedge clk_d4) begin
    lane_d4_released <= rst_d4_n;
  end

  always @(posedge dut.u_table_port.u_request_gate.clk_gated) begin
    if (pulses_checking && lane_d4_released) begin
      request_pulses++;
      if (clk_d4 !== 1'b1 || !(table_write === 1'b1 || table_copy === 1'b1) || table_busy !== 1'b0) begin
        fail($sformatf("request gate pulse with write %b, copy %b, busy %b", table_write, table_copy, table_busy));
      end
    end
  end

  always @(posedge dut.u_table_port.u_data_gate.clk_gated) begin
    if (pulses_checking) begin
      data_pulses++;
      if (clk_d4 !== 1'b1 || table_write !== 1'b1 || table_busy !== 1'b0) begin
        fail($sformatf("data gate pulse with write %b, busy %b", table_write, table_busy));
      end
    end
  end

  // The model of the lane's bin register runs from the second edge after the clk_smp reset
  task automatic test_gate_pulses();
    fork
      table_traffic();
      begin
        wait (rst_smp_n === 1'b1);
        repeat (2) @(negedge clk_smp);
        pulses_checking = 1'b1;
      end
    join
    pulses_checking = 1'b0;
    if (hold_edges < 16 || hold_pulses != hold_edges || launch_pulses != launch_edges) begin
      fail($sformatf("%0d hold and %0d launch pulses, expected %0d and %0d", hold_pulses, launch_pulses, hold_edges,
                     launch_edges));
    end
    if (write_state_pulses != write_state_edges || read_state_pulses != read_state_edges || tag_pulses != tag_edges) begin
      fail($sformatf("%0d write state, %0d read state and %0d slot tag pulses, expected %0d, %0d and %0d",
                     write_state_pulses, read_state_pulses, tag_pulses, write_state_edges, read_state_edges, tag_edges));
    end
    if (request_pulses != idle_writes_taken + copies_taken || data_pulses != idle_writes_taken) begin
      fail($sformatf("%0d request and %0d data pulses, expected %0d and %0d", request_pulses, data_pulses,
                     idle_writes_taken + copies_taken, idle_writes_taken));
    end
  endtask

  // Reset fill ending early in a running frame. A frame runs only when the fill had ended at its
  // edge 0, so the frame in which the fill ends sends no valid slot and the next one is the first.
  // The fill ends at the 513th clk_d4 edge after the release edge, 2052 clk_smp edges on, and the
  // release goes at the bin that puts the end at FILL_END_BIN. From an end at bins 1 to 9 fill_done
  // reaches frame_go by edge 11, before the write state takes frame_go at edge 12, so a frame_go that
  // loaded on every edge instead of at edge 0 would run that frame.
  localparam logic [7:0] FILL_END_BIN = 8'd4;
  localparam logic [7:0] FILL_END_FIRST = 8'd1;
  localparam logic [7:0] FILL_END_LAST = 8'd9;
  localparam logic [7:0] RELEASE_BIN = FILL_END_BIN - 8'(4 * (FIRST_D4_EDGE + FILL_CYCLES - 1));
  localparam int SLOT_LEAVE_EDGE = 16;
  localparam int FILL_FRAME_RUNS = 4;

  logic fill_frame_checking = 1'b0;
  int   first_run_frame;
  int   first_valid_frame = -1;
  int   first_valid_slot = -1;
  int   valid_by_frame[int];

  // Slot t of frame f leaves at edge 256 * (f + 1) + t + 16, and the timer does not wrap in this run
  always @(negedge clk_smp) begin
    int leave_edge;
    int slot_frame;
    int slot;
    if (fill_frame_checking) begin
      checks++;
      leave_edge = 256 * frame_number + frame_bin - 256 - SLOT_LEAVE_EDGE;
      slot_frame = leave_edge / 256;
      slot = leave_edge % 256;
      if (slot_valid === 1'b1) begin
        if (!valid_by_frame.exists(slot_frame)) begin
          valid_by_frame[slot_frame] = 0;
        end
        valid_by_frame[slot_frame]++;
        if (first_valid_frame < 0) begin
          first_valid_frame = slot_frame;
          first_valid_slot = slot;
        end
      end
      if (slot_valid !== (slot_frame >= first_run_frame)) begin
        fail($sformatf("slot %0d of frame %0d with slot_valid %b, where frame %0d is the first to run", slot,
                       slot_frame, slot_valid, first_run_frame));
      end
    end
  end

  task automatic test_fill_frame();
    logic [7:0]  fill_end_bin;
    logic [15:0] fill_end_frame;
    int          run_valid_slots = 0;
    valid_mute = 1'b1;
    valid_port = LANE_INDEX;
    frame_run = 1'b1;

    // clk_smp side released two clk_d4 edges before the clk_d4 side
    @(posedge clk_d4);
    while (frame_bin != RELEASE_BIN - 8'd8) begin
      @(posedge clk_d4);
    end
    rst_smp_n <= 1'b1;
    repeat (2) @(posedge clk_d4);
    rst_d4_n <= 1'b1;
    @(negedge clk_smp);
    slot_checking = 1'b1;

    wait (table_busy === 1'b0);
    fill_end_bin = frame_bin;
    fill_end_frame = frame_number;
    if (fill_end_bin < FILL_END_FIRST || fill_end_bin > FILL_END_LAST) begin
      fail($sformatf("fill ended at bin %0d, outside bins %0d to %0d", fill_end_bin, FILL_END_FIRST, FILL_END_LAST));
    end
    first_run_frame = fill_end_frame + 1;
    fill_frame_checking = 1'b1;

    // Until the last slot of the last frame checked has left
    while (frame_number != first_run_frame + FILL_FRAME_RUNS + 1 || frame_bin != 8'(SLOT_LEAVE_EDGE - 1)) begin
      @(negedge clk_smp);
    end
    @(negedge clk_smp);
    fill_frame_checking = 1'b0;

    foreach (valid_by_frame[frame]) begin
      if (frame >= first_run_frame) begin
        run_valid_slots += valid_by_frame[frame];
      end
    end
    $display("fill ended at bin %0d of frame %0d; first valid slot %0d of frame %0d", fill_end_bin, fill_end_frame,
             first_valid_slot, first_valid_frame);
    $display("%0d valid slots, %0d of them in frames %0d to %0d", valid_slots, run_valid_slots, first_run_frame,
             first_run_frame + FILL_FRAME_RUNS - 1);
    if (first_valid_frame != first_run_frame || first_valid_slot != 0) begin
      fail($sformatf("first valid slot %0d of frame %0d, expected slot 0 of frame %0d", first_valid_slot,
                     first_valid_frame, first_run_frame));
    end
    for (int frame = first_run_frame; frame < first_run_frame + FILL_FRAME_RUNS; frame++) begin
      if (!valid_by_frame.exists(frame) || valid_by_frame[frame] != 256) begin
        fail($sformatf("frame %0d sent %0d valid slots", frame,
                       valid_by_frame.exists(frame) ? valid_by_frame[frame] : 0));
      end
    end
    if (valid_slots != 256 * FILL_FRAME_RUNS) begin
      fail($sformatf("%0d valid slots in all, expected %0d", valid_slots, 256 * FILL_FRAME_RUNS));
    end
  endtask

  // Phase accumulator write-back across held counts. Where the timer holds its count, the NCO
  // reads a subchannel again on every held edge but writes it back only once, and the probe's
  // capture and hold registers each take one edge a frame (the probe watches subchannel 0). Port A is watched in the middle of each clk_smp cycle, and its
  // writes are grouped into frames by the write-back address, which steps from 0 to 255 once a frame
  // whether the frame runs or not.
  localparam int HELD_RUN_FRAMES = 8;
  localparam int HELD_IDLE_FRAMES = 2;
  localparam int HOLDS = 8;

  // Frame after the first to run, bin and held edges of each hold, in time order. The NCO reads
  // subchannel s at bin s + 3, so a hold at bin 2 repeats the read of subchannel 255 and one at bin 3
  // that of subchannel 0, either side of the write-back frame's wrap.
  localparam int HOLD_FRAMES[HOLDS] = '{1, 2, 3, 4, 4, 5, 6, 6};
  localparam logic [7:0] HOLD_BINS[HOLDS] = '{8'd40, 8'd131, 8'd222, 8'd9, 8'd170, 8'd2, 8'd3, 8'd255};
  localparam int HOLD_EDGES[HOLDS] = '{1, 2, 3, 3, 1, 2, 3, 2};

  logic write_back_checking = 1'b0;
  logic outputs_checking = 1'b0;
  logic write_frame_open = 1'b0;
  int   previous_write_address = -1;
  int   last_written_address = -1;
  int   frame_writes[256];
  int   frame_repeats = 0;
  int   written_frames = 0;
  int   idle_frames_before = 0;
  int   idle_frames_after = 0;
  int   address_repeats = 0;
  int   held_edges = 0;
  int   frame_hold_pulses = 0;
  int   frame_capture_pulses = 0;

  function automatic void close_write_frame();
    int total = 0;
    int misses = 0;
    foreach (frame_writes[address]) begin
      total += frame_writes[address];
      misses += frame_writes[address] != 1;
    end
    if (total == 0) begin
      if (written_frames == 0) begin
        idle_frames_before++;
      end else begin
        idle_frames_after++;
      end
    end else begin
      written_frames++;
      $display("write-back frame %0d: %0d writes, %0d held edges", written_frames, total, frame_repeats);
      if (idle_frames_after > 0) begin
        fail("write-back frame after an idle one");
      end
      foreach (frame_writes[address]) begin
        if (frame_writes[address] != 1) begin
          fail($sformatf("write-back frame %0d wrote subchannel %0d %0d times", written_frames, address,
                         frame_writes[address]));
        end
      end
      if (frame_hold_pulses != 1 || frame_capture_pulses != 1) begin
        fail($sformatf("write-back frame %0d: %0d probe hold and %0d capture pulses, expected 1 each", written_frames,
                       frame_hold_pulses, frame_capture_pulses));
      end
    end
    frame_writes = '{default: 0};
    frame_repeats = 0;
    frame_hold_pulses = 0;
    frame_capture_pulses = 0;
  endfunction

  always @(negedge clk_smp) begin
    int address;
    if (write_back_checking) begin
      checks++;
      if ($isunknown({dut.u_phase_accumulator.a_enable, dut.u_phase_accumulator.a_address})) begin
        fail($sformatf("phase accumulator port A enable %b, address %h", dut.u_phase_accumulator.a_enable,
                       dut.u_phase_accumulator.a_address));
      end else begin
        address = dut.u_phase_accumulator.a_address;
        if (address == previous_write_address) begin
          address_repeats++;
          frame_repeats++;
        end else if (previous_write_address >= 0 && address != (previous_write_address + 1) % 256) begin
          fail($sformatf("write-back address went from %0d to %0d", previous_write_address, address));
        end
        if (address == 0 && previous_write_address == 255) begin
          if (write_frame_open) begin
            close_write_frame();
          end
          write_frame_open = 1'b1;
        end
        if (dut.u_phase_accumulator.a_enable === 1'b1) begin
          if (address == last_written_address) begin
            fail($sformatf("subchannel %0d written back twice in a row", address));
          end
          last_written_address = address;
          if (write_frame_open) begin
            frame_writes[address]++;
          end
        end
        previous_write_address = address;
      end
    end
  end

  always @(posedge dut.u_probe.u_hold_gate.clk_gated) begin
    if (write_back_checking && write_frame_open) begin
      frame_hold_pulses++;
    end
  end

  always @(posedge dut.u_probe.u_capture_gate.clk_gated) begin
    if (write_back_checking && write_frame_open) begin
      frame_capture_pulses++;
    end
  end

  // Lane outputs stay known
  always @(negedge clk_smp) begin
    if (outputs_checking) begin
      checks++;
      if ($isunknown({beat_data, beat_sof, beat_config, beat_valid, frame_mismatch, slot_data, slot_bin, slot_port,
                      slot_mute, slot_tag, slot_valid, table_busy, probe_phase, scan_out})) begin
        fail($sformatf("unknown output: slot valid %b, mute %b, port %b, bin %h, tag %h, data %h, probe %h, mismatch %b",
                       slot_valid, slot_mute, slot_port, slot_bin, slot_tag, slot_data, probe_phase, frame_mismatch));
      end
    end
  end

  // The count is held at the rising edge that samples the bin, so the lane takes that bin on
  // HOLD_EDGES more edges. Frames run from the timer's bin 0, and the write-back of the last idle
  // frame ends at bin 6 of the frame after.
  task automatic test_held_count();
    int first_frame;
    valid_mute = 1'b1;
    valid_port = LANE_INDEX;
    frame_writes = '{default: 0};
    leave_reset();
    outputs_checking = 1'b1;
    wait_idle();
    write_back_checking = 1'b1;
    run_frames(1, 1'b0, 1'b0);

    while (frame_bin != 8'd255) begin
      @(negedge clk_smp);
    end
    frame_run = 1'b1;
    first_frame = frame_number + 1;

    for (int index = 0; index < HOLDS; index++) begin
      @(posedge clk_smp);
      while (frame_number != first_frame + HOLD_FRAMES[index] || frame_bin != HOLD_BINS[index]) begin
        @(posedge clk_smp);
      end
      bin_hold = HOLD_EDGES[index];
      held_edges += HOLD_EDGES[index];
    end

    while (frame_number != first_frame + HELD_RUN_FRAMES - 1 || frame_bin != 8'd255) begin
      @(negedge clk_smp);
    end
    frame_run = 1'b0;
    while (frame_number != first_frame + HELD_RUN_FRAMES + HELD_IDLE_FRAMES || frame_bin != 8'd10) begin
      @(negedge clk_smp);
    end
    write_back_checking = 1'b0;
    outputs_checking = 1'b0;

    $display("%0d write-back frames, %0d idle before and %0d after; %0d held edges, %0d write-back address repeats",
             written_frames, idle_frames_before, idle_frames_after, held_edges, address_repeats);
    if (written_frames != HELD_RUN_FRAMES || idle_frames_before < 1 || idle_frames_after != HELD_IDLE_FRAMES) begin
      fail($sformatf("%0d write-back frames, %0d idle after them, expected %0d and %0d", written_frames,
                     idle_frames_after, HELD_RUN_FRAMES, HELD_IDLE_FRAMES));
    end
    if (address_repeats != held_edges) begin
      fail($sformatf("write-back address repeated on %0d edges, %0d held", address_repeats, held_edges));
    end
    if (valid_slots < HELD_RUN_FRAMES * 256) begin
      fail($sformatf("%0d valid slots seen", valid_slots));
    end
  endtask

  initial begin
    string test_name;
    fork
      watchdog();
    join_none

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "reset_release";
    end
    case (test_name)
      "reset_release": test_reset_release();
      "busy_writes": test_busy_writes();
      "idle_mute": test_idle_mute();
      "control_reads": test_control_reads();
      "control_writes": test_control_writes();
      "frequency_writes": test_frequency_writes();
      "gate_pulses": test_gate_pulses();
      "stage_gate_pulses": test_gate_pulses();
      "fill_frame": test_fill_frame();
      "held_count": test_held_count();
      default: fail($sformatf("no test %s", test_name));
    endcase

    $display("lane_tb +test=%s: %0d checks", test_name, checks);
    if (checks == 0) begin
      fail("nothing was checked");
    end
    if (error_count == 0) begin
      $display("PASS lane_tb");
    end else begin
      $error("%0d errors", error_count);
      $display("FAIL lane_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
