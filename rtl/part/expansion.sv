module expansion
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;
#(
  parameter int BIN = 0,
  parameter int BUDGET = int'(BIN_BUDGET[BIN*8 +: 8])
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             start,
  input  logic                             read_bank,
  input  logic [BUDGET*KEY_BITS-1:0]       key_in,
  output logic [BUDGET*CELL_WORD_BITS-1:0] cells,

  input  logic [6:0]                       host_addr,
  input  logic                             host_write,
  input  logic [ADDRESS_BITS-1:0]          host_wdata,
  output logic [ADDRESS_BITS-1:0]          host_rdata
);

  localparam int STEPS = (BUDGET + 1) / 2;
  localparam int TABLE_BITS = EXP_DEPTH * ADDRESS_BITS;

  function automatic int read_rank(input int slot);
    return int'(EXP_ORDER[(BIN*EXP_ORDER_SLOTS + slot)*8 +: 8]);
  endfunction

  // read steps, two ranks per step, step 0 in the start cycle; one-hot, so that no step
  // count compare sits between the start strobe and the memory addresses
  logic [STEPS-1:0] step_later;
  logic [STEPS-1:0] step;

  assign step = start ? STEPS'(1) : step_later;

  always_ff @(posedge clk)
    if (!rst_n)
      step_later <= '0;
    else
      step_later <= step << 1;

  // local identifiers in EXP_ORDER
  logic [6:0] read_addr_even;
  logic [6:0] read_addr_odd;

  always_comb begin
    read_addr_even = '0;
    read_addr_odd = '0;
    for (int s = 0; s < BUDGET; s++)
      if (step[s / 2]) begin
        if (s % 2 == 0)
          read_addr_even = read_addr_even | ~key_in[read_rank(s)*KEY_BITS +: 7];
        else
          read_addr_odd = read_addr_odd | ~key_in[read_rank(s)*KEY_BITS +: 7];
      end
  end

  // table banks: the read bank uses both ports, the host owns port a of the other bank
  logic [1:0][ADDRESS_BITS-1:0] a_rdata;
  logic [1:0][ADDRESS_BITS-1:0] b_rdata;

  for (genvar k = 0; k < 2; k++) begin : bank
    logic reads_here;
    assign reads_here = read_bank == 1'(k);

    mem_tdp_1clk #(
      .WIDTH(ADDRESS_BITS),
      .DEPTH(EXP_DEPTH),
      .INIT(EXP_INIT[BIN*TABLE_BITS +: TABLE_BITS])
    ) table_memory (
      .clk,
      .a_write(host_write && !reads_here),
      .a_addr(reads_here ? read_addr_even : host_addr),
      .a_wdata(host_wdata),
      .a_rdata(a_rdata[k]),
      .b_addr(read_addr_odd),
      .b_rdata(b_rdata[k])
    );
  end

  logic             read_bank_q;
  logic [STEPS-1:0] data_step;

  always_ff @(posedge clk)
    read_bank_q <= read_bank;

  always_ff @(posedge clk)
    if (!rst_n)
      data_step <= '0;
    else
      data_step <= step;

  // host read data leaves through a flop next to the tables, because the block RAM output is too
  // slow to cross the die into the register read mux in the same cycle
  always_ff @(posedge clk)
    host_rdata <= a_rdata[!read_bank_q];

  // cell words, zero for a zero energy; written so that the clear maps onto the flop reset
  always_ff @(posedge clk)
    for (int s = 0; s < BUDGET; s++) begin
      if (!rst_n || (data_step[s / 2] && key_in[read_rank(s)*KEY_BITS + 7 +: ENERGY_BITS] == '0))
        cells[read_rank(s)*CELL_WORD_BITS +: CELL_WORD_BITS] <= '0;
      else if (data_step[s / 2])
        cells[read_rank(s)*CELL_WORD_BITS +: CELL_WORD_BITS] <=
          {key_in[read_rank(s)*KEY_BITS + 7 +: ENERGY_BITS],
           (s % 2 == 0) ? a_rdata[read_bank_q] : b_rdata[read_bank_q]};
    end

endmodule
