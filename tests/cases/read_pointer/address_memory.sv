// Frame memory of the proof in place of rtl/mem/mem_sdp_2clk.sv: the byte read is a fixed
// function of its address, so both sides of the miter read the same byte for the same address
// without carrying 512 bits of memory state into the induction. Both nibbles are nonzero, so a
// word read is never mistaken for a blank one.
module mem_sdp_2clk #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 64,
  parameter bit BLOCK = 1,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 write_clk,
  input  logic                 write_enable,
  input  logic [ADDR_BITS-1:0] write_addr,
  input  logic [WIDTH-1:0]     write_data,

  input  logic                 read_clk,
  input  logic                 read_enable,
  input  logic [ADDR_BITS-1:0] read_addr,
  output logic [WIDTH-1:0]     read_data
);

  always_ff @(posedge read_clk)
    if (read_enable)
      read_data <= {1'b1, read_addr[5:3], read_addr[2:0], 1'b1};

endmodule
