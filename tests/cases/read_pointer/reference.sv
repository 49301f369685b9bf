// Reference read side of an output word domain: every term from the next count of word_timing, as
// in the read side of release 2.1, with the hold of the specification's resume point and the
// output buffer's nibble selection. The hold lasts up to and including the first position 0 seen
// with regrid low and the target stepping on by one, and a held word is sent as zeros while its
// byte is still read.
module read_side_reference
  import tpg_timing_pkg::*;
#(
  parameter int READ_WORD = 0
) (
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic [6:0] word_count_next,
  input  logic       count_valid,
  input  logic       half,
  input  logic       regrid,
  output logic [6:0] position,
  output logic       holding,
  output logic [3:0] tx_word
);

  logic [7:0] read_shifted;
  logic [6:0] read_target;
  logic [6:0] read_continued;
  logic       read_moved;
  logic       read_finishing;
  logic       position_valid;

  assign read_shifted = {1'b0, word_count_next} + 8'(EVENT_WORDS - READ_WORD) - 8'(half);
  assign read_target = 7'(read_shifted >= 8'(EVENT_WORDS) ? read_shifted - 8'(EVENT_WORDS)
                                                          : read_shifted);
  assign read_continued = position == 7'(EVENT_WORDS - 1) ? '0 : position + 7'd1;

  assign read_moved = read_finishing || (position_valid && count_valid && !holding
                      && (read_target != read_continued || regrid));

  always_ff @(posedge clk_word)
    if (!rst_word_n) begin
      position_valid <= 1'b0;
      read_finishing <= 1'b0;
      holding <= 1'b0;
    end else begin
      position_valid <= count_valid;
      if (holding) begin
        holding <= regrid || position != '0 || read_target != read_continued;
      end else if (read_moved) begin
        read_finishing <= position != '0;
        holding <= position == '0;
      end
    end

  always_ff @(posedge clk_word)
    position <= read_moved && position != '0 ? read_continued : read_target;

  // byte of the position, read one word ahead
  logic [7:0] read_byte;
  logic       byte_valid;

  mem_sdp_2clk #(
    .WIDTH(8),
    .DEPTH(64),
    .BLOCK(1)
  ) frame_memory (
    .write_clk(clk_word),
    .write_enable(1'b0),
    .write_addr('0),
    .write_data('0),
    .read_clk(clk_word),
    .read_enable(1'b1),
    .read_addr(position[6:1]),
    .read_data(read_byte)
  );

  always_ff @(posedge clk_word)
    byte_valid <= rst_word_n && count_valid;

  always_ff @(posedge clk_word)
    if (rst_word_n && count_valid && byte_valid && !holding)
      tx_word <= position[0] ? read_byte[7:4] : read_byte[3:0];
    else
      tx_word <= '0;

endmodule
