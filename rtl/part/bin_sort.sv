module bin_sort
  import tpg_timing_pkg::*;
  import tpg_sortnet_pkg::*;
#(
  parameter int W = 3,
  parameter int K = 30,
  parameter int P = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [W*KEY_BITS-1:0] key_in,
  output logic [K*KEY_BITS-1:0] key_out,
  output logic                  done,
  output logic [SUM_BITS-1:0]   discarded
);

  localparam int FOUND = net_index(W, K, P);
  localparam int NET = FOUND < 0 ? 0 : FOUND;
  localparam int G = W * P;
  localparam int KEPT = G < K ? G : K;

  function automatic int count_ones(logic [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) total += int'(value[i]);
    return total;
  endfunction

  // group sort network
  localparam int SORT_N = int'(SORT_WIRES[NET*8 +: 8]);
  localparam int SORT_L = int'(SORT_LEVELS[NET*8 +: 8]);
  localparam int SORT_C = int'(SORT_COUNT[NET*16 +: 16]);
  localparam int SORT_T = int'(SORT_OFFSET[NET*16 +: 16]);
  localparam int SORT_V = int'(SORT_LIVE_OFFSET[NET*16 +: 16]);
  localparam logic [31:0] SORT_X = SORT_CUTS[NET*32 +: 32];
  localparam int SORT_STAGES = count_ones(SORT_X) + 1;

  // merge network
  localparam int MERGE_N = int'(MERGE_WIRES[NET*8 +: 8]);
  localparam int MERGE_L = int'(MERGE_LEVELS[NET*8 +: 8]);
  localparam int MERGE_C = int'(MERGE_COUNT[NET*16 +: 16]);
  localparam int MERGE_T = int'(MERGE_OFFSET[NET*16 +: 16]);
  localparam int MERGE_V = int'(MERGE_LIVE_OFFSET[NET*16 +: 16]);
  localparam logic [31:0] MERGE_X = MERGE_CUTS[NET*32 +: 32];
  localparam int HALF = MERGE_N / 2;

  // block sort network, one cycle's keys ahead of the delay chain
  localparam int BLOCK = int'(NET_BLOCK[NET*8 +: 8]);
  localparam int BLOCK_N = int'(BLOCK_WIRES[NET*8 +: 8]);
  localparam int BLOCK_L = int'(BLOCK_LEVELS[NET*8 +: 8]);
  localparam int BLOCK_C = int'(BLOCK_COUNT[NET*16 +: 16]);
  localparam int BLOCK_T = int'(BLOCK_OFFSET[NET*16 +: 16]);
  localparam int BLOCK_V = int'(BLOCK_LIVE_OFFSET[NET*16 +: 16]);
  localparam logic [31:0] BLOCK_X = BLOCK_CUTS[NET*32 +: 32];
  localparam int BLOCK_STAGES = BLOCK > 1 ? count_ones(BLOCK_X) + 1 : 0;

  // the first group reaches the merge LEAD cycles after start, so the last
  // list leaves the loop exactly at SORT_LATENCY; PAD delay cycles at the
  // input make up the difference in every bin
  localparam int LEAD = SORT_LATENCY - SLOT_CYCLES;
  localparam int PAD = LEAD - P - SORT_STAGES - BLOCK_STAGES;
  localparam int CHAIN = PAD + P;
  localparam int SPAN = BLOCK > 1 ? BLOCK : W;

  if (FOUND < 0) begin : no_network
    $error("bin_sort: tpg_sortnet_pkg has no network for this W, K and P");
  end
  if (PAD < 0 || LEAD < 3) begin : no_room
    $error("bin_sort: group sort and merge loop are longer than SORT_LATENCY allows");
  end
  if (count_ones(MERGE_X) != P - 1 || SLOT_CYCLES % P != 0) begin : bad_loop
    $error("bin_sort: merge register stages do not match P");
  end
  if (BLOCK > 1 && (BLOCK < W || SORT_N < P * BLOCK)) begin : bad_block
    $error("bin_sort: block sort does not match W");
  end

  // block sort, each cycle's keys sorted once before they pass the P group windows
  wire [W*KEY_BITS-1:0] chain_in;

  if (BLOCK > 1) begin : presort
    logic [W*KEY_BITS-1:0] key_q;
    wire [BLOCK_N*KEY_BITS-1:0] block_keys;

    always_ff @(posedge clk) key_q <= key_in;

    assign block_keys[W*KEY_BITS-1:0] = key_q;
    if (BLOCK_N > W) begin : block_pad
      assign block_keys[BLOCK_N*KEY_BITS-1:W*KEY_BITS] = '0;
    end

    sort_network #(
      .WIRES(BLOCK_N),
      .OUTPUTS(W),
      .LEVELS(BLOCK_L),
      .COUNT(BLOCK_C),
      .LEVEL_BITS(NET_LEVEL_BITS),
      .POS_BITS(NET_POS_BITS),
      .TABLE(BLOCK_TABLE[BLOCK_T*NET_ENTRY_BITS +: BLOCK_C*NET_ENTRY_BITS]),
      .LIVE(BLOCK_LIVE[BLOCK_V +: (BLOCK_L+1)*BLOCK_N]),
      .CUTS(BLOCK_X)
    ) block_sort (
      .clk,
      .keys_in(block_keys),
      .keys_out(chain_in)
    );
  end else begin : direct_in
    assign chain_in = key_in;
  end

  // input delay and group collection
  logic [CHAIN*W*KEY_BITS-1:0] chain;

  if (CHAIN > 1) begin : delay
    always_ff @(posedge clk) chain <= {chain[(CHAIN-1)*W*KEY_BITS-1:0], chain_in};
  end else begin : direct
    always_ff @(posedge clk) chain <= chain_in;
  end

  // cycle c of the group takes wires c*SPAN and up, the rest of its span is zero
  wire [SORT_N*KEY_BITS-1:0] group_keys;

  for (genvar c = 0; c < P; c++) begin : group_cycle
    assign group_keys[c*SPAN*KEY_BITS +: W*KEY_BITS] = chain[(PAD+c)*W*KEY_BITS +: W*KEY_BITS];
    if (SPAN > W) begin : span_pad
      assign group_keys[(c*SPAN+W)*KEY_BITS +: (SPAN-W)*KEY_BITS] = '0;
    end
  end
  if (SORT_N > P * SPAN) begin : group_pad
    assign group_keys[SORT_N*KEY_BITS-1:P*SPAN*KEY_BITS] = '0;
  end

  wire [KEPT*KEY_BITS-1:0] sort_result;

  sort_network #(
    .WIRES(SORT_N),
    .OUTPUTS(KEPT),
    .LEVELS(SORT_L),
    .COUNT(SORT_C),
    .LEVEL_BITS(NET_LEVEL_BITS),
    .POS_BITS(NET_POS_BITS),
    .TABLE(SORT_TABLE[SORT_T*NET_ENTRY_BITS +: SORT_C*NET_ENTRY_BITS]),
    .LIVE(SORT_LIVE[SORT_V +: (SORT_L+1)*SORT_N]),
    .CUTS(SORT_X)
  ) group_sort (
    .clk,
    .keys_in(group_keys),
    .keys_out(sort_result)
  );

  logic [KEPT*KEY_BITS-1:0] sorted_q;

  always_ff @(posedge clk) sorted_q <= sort_result;

  // merge loop, one list pass per group
  logic [K*KEY_BITS-1:0] list_q;
  wire [MERGE_N*KEY_BITS-1:0] merge_in;

  assign merge_in[K*KEY_BITS-1:0] = list_q;
  assign merge_in[HALF*KEY_BITS +: KEPT*KEY_BITS] = sorted_q;
  if (HALF > K) begin : list_pad
    assign merge_in[HALF*KEY_BITS-1:K*KEY_BITS] = '0;
  end
  if (HALF > KEPT) begin : merge_pad
    assign merge_in[MERGE_N*KEY_BITS-1:(HALF+KEPT)*KEY_BITS] = '0;
  end

  wire [K*KEY_BITS-1:0] merged;

  sort_network #(
    .WIRES(MERGE_N),
    .OUTPUTS(K),
    .LEVELS(MERGE_L),
    .COUNT(MERGE_C),
    .LEVEL_BITS(NET_LEVEL_BITS),
    .POS_BITS(NET_POS_BITS),
    .TABLE(MERGE_TABLE[MERGE_T*NET_ENTRY_BITS +: MERGE_C*NET_ENTRY_BITS]),
    .LIVE(MERGE_LIVE[MERGE_V +: (MERGE_L+1)*MERGE_N]),
    .CUTS(MERGE_X)
  ) list_merge (
    .clk,
    .keys_in(merge_in),
    .keys_out(merged)
  );

  // event control
  localparam int LEAD_BITS = $clog2(LEAD) + 1;
  localparam int LOOP_BITS = $clog2(SLOT_CYCLES) + 1;

  logic [LEAD_BITS-1:0] lead_count;
  logic [LOOP_BITS-1:0] loop_count;
  logic clear_list;
  logic load_bank;

  // clear_list and load_bank are flip-flops because each drives the reset or
  // enable of a whole list register, and a decoder in front of that fan-out
  // set the clock rate in the first placement runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_count <= '0;
      loop_count <= '0;
      clear_list <= 1'b0;
      load_bank <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start)
        lead_count <= LEAD_BITS'(1);
      else if (lead_count == LEAD_BITS'(LEAD - 1))
        lead_count <= '0;
      else if (lead_count != 0)
        lead_count <= lead_count + 1'b1;

      if (clear_list)
        loop_count <= LOOP_BITS'(1);
      else if (loop_count == LOOP_BITS'(SLOT_CYCLES))
        loop_count <= '0;
      else if (loop_count != 0)
        loop_count <= loop_count + 1'b1;

      clear_list <= lead_count == LEAD_BITS'(LEAD - 2);
      load_bank <= loop_count == LOOP_BITS'(SLOT_CYCLES - 1);
      done <= load_bank;
    end
  end

  // the list register is cleared in the cycle before the first group of an
  // event meets it, which is also the last loop cycle of the previous event
  always_ff @(posedge clk) begin
    if (clear_list)
      list_q <= '0;
    else
      list_q <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      key_out <= '0;
    else if (load_bank)
      key_out <= merged;
  end

  // discarded energy, the total of the input keys less the total of the kept keys. The input
  // total and the difference wrap at SUM_BITS, which leaves the difference exact, because it never
  // exceeds the bin size times the largest energy (15,240 in the largest bin)
  localparam int INPUT_BITS = ENERGY_BITS + $clog2(W);
  localparam int TREE_STAGES = SUM_LATENCY - 1;
  localparam int ADD_LEVELS = $clog2(K);
  localparam int PER_STAGE = ADD_LEVELS <= TREE_STAGES ? 1 : (ADD_LEVELS + TREE_STAGES - 1) / TREE_STAGES;

  if (TREE_STAGES < 1 || PER_STAGE > 2) begin : no_tree_room
    $error("bin_sort: the kept energy tree needs more than two adder levels per stage in SUM_LATENCY");
  end

  // input total, one cycle behind key_in, taken into the hold register after its 48 cycles
  logic [INPUT_BITS-1:0] cycle_sum;
  logic [INPUT_BITS-1:0] input_sum;
  logic                  input_first;
  logic [LOOP_BITS-1:0]  input_count;
  logic [SUM_BITS-1:0]   input_total;
  logic [SUM_BITS-1:0]   input_hold;

  always_comb begin
    cycle_sum = '0;
    for (int i = 0; i < W; i++)
      cycle_sum = cycle_sum + INPUT_BITS'(key_in[i*KEY_BITS + KEY_BITS - ENERGY_BITS +: ENERGY_BITS]);
  end

  always_ff @(posedge clk)
    input_sum <= cycle_sum;

  always_ff @(posedge clk)
    if (!rst_n) begin
      input_first <= 1'b0;
      input_count <= '0;
    end else begin
      input_first <= start;
      if (input_first)
        input_count <= LOOP_BITS'(1);
      else if (input_count == LOOP_BITS'(SCHED_CYCLES))
        input_count <= '0;
      else if (input_count != 0)
        input_count <= input_count + 1'b1;
    end

  always_ff @(posedge clk) begin
    input_total <= (input_first ? '0 : input_total) + SUM_BITS'(input_sum);
    if (input_count == LOOP_BITS'(SCHED_CYCLES))
      input_hold <= input_total;
  end

  // kept total, a binary adder tree over the output bank with PER_STAGE levels per register
  for (genvar level = 0; level <= ADD_LEVELS; level++) begin : kept_level
    localparam int NODES = (K + (1 << level) - 1) >> level;
    localparam int BITS = ENERGY_BITS + level;

    logic [NODES*BITS-1:0] node;

    if (level == 0) begin : rank
      for (genvar n = 0; n < K; n++) begin : energy
        assign node[n*BITS +: BITS] = key_out[n*KEY_BITS + KEY_BITS - ENERGY_BITS +: ENERGY_BITS];
      end
    end else begin : add
      localparam int BELOW = (K + (1 << (level - 1)) - 1) >> (level - 1);

      logic [NODES*BITS-1:0] pair_sum;

      for (genvar n = 0; n < NODES; n++) begin : pair
        if (2 * n + 1 < BELOW) begin : both
          assign pair_sum[n*BITS +: BITS] = BITS'(kept_level[level-1].node[2*n*(BITS-1) +: BITS-1])
                                            + BITS'(kept_level[level-1].node[(2*n+1)*(BITS-1) +: BITS-1]);
        end else begin : single
          assign pair_sum[n*BITS +: BITS] = BITS'(kept_level[level-1].node[2*n*(BITS-1) +: BITS-1]);
        end
      end

      if (level % PER_STAGE == 0 || level == ADD_LEVELS) begin : stage
        always_ff @(posedge clk) node <= pair_sum;
      end else begin : through
        assign node = pair_sum;
      end
    end
  end

  // the difference is loaded TREE_STAGES cycles after done, so it is new from SORT_DONE + SUM_LATENCY
  logic [TREE_STAGES-1:0] sum_step;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sum_step <= '0;
      discarded <= '0;
    end else begin
      sum_step <= TREE_STAGES'({sum_step, done});
      if (sum_step[TREE_STAGES-1])
        discarded <= input_hold - SUM_BITS'(kept_level[ADD_LEVELS].node);
    end

endmodule
