// Reference model of altair_cgt, frames in and frames out
package cgt_model_pkg;

  // rotator coefficient width, equal to the design's COEF_WIDTH
  localparam int COEF_WIDTH = 16;

  localparam int FRAME_CYCLES = 256;
  localparam int LATENCY_CYCLES = 536;
  localparam int TABLE_CYCLES = 2048;
  localparam int RESET_RELEASE_CYCLES = 40;

  // Margins around events whose exact cycle the specification leaves to the design. The bench
  // keeps its own stimulus out of these windows, and the model reports a stimulus that falls in one.
  localparam int TABLE_SLACK_CYCLES = 64;
  localparam int FLIP_SLACK_CYCLES = 16;
  localparam int SELECT_SLACK_CYCLES = 8;
  localparam int CUT_MARGIN_CYCLES = 24;

  // a status word may show its counters and flags from this window around its input frame
  localparam int STATUS_WINDOW_BEFORE = 256;
  localparam int STATUS_WINDOW_AFTER = 792;

  // Edges at which the counters take their events: after a beat's capture, after a moved frame's
  // start, and after edge t or k of the frame that counts slot t or output location k
  localparam int PORT0_COUNT_EDGE = 4;
  localparam int FOREIGN_COUNT_EDGE = 8;
  localparam int MISMATCH_COUNT_EDGE = 3;
  localparam int MOVE_COUNT_EDGE = 2;
  localparam int COLLISION_COUNT_EDGE = 18;
  localparam int TAG_COUNT_EDGE = 22;

  // clear edge after the capture of a clear beat, and the status load edge of a frame
  localparam int CLEAR_EDGE = 8;
  localparam int STATUS_LOAD_EDGE = 16;

  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_COMMIT = 2;
  localparam int OPCODE_PROBE = 3;
  localparam int OPCODE_STATUS = 4;
  localparam int OPCODE_CLEAR = 5;

  localparam int TABLE_SLOT = 0;
  localparam int TABLE_FREQUENCY = 1;

  typedef struct {
    bit          valid;
    bit          sof;
    bit          configuration;
    logic [95:0] data;
  } beat_t;

  typedef struct {
    int          valid;
    bit          check;
    bit          sof;
    logic [23:0] bin_low;
    logic [23:0] bin_high;
    bit          status;
    int          seq;
    int          beat;
  } expect_t;

  // CRC-16/CCITT over the low COUNT bits, most significant first
  function automatic logic [15:0] crc16(logic [79:0] message, int count);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [95:0] config_beat(int opcode, int lane, int table_select, int address,
                                               logic [31:0] data);
    logic [95:0] beat;
    beat = '0;
    beat[95:92] = opcode[3:0];
    beat[91:90] = lane[1:0];
    beat[89] = table_select[0];
    beat[87:80] = address[7:0];
    beat[79:48] = data;
    beat[15:0] = crc16(beat[95:16], 80);
    return beat;
  endfunction

  function automatic logic [31:0] slot_word(int mute, int port, int source);
    logic [31:0] word;
    word = '0;
    word[10] = mute[0];
    word[9:8] = port[1:0];
    word[7:0] = source[7:0];
    return word;
  endfunction

  function automatic logic [31:0] frequency_word(int bin, logic [23:0] increment);
    return {bin[7:0], increment};
  endfunction

  function automatic string sample_text(logic [23:0] sample);
    return $sformatf("(%0d,%0d)", $signed(sample[23:12]), $signed(sample[11:0]));
  endfunction

  class cgt_rotator;
    int width;
    int rom[1024];
    int saturations;

    function new(int coef_width);
      real amplitude;
      real value;
      width = coef_width;
      saturations = 0;
      amplitude = real'((1 << (coef_width - 1)) - 1);
      for (int i = 0; i < 1024; i++) begin
        value = amplitude * $sin(2.0 * 3.14159265358979323846 * (real'(i) + 0.5) / 4096.0);
        // every entry is positive, so this rounds half away from zero
        rom[i] = int'($floor(value + 0.5));
      end
    endfunction

    function void coefficients(logic [23:0] phase, output int sine, output int cosine);
      int quadrant;
      int index;
      quadrant = int'(phase[23:22]);
      index = int'(phase[21:12]);
      case (quadrant)
        0: begin
          sine = rom[index];
          cosine = rom[1023 - index];
        end
        1: begin
          sine = rom[1023 - index];
          cosine = -rom[index];
        end
        2: begin
          sine = -rom[index];
          cosine = -rom[1023 - index];
        end
        default: begin
          sine = -rom[1023 - index];
          cosine = rom[index];
        end
      endcase
    endfunction

    function logic [11:0] saturate(longint value);
      if (value > 2047) begin
        return 12'h7FF;
      end
      if (value < -2048) begin
        return 12'h800;
      end
      return value[11:0];
    endfunction

    function logic [23:0] rotate(logic [23:0] sample, logic [23:0] phase);
      longint in_i;
      longint in_q;
      longint out_i;
      longint out_q;
      longint half;
      int sine;
      int cosine;
      in_i = longint'($signed(sample[23:12]));
      in_q = longint'($signed(sample[11:0]));
      coefficients(phase, sine, cosine);
      half = longint'(1) << (width - 2);
      out_i = (in_i * longint'(cosine) - in_q * longint'(sine) + half) >>> (width - 1);
      out_q = (in_i * longint'(sine) + in_q * longint'(cosine) + half) >>> (width - 1);
      if (out_i > 2047 || out_i < -2048 || out_q > 2047 || out_q < -2048) begin
        saturations++;
      end
      return {saturate(out_i), saturate(out_q)};
    endfunction
  endclass

  // A counter as a list of counting events in clk_smp edges, saturating at LIMIT
  class cgt_counter;
    string name;
    int limit;
    int base;
    int base_edge;
    int events[$];
    int clears[$];
    int unknown_from;
    int known_from;
    // counts the event of its clear edge in the new count (the parser's counters)
    bit keeps_clear_event;

    function new(string counter_name, int counter_limit);
      name = counter_name;
      limit = counter_limit;
      clear(0);
    endfunction

    function void clear(int cycle);
      base = 0;
      base_edge = cycle;
      events.delete();
      clears.delete();
      unknown_from = -1;
      known_from = -1;
    endfunction

    // a clear beat: the count starts again at the clear edge, and the events before it are lost
    function void clear_at(int cycle);
      clears.push_back(cycle);
    endfunction

    // the last clear at or before the edge, else -1
    function int last_clear(int cycle);
      int found;
      found = -1;
      foreach (clears[i]) begin
        if (clears[i] <= cycle && clears[i] > base_edge && clears[i] > found) begin
          found = clears[i];
        end
      end
      return found;
    endfunction

    // the edge after which the events in the count at an edge were taken
    function int count_start(int cycle);
      if (last_clear(cycle) < 0) begin
        return base_edge;
      end
      return keeps_clear_event ? last_clear(cycle) - 1 : last_clear(cycle);
    endfunction

    function bit cleared_in(int window_start, int window_end);
      foreach (clears[i]) begin
        if (clears[i] > window_start && clears[i] <= window_end) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // events taken after one edge and up to another
    function int taken(int after, int cycle);
      int count;
      count = 0;
      foreach (events[i]) begin
        if (events[i] > after && events[i] <= cycle) begin
          count++;
        end
      end
      return count;
    endfunction

    function void add(int cycle);
      int position;
      position = events.size();
      while (position > 0 && events[position - 1] > cycle) begin
        position--;
      end
      events.insert(position, cycle);
    endfunction

    function int value_at(int cycle);
      int count;
      int start;
      if (unknown_at(cycle)) begin
        return -1;
      end
      count = last_clear(cycle) >= 0 ? 0 : base;
      start = count_start(cycle);
      foreach (events[i]) begin
        if (events[i] > start && events[i] <= cycle) begin
          count++;
        end
      end
      if (count > limit) begin
        count = limit;
      end
      return count;
    endfunction

    function int final_value();
      return value_at(32'h7FFF_FFFF);
    endfunction

    // the counter is monotonic, so every value between the two ends is taken in the window
    function bit allows(int value, int window_start, int window_end);
      int low;
      int high;
      low = value_at(window_start);
      high = value_at(window_end);
      if (low < 0 || high < 0) begin
        return 1;
      end
      return value >= low && value <= high;
    endfunction

    function void set_unknown(int cycle);
      if (unknown_from < 0 || (known_from >= 0 && cycle >= known_from)) begin
        unknown_from = cycle;
        known_from = -1;
      end
    endfunction

    // a clear from which every event is known again
    function void known_again(int cycle);
      if (unknown_from >= 0 && cycle > unknown_from) begin
        known_from = cycle;
      end
    endfunction

    function bit unknown_at(int cycle);
      return unknown_from >= 0 && cycle >= unknown_from && (known_from < 0 || cycle < known_from);
    endfunction

    function void rebase(int value, int cycle);
      int kept[$];
      foreach (events[i]) begin
        if (events[i] > cycle) begin
          kept.push_back(events[i]);
        end
      end
      events = kept;
      base = value;
      base_edge = cycle;
      unknown_from = -1;
      known_from = -1;
    endfunction
  endclass

  // A flag as a list of changes: 0, 1, or -1 where the specification allows either
  class cgt_flag;
    string name;
    int edges[$];
    int values[$];

    function new(string flag_name);
      name = flag_name;
      edges.delete();
      values.delete();
    endfunction

    function void truncate(int cycle);
      while (edges.size() > 0 && edges[edges.size() - 1] >= cycle) begin
        void'(edges.pop_back());
        void'(values.pop_back());
      end
    endfunction

    function void set(int cycle, int value);
      int position;
      position = edges.size();
      while (position > 0 && edges[position - 1] > cycle) begin
        position--;
      end
      edges.insert(position, cycle);
      values.insert(position, value);
    endfunction

    function int value_at(int cycle);
      int value;
      value = 0;
      foreach (edges[i]) begin
        if (edges[i] <= cycle) begin
          value = values[i];
        end
      end
      return value;
    endfunction

    function bit allows(int value, int window_start, int window_end);
      int current;
      current = value_at(window_start);
      if (current == value || current < 0) begin
        return 1;
      end
      foreach (edges[i]) begin
        if (edges[i] > window_start && edges[i] <= window_end) begin
          if (values[i] == value || values[i] < 0) begin
            return 1;
          end
        end
      end
      return 0;
    endfunction
  endclass

  // Both tables of every lane, one version
  class cgt_map;
    logic [31:0] slot[4][256];
    logic [31:0] frequency[4][256];

    function void set_default();
      for (int lane = 0; lane < 4; lane++) begin
        for (int index = 0; index < 256; index++) begin
          slot[lane][index] = slot_word(1, lane, index);
          frequency[lane][index] = frequency_word(index, 24'd0);
        end
      end
    endfunction

    function cgt_map copy();
      cgt_map duplicate;
      duplicate = new();
      duplicate.slot = slot;
      duplicate.frequency = frequency;
      return duplicate;
    endfunction
  endclass

  // One input frame of the frame timer and everything derived from it
  class cgt_frame;
    int seq;
    int start;
    int length;
    int number;
    bit lock_frame;
    bit nco_run;
    bit computed;
    cgt_map version;
    logic [23:0] input_sample[4][256];
    logic [23:0] rotated[4][256];
    logic [7:0] destination[4][256];
    logic [23:0] phase[4][256];
    bit phase_unknown[4][256];
    logic [23:0] output_sample[4][256];
    int source[4][256];
    bit output_unknown[4][256];
    int tag_errors;

    function new(int frame_seq, int start_edge, int frame_number);
      seq = frame_seq;
      start = start_edge;
      length = 0;
      number = frame_number & 16'hFFFF;
      lock_frame = 0;
      nco_run = 0;
      computed = 0;
      tag_errors = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int bin = 0; bin < 256; bin++) begin
          input_sample[lane][bin] = '0;
          rotated[lane][bin] = '0;
          destination[lane][bin] = '0;
          phase[lane][bin] = '0;
          phase_unknown[lane][bin] = 0;
          output_sample[lane][bin] = '0;
          source[lane][bin] = -1;
          output_unknown[lane][bin] = 0;
        end
      end
    endfunction

    function int output_start();
      return start + LATENCY_CYCLES;
    endfunction
  endclass

  class cgt_model;
    cgt_rotator rotator;

    // tables
    cgt_map in_use;
    cgt_map spare;
    cgt_map pending_map;
    bit pending;
    int pending_frame;
    bit copy_armed;
    int copy_frame;

    // reset and fill
    bit in_reset;
    int reset_edge;
    int release_edge;

    // frame timer
    bit locked;
    bit armed;
    bit sync_in_traffic;
    cgt_frame current;
    int next_seq;
    bit candidate_valid;
    int candidate_edge;

    // NCO
    bit nco_started;
    int first_seq[$];
    bit first_resolved;
    logic [23:0] accumulator[4][256];
    logic [7:0] last_bin[4][256];
    bit accumulator_unknown[4][256];

    // output buffers: tag -1 is a location whose contents the model does not know
    int buffer_tag[4][2][256];
    logic [23:0] buffer_sample[4][2][256];
    int buffer_source[4][2][256];

    cgt_frame frames[$];

    // output windows whose data and sof the specification leaves open
    int skip_from[$];
    int skip_to[$];

    // configuration selects
    int select_edges[$];
    int select_values[$];
    int probe_seqs[$];
    int probe_lanes[$];
    int probe_subchannels[$];

    // status counters and flags
    cgt_counter bad_beats;
    cgt_counter dropped_ports;
    cgt_counter rejected_commits;
    cgt_counter dropped_writes;
    cgt_counter tag_errors;
    cgt_counter collisions;
    cgt_counter moves;
    cgt_counter mismatches[4];
    cgt_flag locked_flag;
    cgt_flag busy_flag;
    cgt_flag pending_flag;

    // stimulus that the model can't judge: the bench treats each line as a failure
    string stimulus_errors[$];
    int accepted_commits;

    function new(int coef_width);
      rotator = new(coef_width);
      bad_beats = new("bad beats", 255);
      dropped_ports = new("configuration beats dropped on ports 1 to 3", 255);
      rejected_commits = new("commits rejected", 255);
      dropped_writes = new("table writes dropped", 255);
      bad_beats.keeps_clear_event = 1;
      dropped_ports.keeps_clear_event = 1;
      rejected_commits.keeps_clear_event = 1;
      dropped_writes.keeps_clear_event = 1;
      tag_errors = new("tag errors", 255);
      collisions = new("collisions", 255);
      moves = new("timer moves", 255);
      for (int lane = 0; lane < 4; lane++) begin
        mismatches[lane] = new($sformatf("sof mismatches lane %0d", lane), 15);
      end
      locked_flag = new("locked");
      busy_flag = new("busy");
      pending_flag = new("pending");
      for (int port = 0; port < 4; port++) begin
        for (int page = 0; page < 2; page++) begin
          for (int bin = 0; bin < 256; bin++) begin
            buffer_tag[port][page][bin] = -1;
            buffer_sample[port][page][bin] = '0;
            buffer_source[port][page][bin] = -1;
          end
        end
      end
      accepted_commits = 0;
      next_seq = 0;
      reset_assert(0);
    endfunction

    function void stimulus_error(string text);
      stimulus_errors.push_back(text);
    endfunction

    // Reset clears every register; the SRAM contents stay and are refilled
    function void reset_assert(int cycle);
      in_reset = 1;
      reset_edge = cycle;
      release_edge = -1;
      in_use = new();
      in_use.set_default();
      spare = in_use.copy();
      pending_map = null;
      pending = 0;
      copy_armed = 0;
      locked = 0;
      armed = 0;
      sync_in_traffic = 0;
      current = null;
      candidate_valid = 0;
      nco_started = 0;
      first_seq.delete();
      first_resolved = 0;
      frames.delete();
      skip_from.delete();
      skip_to.delete();
      select_edges.delete();
      select_values.delete();
      select_edges.push_back(cycle);
      select_values.push_back(0);
      probe_seqs.delete();
      probe_lanes.delete();
      probe_subchannels.delete();
      bad_beats.clear(cycle);
      dropped_ports.clear(cycle);
      rejected_commits.clear(cycle);
      dropped_writes.clear(cycle);
      tag_errors.clear(cycle);
      collisions.clear(cycle);
      moves.clear(cycle);
      for (int lane = 0; lane < 4; lane++) begin
        mismatches[lane].clear(cycle);
      end
      locked_flag.truncate(cycle);
      locked_flag.set(cycle, 0);
      busy_flag.truncate(cycle);
      busy_flag.set(cycle, 1);
      pending_flag.truncate(cycle);
      pending_flag.set(cycle, 0);
      // buffer words written before the reset keep their tags, which a complete map rewrites
      next_seq = next_seq + 1000;
    endfunction

    function void reset_release(int cycle);
      in_reset = 0;
      release_edge = cycle;
      busy_flag.set(cycle + TABLE_CYCLES, -1);
      busy_flag.set(cycle + RESET_RELEASE_CYCLES + TABLE_CYCLES + TABLE_SLACK_CYCLES, 0);
    endfunction

    function int fill_end_min();
      return release_edge + TABLE_CYCLES;
    endfunction

    function int fill_end_max();
      return release_edge + RESET_RELEASE_CYCLES + TABLE_CYCLES + TABLE_SLACK_CYCLES;
    endfunction

    // SYNC sampled high at edge n
    function void sync(int cycle);
      if (in_reset) begin
        return;
      end
      armed = 1;
      if (locked) begin
        sync_in_traffic = 1;
        locked_flag.set(cycle, -1);
        skip_from.push_back(cycle);
        skip_to.push_back(32'h7FFF_FFFF);
        tag_errors.set_unknown(cycle);
      end
    endfunction

    // One clk_d4 capture edge with the beats of all four ports
    function void beat(int cycle, beat_t beats[4]);
      int offset;
      int index;
      if (in_reset || release_edge < 0) begin
        return;
      end
      if (locked && current != null) begin
        while (cycle >= current.start + FRAME_CYCLES) begin
          open_frame(current.start + FRAME_CYCLES, current.number + 1, 0);
        end
      end
      if (candidate_valid && cycle > candidate_edge + FRAME_CYCLES) begin
        candidate_valid = 0;
      end

      // sof comparison against the position before this beat can set or move the timer
      if (locked && current != null) begin
        compare_sof(cycle, beats);
      end

      if (beats[0].valid && beats[0].sof) begin
        if (armed) begin
          armed = 0;
          candidate_valid = 0;
          if (sync_in_traffic) begin
            skip_to[skip_to.size() - 1] = cycle + LATENCY_CYCLES;
            sync_in_traffic = 0;
          end
          locked = 1;
          locked_flag.set(cycle, 1);
          open_frame(cycle, 0, 1);
        end else if (locked && cycle != current.start) begin
          if (candidate_valid && cycle == candidate_edge + FRAME_CYCLES) begin
            candidate_valid = 0;
            moves.add(cycle + MOVE_COUNT_EDGE);
            skip_from.push_back(cycle);
            skip_to.push_back(cycle + LATENCY_CYCLES);
            tag_errors.set_unknown(cycle);
            open_frame(cycle, current.number + 1, 0);
          end else begin
            candidate_valid = 1;
            candidate_edge = cycle;
          end
        end
      end
      if (!locked || current == null) begin
        return;
      end
      offset = cycle - current.start;
      index = offset / 4;
      for (int lane = 0; lane < 4; lane++) begin
        if (beats[lane].valid && !beats[lane].configuration && offset % 4 == 0) begin
          for (int part = 0; part < 4; part++) begin
            current.input_sample[lane][4 * index + part] = beats[lane].data[24 * part +: 24];
          end
        end
      end
      if (beats[0].valid && beats[0].configuration) begin
        configure(cycle, beats[0].data);
      end
      for (int lane = 1; lane < 4; lane++) begin
        if (beats[lane].valid && beats[lane].configuration) begin
          dropped_ports.add(cycle + FOREIGN_COUNT_EDGE);
        end
      end
    endfunction

    // A sof off the timer's frame start is a mismatch, and so is a beat at the frame start without
    // one. A beat without sof that lands inside beat 0 but off the timer's beat grid (after a SYNC
    // that moved the divider) has no rule, so the bench must not offer one.
    function void compare_sof(int cycle, beat_t beats[4]);
      int offset;
      offset = cycle - current.start;
      for (int lane = 0; lane < 4; lane++) begin
        if (!beats[lane].valid) begin
          continue;
        end
        if (beats[lane].sof && offset != 0) begin
          mismatches[lane].add(cycle + MISMATCH_COUNT_EDGE);
        end else if (!beats[lane].sof && offset == 0) begin
          mismatches[lane].add(cycle + MISMATCH_COUNT_EDGE);
        end else if (!beats[lane].sof && offset > 0 && offset < 4) begin
          stimulus_error($sformatf("lane %0d beat at edge %0d lies in beat 0 off the timer's grid", lane, cycle));
        end
      end
    endfunction

    // Every status counter starts again at the clear edge. The parser's four hold the events of
    // that edge, and the clk_smp counters hold zero after it. The tag errors that a SYNC or a move
    // left unknown are known again once the clear edge lies a frame past every skip window,
    // because every tag error counted after it then comes from a frame that the model computed.
    function void clear_counters(int cycle);
      bad_beats.clear_at(cycle);
      dropped_ports.clear_at(cycle);
      rejected_commits.clear_at(cycle);
      dropped_writes.clear_at(cycle);
      tag_errors.clear_at(cycle);
      collisions.clear_at(cycle);
      moves.clear_at(cycle);
      for (int lane = 0; lane < 4; lane++) begin
        mismatches[lane].clear_at(cycle);
      end
      if (tag_errors.unknown_from >= 0 && skip_closed(cycle - FRAME_CYCLES)) begin
        tag_errors.known_again(cycle);
      end
    endfunction

    function void configure(int cycle, logic [95:0] data);
      int opcode;
      int lane;
      int table_select;
      int address;
      logic [31:0] word;
      int busy;
      int target;
      int distance;
      opcode = int'(data[95:92]);
      lane = int'(data[91:90]);
      table_select = int'(data[89]);
      address = int'(data[87:80]);
      word = data[79:48];
      if (crc16(data[95:16], 80) != data[15:0]) begin
        bad_beats.add(cycle + PORT0_COUNT_EDGE);
        return;
      end
      busy = busy_flag.value_at(cycle);
      case (opcode)
        OPCODE_WRITE: begin
          if (busy < 0) begin
            stimulus_error($sformatf("table write at edge %0d lies where busy is open", cycle));
          end else if (busy == 1) begin
            dropped_writes.add(cycle + PORT0_COUNT_EDGE);
          end else if (table_select == TABLE_FREQUENCY) begin
            spare.frequency[lane][address] = word;
          end else begin
            spare.slot[lane][address] = word;
          end
        end
        OPCODE_COMMIT: begin
          target = int'(word[15:0]);
          distance = (target - current.number) & 16'hFFFF;
          if (pending || distance < 2 || distance > 32767) begin
            rejected_commits.add(cycle + PORT0_COUNT_EDGE);
          end else if (busy < 0) begin
            stimulus_error($sformatf("commit at edge %0d lies where busy is open", cycle));
          end else if (busy == 1) begin
            rejected_commits.add(cycle + PORT0_COUNT_EDGE);
          end else begin
            pending = 1;
            pending_frame = target;
            pending_map = spare.copy();
            accepted_commits++;
            busy_flag.set(cycle, 1);
            pending_flag.set(cycle, 1);
          end
        end
        OPCODE_PROBE: begin
          probe_seqs.push_back(current.seq);
          probe_lanes.push_back(lane);
          probe_subchannels.push_back(address);
        end
        OPCODE_STATUS: begin
          select_edges.push_back(cycle);
          select_values.push_back(address % 8);
        end
        OPCODE_CLEAR: begin
          clear_counters(cycle + CLEAR_EDGE);
        end
        default: begin
          bad_beats.add(cycle + PORT0_COUNT_EDGE);
        end
      endcase
    endfunction

    function void open_frame(int cycle, int number, bit lock_frame);
      cgt_frame frame;
      bit fill_done;
      bit fill_open;
      if (current != null) begin
        close_frame(current, cycle);
      end
      frame = new(next_seq, cycle, number);
      next_seq++;
      frame.lock_frame = lock_frame;

      // page flip and copy
      if (pending && frame.number == pending_frame) begin
        in_use = pending_map;
        pending = 0;
        pending_flag.set(cycle - FLIP_SLACK_CYCLES, -1);
        pending_flag.set(cycle + FLIP_SLACK_CYCLES, 0);
        copy_armed = 1;
        copy_frame = (frame.number + 2) & 16'hFFFF;
      end else if (copy_armed && frame.number == copy_frame) begin
        copy_armed = 0;
        busy_flag.set(cycle + TABLE_CYCLES - SELECT_SLACK_CYCLES, -1);
        busy_flag.set(cycle + TABLE_CYCLES + TABLE_SLACK_CYCLES, 0);
      end
      frame.version = in_use;

      // First NCO frame: the fill must have ended and the frame must begin locked. The lanes
      // sample frame_run at the frame's edge 0, before the sof there locks the timer, so the
      // frame that a lock starts is never the first.
      if (nco_started) begin
        frame.nco_run = 1;
      end else if (lock_frame) begin
        frame.nco_run = 0;
      end else begin
        fill_done = cycle >= fill_end_max();
        fill_open = cycle > fill_end_min() && !fill_done;
        if (first_seq.size() > 0) begin
          frame.nco_run = 1;
          nco_started = 1;
          if (fill_done) begin
            first_seq.push_back(frame.seq);
          end else begin
            stimulus_error($sformatf("the fill end is open over two frames at edge %0d", cycle));
          end
        end else if (fill_done) begin
          frame.nco_run = 1;
          nco_started = 1;
          first_seq.push_back(frame.seq);
          first_resolved = 1;
        end else if (fill_open) begin
          // either this frame or the next is the NCO's first
          frame.nco_run = 1;
          first_seq.push_back(frame.seq);
        end
      end
      frames.push_back(frame);
      current = frame;
      while (frames.size() > 32) begin
        void'(frames.pop_front());
      end
    endfunction

    function bit is_first(cgt_frame frame);
      return first_seq.size() > 0 && first_seq[0] == frame.seq;
    endfunction

    function void close_frame(cgt_frame frame, int cycle);
      frame.length = cycle - frame.start;
      if (!frame.nco_run) begin
        return;
      end
      if (frame.length == FRAME_CYCLES) begin
        compute(frame);
      end else begin
        cut(frame);
      end
    endfunction

    // A frame cut short. The NCO reaches bin s some cycles after the frame starts, so a bin well
    // before the cut is updated and a bin at or after it is not; the bins between become unknown.
    // Every output buffer word becomes unknown, because the cut interrupts its writes.
    function void cut(cgt_frame frame);
      logic [7:0] destination;
      logic [23:0] increment;
      logic [23:0] phase;
      logic [7:0] previous_bin;
      logic [23:0] correction;
      for (int lane = 0; lane < 4; lane++) begin
        for (int bin = 0; bin < 256; bin++) begin
          destination = frame.version.frequency[lane][bin][31:24];
          increment = frame.version.frequency[lane][bin][23:0];
          if (is_first(frame)) begin
            phase = '0;
            previous_bin = destination;
          end else begin
            phase = accumulator[lane][bin];
            previous_bin = last_bin[lane][bin];
          end
          correction = (destination[0] != previous_bin[0] && frame.number[0]) ? 24'h80_0000 : 24'h0;
          if (bin < frame.length - CUT_MARGIN_CYCLES) begin
            accumulator[lane][bin] = phase + correction + increment;
            last_bin[lane][bin] = destination;
          end else if (bin < frame.length + CUT_MARGIN_CYCLES &&
                       (phase + correction + increment != phase || destination != previous_bin)) begin
            accumulator_unknown[lane][bin] = 1;
          end else if (is_first(frame)) begin
            accumulator[lane][bin] = phase;
            last_bin[lane][bin] = destination;
          end
        end
      end
      for (int port = 0; port < 4; port++) begin
        for (int page = 0; page < 2; page++) begin
          for (int bin = 0; bin < 256; bin++) begin
            buffer_tag[port][page][bin] = -1;
          end
        end
      end
    endfunction

    function void compute(cgt_frame frame);
      logic [7:0] destination;
      logic [23:0] increment;
      logic [23:0] phase;
      logic [7:0] previous_bin;
      logic [23:0] correction;
      logic [31:0] word;
      int winner[4];
      int claims[4];
      int page;
      int lane;
      int source;
      int bin;
      bit unknown;

      // NCO and rotator
      for (lane = 0; lane < 4; lane++) begin
        for (int subchannel = 0; subchannel < 256; subchannel++) begin
          destination = frame.version.frequency[lane][subchannel][31:24];
          increment = frame.version.frequency[lane][subchannel][23:0];
          if (is_first(frame)) begin
            phase = '0;
            previous_bin = destination;
            accumulator_unknown[lane][subchannel] = 0;
          end else begin
            phase = accumulator[lane][subchannel];
            previous_bin = last_bin[lane][subchannel];
          end
          correction = (destination[0] != previous_bin[0] && frame.number[0]) ? 24'h80_0000 : 24'h0;
          phase = phase + correction;
          frame.phase[lane][subchannel] = phase;
          frame.phase_unknown[lane][subchannel] = accumulator_unknown[lane][subchannel];
          frame.destination[lane][subchannel] = destination;
          frame.rotated[lane][subchannel] = rotator.rotate(frame.input_sample[lane][subchannel], phase);
          accumulator[lane][subchannel] = phase + increment;
          last_bin[lane][subchannel] = destination;
        end
      end

      // input time stage, space stage and output buffer writes
      page = frame.number % 2;
      for (int slot = 0; slot < 256; slot++) begin
        for (int port = 0; port < 4; port++) begin
          winner[port] = -1;
          claims[port] = 0;
        end
        for (lane = 0; lane < 4; lane++) begin
          word = frame.version.slot[lane][slot];
          claims[word[9:8]]++;
          if (winner[word[9:8]] < 0) begin
            winner[word[9:8]] = lane;
          end else if (frame.version.slot[winner[word[9:8]]][slot][10] && !word[10]) begin
            winner[word[9:8]] = lane;
          end
        end
        for (int port = 0; port < 4; port++) begin
          if (claims[port] > 1) begin
            collisions.add(frame.start + FRAME_CYCLES + slot + COLLISION_COUNT_EDGE);
          end
          if (winner[port] >= 0) begin
            lane = winner[port];
            word = frame.version.slot[lane][slot];
            source = int'(word[7:0]);
            bin = int'(frame.destination[lane][source]);
            buffer_tag[port][page][bin] = frame.number & 8'hFF;
            if (word[10]) begin
              buffer_sample[port][page][bin] = '0;
              buffer_source[port][page][bin] = -2;
            end else begin
              buffer_sample[port][page][bin] = frame.rotated[lane][source];
              buffer_source[port][page][bin] = lane * 256 + source;
              if (frame.phase_unknown[lane][source]) begin
                buffer_tag[port][page][bin] = -1;
              end
            end
          end
        end
      end

      // output buffer reads in bin order
      for (int port = 0; port < 4; port++) begin
        for (bin = 0; bin < 256; bin++) begin
          if (buffer_tag[port][page][bin] < 0) begin
            frame.output_unknown[port][bin] = 1;
            frame.output_sample[port][bin] = '0;
          end else if (buffer_tag[port][page][bin] == (frame.number & 8'hFF)) begin
            frame.output_sample[port][bin] = buffer_sample[port][page][bin];
            frame.source[port][bin] = buffer_source[port][page][bin];
          end else begin
            frame.output_sample[port][bin] = '0;
            frame.source[port][bin] = -1;
            frame.tag_errors++;
            if (port == 0 && bin == 255) begin
              stimulus_error($sformatf("frame %0d leaves port 0 bin 255 unwritten", frame.number));
            end
            if (!is_first(frame) || first_resolved) begin
              tag_errors.add(frame.start + 2 * FRAME_CYCLES + bin + TAG_COUNT_EDGE);
            end else begin
              stimulus_error("a tag error in a frame that may not be the NCO's first");
            end
          end
        end
      end
      frame.computed = 1;
    endfunction

    // The bench saw whether the first possible output frame is valid
    function void resolve_first(bit first_valid);
      if (first_resolved || first_seq.size() == 0) begin
        return;
      end
      first_resolved = 1;
      if (!first_valid) begin
        void'(first_seq.pop_front());
      end
    endfunction

    function cgt_frame frame_by_seq(int seq);
      foreach (frames[i]) begin
        if (frames[i].seq == seq) begin
          return frames[i];
        end
      end
      return null;
    endfunction

    function cgt_frame frame_by_number(int number);
      cgt_frame found;
      found = null;
      foreach (frames[i]) begin
        if (frames[i].number == (number & 16'hFFFF)) begin
          found = frames[i];
        end
      end
      return found;
    endfunction

    // a frame cut short is superseded by the frame that follows it
    function cgt_frame frame_by_launch(int launch);
      cgt_frame found;
      found = null;
      foreach (frames[i]) begin
        if (launch >= frames[i].output_start() && launch < frames[i].output_start() + FRAME_CYCLES) begin
          found = frames[i];
        end
      end
      return found;
    endfunction

    function cgt_frame first_frame(int position);
      if (first_seq.size() <= position) begin
        return null;
      end
      return frame_by_seq(first_seq[position]);
    endfunction

    function bit in_skip(int launch);
      foreach (skip_from[i]) begin
        if (launch >= skip_from[i] && launch < skip_to[i]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // output valid at a launch edge: 0, 1, or 2 while the first frame is open
    function int valid_at(int launch);
      cgt_frame first;
      cgt_frame second;
      if (in_reset || first_seq.size() == 0) begin
        return 0;
      end
      first = first_frame(0);
      if (first == null) begin
        return 1;
      end
      if (launch < first.output_start()) begin
        return 0;
      end
      if (!first_resolved) begin
        second = first_frame(1);
        if (second == null || launch < second.output_start()) begin
          return 2;
        end
        return 1;
      end
      return 1;
    endfunction

    function void expected(int launch, int port, output expect_t result);
      cgt_frame frame;
      int offset;
      result.valid = valid_at(launch);
      result.check = 0;
      result.sof = 0;
      result.bin_low = '0;
      result.bin_high = '0;
      result.status = 0;
      result.seq = -1;
      result.beat = -1;
      if (result.valid != 1 || in_skip(launch)) begin
        return;
      end
      frame = frame_by_launch(launch);
      if (frame == null || !frame.computed) begin
        stimulus_error($sformatf("no model frame for the output launched at edge %0d", launch));
        return;
      end
      offset = launch - frame.output_start();
      if (offset % 2 != 0) begin
        stimulus_error($sformatf("output launch edge %0d is off the clk_d2 grid", launch));
        return;
      end
      result.check = 1;
      result.seq = frame.seq;
      result.beat = offset / 2;
      result.sof = result.beat == 0;
      result.bin_low = frame.output_sample[port][2 * result.beat];
      result.bin_high = frame.output_sample[port][2 * result.beat + 1];
      result.status = port == 0 && result.beat == 127;
      if (frame.output_unknown[port][2 * result.beat] ||
          (frame.output_unknown[port][2 * result.beat + 1] && !result.status)) begin
        stimulus_error($sformatf("port %0d frame %0d beat %0d reads a word the model does not know",
                                 port, frame.number, result.beat));
        result.check = 0;
      end
    endfunction

    function string source_text(cgt_frame frame, int port, int bin);
      int source;
      source = frame.source[port][bin];
      if (source == -1) begin
        return "zero from a tag error";
      end
      if (source == -2) begin
        return "zero from a muted slot";
      end
      return $sformatf("lane %0d subchannel %0d of frame %0d rotated by %06h", source / 256,
                       source % 256, frame.number, frame.phase[source / 256][source % 256]);
    endfunction

    // names the rotated input sample of the frame that equals a wrong output sample
    function string diagnose(cgt_frame frame, logic [23:0] observed);
      string text;
      int found;
      logic [9:0] near;
      text = "";
      found = 0;
      if (observed == 24'h0) begin
        return "observed zero";
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int subchannel = 0; subchannel < 256; subchannel++) begin
          if (frame.rotated[lane][subchannel] == observed && found < 3) begin
            text = {text, $sformatf(" lane %0d subchannel %0d", lane, subchannel)};
            found++;
          end
        end
      end
      if (found == 0) begin
        // Q carries port and bin above two frame bits, within an LSB or two when the phase is near zero
        near = (observed[11:0] + 12'd2) >> 2;
        return $sformatf("observed %s matches no rotated input of frame %0d, its Q bits are near port %0d bin %0d",
                         sample_text(observed), frame.number, near[9:8], near[7:0]);
      end
      return {"observed matches", text};
    endfunction

    function int select_for(int output_start);
      int value;
      value = 0;
      foreach (select_edges[i]) begin
        if (i > 0 && select_edges[i] > output_start - SELECT_SLACK_CYCLES &&
            select_edges[i] < output_start + SELECT_SLACK_CYCLES) begin
          stimulus_error($sformatf("status select at edge %0d is too near an output frame start", select_edges[i]));
        end
        if (select_edges[i] < output_start) begin
          value = select_values[i];
        end
      end
      return value;
    endfunction

    // probe in effect for a frame; a probe select that arrives in the frame may apply to it or not
    function void probe_for(cgt_frame frame, output int lane, output int subchannel, output bit any,
                            output bit open, output int other_lane, output int other_subchannel,
                            output bit other_any);
      lane = 0;
      subchannel = 0;
      any = 0;
      open = 0;
      other_lane = 0;
      other_subchannel = 0;
      other_any = 0;
      foreach (probe_seqs[i]) begin
        if (probe_seqs[i] < frame.seq) begin
          lane = probe_lanes[i];
          subchannel = probe_subchannels[i];
          any = 1;
        end else if (probe_seqs[i] == frame.seq) begin
          open = 1;
          other_lane = probe_lanes[i];
          other_subchannel = probe_subchannels[i];
          other_any = 1;
        end
      end
    endfunction

    function logic [23:0] probe_value(cgt_frame frame, int lane, int subchannel, bit any);
      if (!any) begin
        return '0;
      end
      if (frame.phase_unknown[lane][subchannel]) begin
        stimulus_error($sformatf("probed phase of lane %0d subchannel %0d in frame %0d is unknown",
                                 lane, subchannel, frame.number));
      end
      return frame.phase[lane][subchannel];
    endfunction

    // the word of an output frame is loaded at edge 16 of the input frame three after it
    function int load_edge(cgt_frame frame);
      cgt_frame later;
      later = frame_by_seq(frame.seq + 3);
      if (later != null) begin
        return later.start + STATUS_LOAD_EDGE;
      end
      return frame.start + 3 * FRAME_CYCLES + STATUS_LOAD_EDGE;
    endfunction

    // checks a status word; returns an empty string when it is allowed
    function string check_status(cgt_frame frame, logic [23:0] observed, output int select);
      int window_start;
      int window_end;
      int load;
      int lane;
      int subchannel;
      bit any;
      bit open;
      int other_lane;
      int other_subchannel;
      bit other_any;
      logic [23:0] expected_phase;
      string problems;
      problems = "";
      select = select_for(frame.output_start());
      window_start = frame.start - STATUS_WINDOW_BEFORE;
      window_end = frame.start + STATUS_WINDOW_AFTER;
      load = load_edge(frame);
      case (select)
        0: begin
          if (observed[15:0] != frame.number[15:0]) begin
            problems = {problems, $sformatf(" frame number %0d, expected %0d;", observed[15:0], frame.number)};
          end
          if (observed[20:16] != 5'd0) begin
            problems = {problems, " bits 20:16 not zero;"};
          end
          if (!locked_flag.allows(observed[23], window_start, window_end)) begin
            problems = {problems, $sformatf(" locked %0d not allowed;", observed[23])};
          end
          if (!busy_flag.allows(observed[22], window_start, window_end)) begin
            problems = {problems, $sformatf(" busy %0d not allowed;", observed[22])};
          end
          if (!pending_flag.allows(observed[21], window_start, window_end)) begin
            problems = {problems, $sformatf(" pending %0d not allowed;", observed[21])};
          end
        end
        1: begin
          // the specification fixes the probe from the frame after its select; the frame in which
          // the select arrives may show either subchannel or a mix of the two lanes, so it is left open
          probe_for(frame, lane, subchannel, any, open, other_lane, other_subchannel, other_any);
          expected_phase = probe_value(frame, lane, subchannel, any);
          if (!open && observed != expected_phase) begin
            problems = {problems, $sformatf(" probe phase %06h, expected %06h (lane %0d subchannel %0d)",
                                            observed, expected_phase, lane, subchannel)};
          end
        end
        2: begin
          problems = {problems, counter_problem(bad_beats, observed[23:16], window_start, window_end, load)};
          problems = {problems, counter_problem(dropped_ports, observed[15:8], window_start, window_end, load)};
          problems = {problems, counter_problem(rejected_commits, observed[7:0], window_start, window_end, load)};
        end
        3: begin
          if (tag_errors.unknown_at(load) && skip_closed(frame.start)) begin
            tag_errors.rebase(int'(observed[15:8]), load);
          end
          problems = {problems, counter_problem(dropped_writes, observed[23:16], window_start, window_end, load)};
          problems = {problems, counter_problem(tag_errors, observed[15:8], window_start, window_end, load)};
          problems = {problems, counter_problem(collisions, observed[7:0], window_start, window_end, load)};
        end
        4: begin
          problems = {problems, counter_problem(moves, observed[23:16], window_start, window_end, load)};
          for (int index = 0; index < 4; index++) begin
            problems = {problems, counter_problem(mismatches[index], observed[4 * index +: 4],
                                                  window_start, window_end, load)};
          end
        end
        default: begin
          if (observed != 24'h0) begin
            problems = {problems, " not zero;"};
          end
        end
      endcase
      return problems;
    endfunction

    // every skip window ended before this frame began
    function bit skip_closed(int cycle);
      foreach (skip_to[i]) begin
        if (skip_to[i] > cycle) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Around a clear the word is exact: it holds the events after the clear edge up to the load
    function string counter_problem(cgt_counter counter, int observed, int window_start, int window_end, int load);
      int exact;
      if (counter.cleared_in(window_start, window_end)) begin
        exact = counter.value_at(load);
        if (exact < 0 || observed == exact) begin
          return "";
        end
        return $sformatf(" %s %0d, expected %0d (loaded at edge %0d, last clear at edge %0d);", counter.name, observed,
                         exact, load, counter.last_clear(load));
      end
      if (counter.allows(observed, window_start, window_end)) begin
        return "";
      end
      return $sformatf(" %s %0d, expected %0d to %0d;", counter.name, observed,
                       counter.value_at(window_start), counter.value_at(window_end));
    endfunction

    function int busy_at(int cycle);
      return busy_flag.value_at(cycle);
    endfunction
  endclass

endpackage
