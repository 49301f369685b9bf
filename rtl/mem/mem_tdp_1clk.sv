module mem_tdp_1clk #(
  parameter int WIDTH = 13,
  parameter int DEPTH = 128,
  parameter int ADDR_BITS = $clog2(DEPTH),
  parameter logic [DEPTH*WIDTH-1:0] INIT = '0,
  // read only by the storage attribute, which verilator does not count as a use
  /* verilator lint_off UNUSEDPARAM */
  parameter bit COLLISION = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                 clk,

  input  logic                 a_write,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_wdata,
  output logic [WIDTH-1:0]     a_rdata,

  input  logic [ADDR_BITS-1:0] b_addr,
  output logic [WIDTH-1:0]     b_rdata
);

  // without collision logic the caller guarantees that no address is read by one port in
  // the cycle the other port writes it (expansion: port b reads only the active bank, which
  // the host never writes); COLLISION = 1 keeps yosys' bypass for callers that cannot
  (* no_rw_check = !COLLISION *) logic [WIDTH-1:0] storage [DEPTH];

  initial
    for (int i = 0; i < DEPTH; i++)
      storage[i] = INIT[i*WIDTH +: WIDTH];

  always_ff @(posedge clk) begin
    if (a_write)
      storage[a_addr] <= a_wdata;
    a_rdata <= storage[a_addr];
  end

  always_ff @(posedge clk)
    b_rdata <= storage[b_addr];

endmodule
