// read_pointer against the released read side, both driven by one word_timing. The released
// side takes the next count, which word_timing keeps inside; the miter forms it from the same
// terms (reset, reload, count). half and regrid are free on every word, which the
// synchronized settings never are.
module read_pointer_miter
  import tpg_timing_pkg::*;
#(
  parameter int READ_WORD = (2 * OUT_START + 2) % EVENT_WORDS
) (
  input  logic clk_word,
  input  logic rst_word_n,
  input  logic slot_zero_pulse,
  input  logic half,
  input  logic regrid,
  output logic same,
  output logic count_in_range
);

  logic [6:0] word_count;
  logic [6:0] word_count_next;
  logic       count_valid;
  logic       reload;
  logic [6:0] position_new, position_old;
  logic       holding_new, holding_old;

  word_timing words (
    .clk_word,
    .rst_word_n,
    .slot_zero_pulse,
    .word_count,
    .count_valid,
    .reload
  );

  always_comb
    if (!rst_word_n)
      word_count_next = '0;
    else if (reload)
      word_count_next = 7'd1;
    else if (word_count == 7'(EVENT_WORDS - 1))
      word_count_next = '0;
    else
      word_count_next = word_count + 7'd1;

  read_pointer #(.READ_WORD(READ_WORD)) current (
    .clk_word,
    .rst_word_n,
    .reload,
    .word_count,
    .count_valid,
    .half,
    .regrid,
    .position(position_new),
    .holding(holding_new)
  );

  read_pointer_released #(.READ_WORD(READ_WORD)) released (
    .clk_word,
    .rst_word_n,
    .word_count_next,
    .count_valid,
    .half,
    .regrid,
    .position(position_old),
    .holding(holding_old)
  );

  assign same = position_new == position_old && holding_new == holding_old;
  assign count_in_range = word_count < 7'(EVENT_WORDS);

endmodule
