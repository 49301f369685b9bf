// read_pointer and one out_buffer against the reference read side, both driven by one
// word_timing. The reference takes the next count, which word_timing keeps inside; the miter
// forms it from the same terms (reset, reload, count). half and regrid are free on every word,
// which the synchronized settings never are. The pair is built twice: with the partition's
// READ_WORD, and with a READ_WORD that puts a frame end a few words after the first reload, so
// that a hold and its release lie within the base case of the induction.
module read_pointer_miter
  import tpg_timing_pkg::*;
#(
  parameter int READ_WORD = (2 * OUT_START + 2) % EVENT_WORDS,
  parameter int READ_WORD_EARLY = 4
) (
  input  logic clk_word,
  input  logic rst_word_n,
  input  logic slot_zero_pulse,
  input  logic half,
  input  logic regrid,
  output logic same,
  output logic count_in_range,
  output logic never_both
);

  logic [6:0] word_count;
  logic [6:0] word_count_next;
  logic       count_valid;
  logic       reload;
  logic       same_partition;
  logic       same_early;
  logic       never_both_partition;
  logic       never_both_early;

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

  read_side_pair #(.READ_WORD(READ_WORD)) partition (
    .clk_word,
    .rst_word_n,
    .reload,
    .word_count,
    .word_count_next,
    .count_valid,
    .half,
    .regrid,
    .same(same_partition),
    .never_both(never_both_partition)
  );

  read_side_pair #(.READ_WORD(READ_WORD_EARLY)) early (
    .clk_word,
    .rst_word_n,
    .reload,
    .word_count,
    .word_count_next,
    .count_valid,
    .half,
    .regrid,
    .same(same_early),
    .never_both(never_both_early)
  );

  assign same = same_partition && same_early;
  assign count_in_range = word_count < 7'(EVENT_WORDS);
  assign never_both = never_both_partition && never_both_early;

endmodule

module read_side_pair
  import tpg_timing_pkg::*;
#(
  parameter int READ_WORD = 0
) (
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       reload,
  input  logic [6:0] word_count,
  input  logic [6:0] word_count_next,
  input  logic       count_valid,
  input  logic       half,
  input  logic       regrid,
  output logic       same,
  output logic       never_both
);

  logic [6:0] position_new, position_reference;
  logic       holding_new, holding_reference;
  logic [3:0] tx_new, tx_reference;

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

  out_buffer buffer (
    .clk_core(clk_word),
    .write_enable(1'b0),
    .write_index('0),
    .write_byte('0),
    .clk_word,
    .rst_word_n,
    .position(position_new),
    .count_valid,
    .blank(holding_new),
    .tx_word(tx_new)
  );

  read_side_reference #(.READ_WORD(READ_WORD)) reference (
    .clk_word,
    .rst_word_n,
    .word_count_next,
    .count_valid,
    .half,
    .regrid,
    .position(position_reference),
    .holding(holding_reference),
    .tx_word(tx_reference)
  );

  assign same = position_new == position_reference && holding_new == holding_reference
                && tx_new == tx_reference;

  // a side never holds while it finishes a frame
  assign never_both = !(reference.read_finishing && holding_reference);

endmodule
