module word_timing_miter
  import tpg_timing_pkg::*;
(
  input  logic clk_word,
  input  logic rst_word_n,
  input  logic slot_zero_pulse,
  output logic same
);

  logic [6:0] count_new, count_old;
  logic valid_new, valid_old;

  word_timing current (
    .clk_word,
    .rst_word_n,
    .slot_zero_pulse,
    .word_count(count_new),
    .count_valid(valid_new),
    .reload()
  );

  word_timing_released released (
    .clk_word,
    .rst_word_n,
    .slot_zero_pulse,
    .word_count(count_old),
    .word_count_next(),
    .count_valid(valid_old)
  );

  // the next count of the released module is the count of the current one a word later
  assign same = count_new == count_old && valid_new == valid_old;

endmodule
