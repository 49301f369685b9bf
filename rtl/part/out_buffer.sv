module out_buffer
  import tpg_timing_pkg::*;
(
  input  logic       clk_core,
  input  logic       write_enable,
  input  logic [5:0] write_index,
  input  logic [7:0] write_byte,

  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic [6:0] position,
  input  logic       count_valid,
  input  logic       blank,
  output logic [3:0] tx_word
);

  logic [7:0] read_byte;

  mem_sdp_2clk #(
    .WIDTH(8),
    .DEPTH(64),
    .BLOCK(1)
  ) frame_memory (
    .write_clk(clk_core),
    .write_enable,
    .write_addr(write_index),
    .write_data(write_byte),
    .read_clk(clk_word),
    .read_enable(1'b1),
    .read_addr(position[6:1]),
    .read_data(read_byte)
  );

  // the byte in hand was addressed a word earlier, so it is used only if the count was valid then
  logic read_valid;

  always_ff @(posedge clk_word)
    if (!rst_word_n)
      read_valid <= 1'b0;
    else
      read_valid <= count_valid;

  // A blank word still reads its byte, so a single blank word (the new position 0 after half goes
  // from 0 to 1) leaves the next word its data. High nibble in odd positions, low in even ones.
  always_ff @(posedge clk_word)
    if (!rst_word_n || !count_valid || !read_valid || blank)
      tx_word <= '0;
    else
      tx_word <= position[0] ? read_byte[7:4] : read_byte[3:0];

endmodule
