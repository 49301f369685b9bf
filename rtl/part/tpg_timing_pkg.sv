package tpg_timing_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // event grid
  localparam int SLOT_CYCLES = 48;
  localparam int EVENT_WORDS = 96;
  localparam int CELLS = 48;
  localparam int ENERGY_BITS = 7;
  localparam int XING_BITS = 12;
  localparam int ADDRESS_BITS = 13;
  localparam int KEY_BITS = 14;
  localparam int CELL_WORD_BITS = 20;

  // frames
  localparam logic [7:0] MARKER = 8'hBC;
  localparam int FRAME_BITS = 384;
  localparam int ORBIT = 3564;
  localparam int XING_STEP = 32;
  localparam int OUT_LANES = 16;
  localparam int LANE_PAYLOAD_BITS = 352;
  localparam int CONTAINER_BITS = 5632;

  // arrival window around slot zero, core cycles
  localparam int WINDOW_EARLY = 2;
  localparam int WINDOW_LATE = 12;

  // pipeline schedule, core cycles from slot zero of the event
  localparam int READ_START = 21;
  localparam int UNPACK_LATENCY = 2;
  localparam int SCHED_START = READ_START + UNPACK_LATENCY;
  localparam int SCHED_CYCLES = 48;
  localparam int XBAR_LATENCY = 1;
  localparam int SORT_START = SCHED_START + XBAR_LATENCY;
  localparam int SORT_LATENCY = 62;
  localparam int SORT_DONE = SORT_START + SORT_LATENCY;
  localparam int OUT_START = 88;
  localparam int PAYLOAD_START = OUT_START + 2;

  // discarded-energy sums
  localparam int SUM_BITS = 14;
  localparam int SUM_LATENCY = 4;        // the sum register holds the new sum from slot SORT_DONE + SUM_LATENCY
  localparam int PACK_READ_LEAD = 1;     // payload byte p is read by the packer in slot PAYLOAD_START + p - 1

  localparam int GOOD_FRAMES_DEFAULT = 2;

  /* verilator lint_on UNUSEDPARAM */

endpackage
