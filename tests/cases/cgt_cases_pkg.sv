// Test inputs of the altair_cgt testbench
package cgt_cases_pkg;

  localparam int BENCH_SEED = 32'h2E5C_0A17;

  // Slots that the smaller maps route in all four lanes. Lane l sends slot t to port
  // (l + rotation) mod 4, so every port still receives each of these bins exactly once.
  localparam int ROUTE_SLOT_COUNT = 12;
  localparam int ROUTE_SLOTS[ROUTE_SLOT_COUNT] = '{7, 40, 41, 80, 82, 99, 120, 123, 160, 164, 200, 230};
  localparam int ROUTE_ROTATIONS[ROUTE_SLOT_COUNT] = '{1, 2, 3, 1, 3, 0, 2, 1, 3, 2, 1, 3};

  // workload: every slot of every lane unmuted and every increment live, with this many destination
  // swaps per lane; twelve output frames put about 12,000 random phases through the ROM
  localparam int WORKLOAD_SWAPS_PER_LANE = 16;
  localparam int WORKLOAD_OUTPUT_FRAMES = 12;

  // Retunes, two commits each: the subchannel's source slot moves by MOVE bins on its port and the
  // subchannel that held the new bin takes the old one, then both move back. FRAME_PARITY is that
  // of the first commit's frame; the return lands on the other parity.
  typedef struct {
    int frame_parity;
    int lane;
    int subchannel;
    int move;
  } retune_case_t;

  localparam int RETUNE_CASE_COUNT = 4;
  // a probed subchannel low enough that its next phase comes before the probe word's launch
  localparam int RETUNE_LOW_SUBCHANNEL = 7;

  function automatic retune_case_t retune_case(int index);
    case (index)
      0: return '{1, 1, 40, 1};
      1: return '{0, 3, 120, 3};
      2: return '{1, 2, 80, 2};
      default: return '{0, 0, 160, 4};
    endcase
  endfunction

  // versions: which route slots each update unmutes, and the increments it sets
  typedef struct {
    int lane;
    int subchannel;
    logic [23:0] increment;
  } increment_case_t;

  localparam int VERSION_FIRST_MUTED[2] = '{99, 200};
  localparam int VERSION_FIRST_INCREMENT_COUNT = 4;

  function automatic increment_case_t version_first_increment(int index);
    case (index)
      0: return '{0, 40, 24'h01_2345};
      1: return '{1, 40, 24'h7F_0001};
      2: return '{0, 80, 24'hC0_0F00};
      default: return '{3, 160, 24'h00_0003};
    endcase
  endfunction
  // second update: one increment and one slot that the first left muted
  localparam increment_case_t VERSION_SECOND_INCREMENT = '{1, 40, 24'h35_5555};
  localparam int VERSION_SECOND_UNMUTED = 99;
  // writes that arrive while the tables are busy and must be dropped
  localparam increment_case_t VERSION_PENDING_INCREMENT = '{0, 80, 24'h11_1111};
  localparam int VERSION_PENDING_UNMUTED_LANE = 2;
  localparam increment_case_t VERSION_COPY_INCREMENT = '{3, 160, 24'h22_2222};
  localparam int VERSION_COPY_UNMUTED_LANE = 0;
  localparam int VERSION_DROPPED_SLOT = 200;
  // third update: an increment and a mute that the second left alone
  localparam increment_case_t VERSION_THIRD_INCREMENT = '{2, 120, 24'h00_8001};
  localparam int VERSION_THIRD_MUTED_LANE = 3;
  localparam int VERSION_THIRD_MUTED_SLOT = 7;

  // routes: a route on bin 40 of its port moves to bin 41; the muted slot that held 41 takes 40
  localparam int ROUTE_MOVE_LANE = 0;
  localparam int ROUTE_MOVE_FROM = 40;
  localparam int ROUTE_MOVE_TO = 41;
  // incomplete map: lane 2 sends subchannel 99 to bin 98, so bin 99 of port 2 is never written
  localparam int ROUTE_GAP_LANE = 2;
  localparam int ROUTE_GAP_SOURCE = 99;
  localparam int ROUTE_GAP_BIN = 98;
  // one source in two slots: lane 1 also reads subchannel 7 in slot 99, so bin 99 of its port is left
  localparam int ROUTE_SHARED_LANE = 1;
  localparam int ROUTE_SHARED_SLOT = 99;
  localparam int ROUTE_SHARED_SOURCE = 7;
  // unwritten locations of the second map: the gap, the shared source and three collisions
  localparam int ROUTE_UNWRITTEN = 6;
  // collisions: in each slot LANE also names the port of OTHER_LANE
  typedef struct {
    int slot;
    int lane;
    int other_lane;
    int mute;
    int other_mute;
    int source;
  } collision_case_t;

  localparam int COLLISION_CASE_COUNT = 3;

  function automatic collision_case_t collision_case(int index);
    case (index)
      0: return '{160, 1, 2, 1, 0, 160};
      1: return '{200, 3, 1, 0, 0, 200};
      default: return '{230, 0, 2, 1, 1, 229};
    endcase
  endfunction

  // frames: sof corruptions as (port, frame, beat that carries the sof instead of beat 0)
  typedef struct {
    int port;
    int frame;
    int beat;
  } sof_case_t;

  localparam int SOF_CASE_COUNT = 2;

  function automatic sof_case_t sof_case(int index);
    case (index)
      0: return '{0, 13, 10};
      default: return '{1, 15, 5};
    endcase
  endfunction
  localparam int MOVE_FRAME = 17;
  // probed across the move; bin 160 lies after the 128 cycles that the cut frame runs
  localparam int FRAMES_PROBE_LANE = 0;
  localparam int FRAMES_PROBE_SUBCHANNEL = 160;
  localparam logic [23:0] FRAMES_PROBE_INCREMENT = 24'h03_0507;
  localparam int MOVE_CYCLES = 128;
  localparam int SYNC_SHIFT_CYCLES = 2;

  // config_errors: commit targets relative to the frame in which each commit arrives
  localparam int REJECTED_OFFSET_COUNT = 5;
  localparam int REJECTED_OFFSETS[REJECTED_OFFSET_COUNT] = '{-1, 0, 1, 40000, 32768};
  localparam int LAST_ACCEPTED_OFFSET = 32767;

  // saturation: a few events past each counter's limit (255, or 15 for a lane's sof mismatches)
  localparam int SATURATION_EVENTS = 260;
  localparam int SATURATION_PORT_BEATS = 88;
  localparam int SATURATION_REJECTED_OFFSET = 40000;
  // a collision in 200 slots a frame, not 256, so that a counter that wrapped would not read the
  // same at every frame
  localparam int SATURATION_COLLISION_LANE = 1;
  localparam int SATURATION_COLLISION_SLOTS = 200;
  localparam int SATURATION_SOF_FRAMES = 8;

endpackage
