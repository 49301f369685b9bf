module read_pointer
  import tpg_timing_pkg::*;
#(
  // word count at which the output buffers read position 0
  parameter int READ_WORD = 0
) (
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       reload,
  input  logic [6:0] word_count,
  input  logic       count_valid,
  input  logic       half,
  input  logic       regrid,
  output logic [6:0] position,
  output logic       holding
);

  // The position of the next word follows the count of the next word, (next count - READ_WORD -
  // half) mod EVENT_WORDS, and position 0 is the last nibble of a frame. On a grid move (a reload
  // that moves the count, half changing, or regrid) the frame on the wire finishes on its own
  // position count and the buffers are blanked (holding) up to and including the first position 0
  // seen with regrid low and no further move, so the next word starts a frame of the new grid.
  // With half going from 0 to 1 that position 0 is the word right after the last nibble of the old
  // frame.
  //
  // Every decision term comes from a register, never from the next count. The target for a
  // counting word is kept in two registers (one per half), and the count values that a domain
  // reset or a reload compares with are kept as flags. Since the position register holds the
  // last target whenever the move decision is used, the target differs from the position
  // stepped on by one exactly when:
  //   domain reset:  word_count != (half_previous - half - 1) mod EVENT_WORDS
  //   reload:        word_count != (half_previous - half) mod EVENT_WORDS
  //   counting on:   half != half_previous
  // make prove-read-pointer shows this module equal to a reference that computes the target from
  // the next count (tests/cases/read_pointer/reference.sv).

  localparam int SHIFT = EVENT_WORDS - READ_WORD;

  function automatic logic [6:0] wrap(int value);
    return 7'(((value % EVENT_WORDS) + EVENT_WORDS) % EVENT_WORDS);
  endfunction

  logic       half_previous;
  logic [6:0] target_even;
  logic [6:0] target_odd;
  logic [6:0] target;
  logic [6:0] continued;
  logic       step_moved;
  logic       moved;
  logic       finishing;
  logic       position_valid;

  // targets of the next word for half 0 and half 1 when the count steps on by one:
  // target_even = (word_count + 1 + SHIFT) mod EVENT_WORDS, target_odd = (word_count + SHIFT) mod
  // EVENT_WORDS. Both are loaded every word from the count of the next word, so they hold only
  // what the count implies.
  always_ff @(posedge clk_word) begin
    half_previous <= half;
    if (!rst_word_n) begin
      target_even <= wrap(1 + SHIFT);
      target_odd <= wrap(SHIFT);
    end else if (reload) begin
      target_even <= wrap(2 + SHIFT);
      target_odd <= wrap(1 + SHIFT);
    end else begin
      target_even <= word_count >= 7'(EVENT_WORDS - wrap(2 + SHIFT))
                     ? word_count - 7'(EVENT_WORDS - wrap(2 + SHIFT))
                     : word_count + wrap(2 + SHIFT);
      target_odd <= target_even;
    end
  end

  always_comb
    if (!rst_word_n)
      target = half ? wrap(SHIFT - 1) : wrap(SHIFT);
    else if (reload)
      target = half ? wrap(SHIFT) : wrap(SHIFT + 1);
    else
      target = half ? target_odd : target_even;

  // count flags, loaded from the count of the next word like the targets
  logic count_last;
  logic count_before_last;
  logic count_zero;
  logic count_one;

  always_ff @(posedge clk_word)
    if (!rst_word_n) begin
      count_before_last <= 1'b0;
      count_last <= 1'b0;
      count_zero <= 1'b1;
      count_one <= 1'b0;
    end else if (reload) begin
      count_before_last <= 1'b0;
      count_last <= 1'b0;
      count_zero <= 1'b0;
      count_one <= 1'b1;
    end else begin
      count_before_last <= word_count == 7'(EVENT_WORDS - 3);
      count_last <= word_count == 7'(EVENT_WORDS - 2);
      count_zero <= word_count == 7'(EVENT_WORDS - 1);
      count_one <= word_count == 7'd0;
    end

  // whether a domain reset or a reload leaves the position stepping on by one:
  // word_count at (half_previous - half - 1) and (half_previous - half) mod EVENT_WORDS
  logic reset_in_step;
  logic reload_in_step;

  always_comb
    case ({half_previous, half})
      2'b01: begin
        reset_in_step = count_before_last;
        reload_in_step = count_last;
      end
      2'b10: begin
        reset_in_step = count_zero;
        reload_in_step = count_one;
      end
      default: begin
        reset_in_step = count_last;
        reload_in_step = count_zero;
      end
    endcase

  always_comb
    if (!rst_word_n)
      step_moved = !reset_in_step;
    else if (reload)
      step_moved = !reload_in_step;
    else
      step_moved = half != half_previous;

  assign continued = position == 7'(EVENT_WORDS - 1) ? '0 : position + 7'd1;

  assign moved = finishing || (position_valid && count_valid && !holding
                 && (step_moved || regrid));

  always_ff @(posedge clk_word)
    if (!rst_word_n) begin
      position_valid <= 1'b0;
      finishing <= 1'b0;
      holding <= 1'b0;
    end else begin
      position_valid <= count_valid;
      if (holding) begin
        holding <= regrid || position != '0 || step_moved;
      end else if (moved) begin
        finishing <= position != '0;
        holding <= position == '0;
      end
    end

  always_ff @(posedge clk_word)
    position <= moved && position != '0 ? continued : target;

endmodule
