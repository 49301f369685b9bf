module lane_buffer #(
  parameter int WIDTH = 21,
  parameter int DEPTH = 64
) (
  input  logic                     clk_word,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     clk_core,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data
);

  mem_sdp_2clk #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .BLOCK (1)
  ) memory (
    .write_clk    (clk_word),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_clk     (clk_core),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (read_data)
  );

endmodule
