// read_pointer and one out_buffer against the read side of release 2.1 (the released read side
// and its output buffer, which folded the hold into count_valid), both driven by one word_timing.
// The position and tx_word must agree on every word except in the two cases in which the rule
// was changed, which are assumed away: a hold that begins on a word whose next target is
// position 0, and regrid changing between the word before a held position 0 and that word. The
// released read side computes its target in 7 bits, which holds only for a READ_WORD of 33 or
// more, so only the partition's value is built.
module read_side_released_miter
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
  output logic count_in_range,
  output logic coupled
);

  logic [6:0] word_count;
  logic [6:0] word_count_next;
  logic       count_valid;
  logic       reload;
  logic       pair_same;
  logic       pair_coupled;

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

  released_pair #(.READ_WORD(READ_WORD)) partition (
    .clk_word,
    .rst_word_n,
    .reload,
    .word_count,
    .word_count_next,
    .count_valid,
    .half,
    .regrid,
    .same(pair_same),
    .coupled(pair_coupled)
  );

  assign same = pair_same;
  assign count_in_range = word_count < 7'(EVENT_WORDS);
  assign coupled = pair_coupled;

endmodule

module released_pair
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
  output logic       coupled
);

  logic [6:0] position_new, position_old;
  logic       holding_new, holding_old;
  logic [3:0] tx_new, tx_old;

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

  // output buffer of release 2.1
  logic [7:0] byte_old;
  logic       valid_old;
  logic       read_valid_old;

  assign valid_old = count_valid && !holding_old;

  mem_sdp_2clk #(
    .WIDTH(8),
    .DEPTH(64),
    .BLOCK(1)
  ) memory_old (
    .write_clk(clk_word),
    .write_enable(1'b0),
    .write_addr('0),
    .write_data('0),
    .read_clk(clk_word),
    .read_enable(1'b1),
    .read_addr(position_old[6:1]),
    .read_data(byte_old)
  );

  always_ff @(posedge clk_word)
    read_valid_old <= rst_word_n && valid_old;

  always_ff @(posedge clk_word)
    if (!rst_word_n || !valid_old || !read_valid_old)
      tx_old <= '0;
    else
      tx_old <= position_old[0] ? byte_old[7:4] : byte_old[3:0];

  // the two changed cases
  logic entry_at_zero;
  logic release_check;
  logic release_check_previous;
  logic regrid_previous;

  assign entry_at_zero = rst_word_n && !holding_old && released.read_moved && position_old == '0
                         && released.read_target == '0;
  assign release_check = rst_word_n && holding_old && released.read_target == '0;

  always_ff @(posedge clk_word) begin
    release_check_previous <= release_check;
    regrid_previous <= regrid;
  end

  always_comb begin
    assume (!entry_at_zero);
    assume (!release_check_previous || regrid == regrid_previous);
  end

  assign same = position_new == position_old && tx_new == tx_old;

  // the new side holds one word longer, at position 0; neither side holds while it finishes a
  // frame, and a side holds or finishes only with the count and position valid
  assign coupled = (holding_new == holding_old || (holding_new && !holding_old && position_new == '0))
                   && !(released.read_finishing && holding_old) && !(current.finishing && holding_new)
                   && position_old < 7'(EVENT_WORDS)
                   && (!(holding_old || holding_new || released.read_finishing)
                       || (count_valid && released.position_valid));

endmodule
