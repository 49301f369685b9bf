module mem_sdp_2clk #(
  parameter int WIDTH = 20,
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

  // block memory unless asked otherwise, to keep the lane buffers out of the logic array
  generate
    if (BLOCK) begin : block_storage
      (* ram_style = "block" *) logic [WIDTH-1:0] storage [DEPTH];

      always_ff @(posedge write_clk)
        if (write_enable)
          storage[write_addr] <= write_data;

      always_ff @(posedge read_clk)
        if (read_enable)
          read_data <= storage[read_addr];
    end else begin : logic_storage
      (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [DEPTH];

      always_ff @(posedge write_clk)
        if (write_enable)
          storage[write_addr] <= write_data;

      always_ff @(posedge read_clk)
        if (read_enable)
          read_data <= storage[read_addr];
    end
  endgenerate

endmodule
