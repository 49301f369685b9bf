module xbar
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            start,
  input  logic [NUM_LANES*ENERGY_BITS-1:0] energy_in,
  output logic [NUM_PORTS*KEY_BITS-1:0]    key_out,
  output logic [NUM_BINS-1:0]              bin_start
);

  localparam int ID_BITS = KEY_BITS - ENERGY_BITS;

  // schedule cycle
  logic [5:0] count_q;
  logic       active_q;
  logic [5:0] cycle;
  logic       active;

  assign cycle = start ? 6'd0 : count_q;
  assign active = start | active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      count_q <= 6'd0;
    end else if (active && cycle != 6'(SCHED_SLOTS - 1)) begin
      active_q <= 1'b1;
      count_q <= cycle + 6'd1;
    end else begin
      active_q <= 1'b0;
      count_q <= 6'd0;
    end
  end

  // lane delay lines
  // a tap between two holds in use is read only by the next delay stage
  /* verilator lint_off UNUSEDSIGNAL */
  logic [XBAR_NUM_TAPS*ENERGY_BITS-1:0] taps;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    localparam int BASE = int'(XBAR_LANE_TAP_BASE[lane*16 +: 16]);
    localparam int DEPTH = int'(XBAR_LANE_HOLD[lane*8 +: 8]);
    logic [ENERGY_BITS-1:0] energy;

    assign energy = energy_in[lane*ENERGY_BITS +: ENERGY_BITS];

    if (DEPTH == 0) begin : g_direct
      assign taps[BASE*ENERGY_BITS +: ENERGY_BITS] = energy;
    end else begin : g_delay
      logic [DEPTH*ENERGY_BITS-1:0]     line_q;
      logic [(DEPTH+1)*ENERGY_BITS-1:0] line;

      assign line = {line_q, energy};

      always_ff @(posedge clk) begin
        line_q <= line[DEPTH*ENERGY_BITS-1:0];
      end

      assign taps[BASE*ENERGY_BITS +: (DEPTH+1)*ENERGY_BITS] = line;
    end
  end

  // lanes that feed no bin, kept to quieten lint
  logic unused_lanes;

  always_comb begin
    unused_lanes = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (!XBAR_LANE_USED[lane]) begin
        unused_lanes = unused_lanes ^ (^energy_in[lane*ENERGY_BITS +: ENERGY_BITS]);
      end
    end
  end

  // port multiplexers
  logic [NUM_PORTS*KEY_BITS-1:0] key_next;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    localparam int BASE = int'(XBAR_PORT_SOURCE_BASE[port*16 +: 16]);
    localparam int COUNT = int'(XBAR_PORT_SOURCES[port*8 +: 8]);
    localparam logic [SCHED_SLOTS*8-1:0] SELECT = XBAR_SELECT[port*SCHED_SLOTS*8 +: SCHED_SLOTS*8];
    localparam logic [SCHED_SLOTS*8-1:0] LOCAL_ID = XBAR_LOCAL_ID[port*SCHED_SLOTS*8 +: SCHED_SLOTS*8];
    logic [COUNT*ENERGY_BITS-1:0] candidate;
    logic [7:0]             select;
    logic [ID_BITS-1:0]     local_id;
    logic [ENERGY_BITS-1:0] energy;
    logic                   hit;

    for (genvar source = 0; source < COUNT; source++) begin : g_source
      localparam int LANE = int'(XBAR_SOURCE_LANE[(BASE+source)*8 +: 8]);
      localparam int HOLD = int'(XBAR_SOURCE_HOLD[(BASE+source)*8 +: 8]);
      localparam int TAP = int'(XBAR_LANE_TAP_BASE[LANE*16 +: 16]) + HOLD;

      assign candidate[source*ENERGY_BITS +: ENERGY_BITS] = taps[TAP*ENERGY_BITS +: ENERGY_BITS];
    end

    assign select = SELECT[cycle*8 +: 8];
    assign local_id = LOCAL_ID[cycle*8 +: ID_BITS];

    always_comb begin
      energy = '0;
      hit = 1'b0;
      for (int source = 0; source < COUNT; source++) begin
        if (select == 8'(source)) begin
          energy = candidate[source*ENERGY_BITS +: ENERGY_BITS];
          hit = 1'b1;
        end
      end
    end

    assign key_next[port*KEY_BITS +: KEY_BITS] = (active && hit) ? {energy, ~local_id} : '0;
  end

  // output registers
  logic [NUM_PORTS*KEY_BITS-1:0] key_q [XBAR_LATENCY];
  logic [NUM_BINS-1:0]           start_q [XBAR_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < XBAR_LATENCY; stage++) begin
        key_q[stage] <= '0;
        start_q[stage] <= '0;
      end
    end else begin
      key_q[0] <= key_next;
      start_q[0] <= {NUM_BINS{start}};
      for (int stage = 1; stage < XBAR_LATENCY; stage++) begin
        key_q[stage] <= key_q[stage-1];
        start_q[stage] <= start_q[stage-1];
      end
    end
  end

  assign key_out = key_q[XBAR_LATENCY-1];
  assign bin_start = start_q[XBAR_LATENCY-1];

endmodule
