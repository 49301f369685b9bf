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

  // Output buffer read position of a word domain. The position of the next word follows the
  // count of the next word: target = (next count - READ_WORD - half) mod EVENT_WORDS. A grid move
  // (a reload that moves the count, half changing, or regrid) lets the frame on the wire finish
  // on its own position count, which the core also keeps. Zeros are then sent up to the first
  // frame start of the new grid after regrid falls. Position 0 is the last nibble.
  //
  // Every term is taken from a register of the word domain, word_timing's count and reload
  // among them, and never from the next count: the target for a counting word is kept in two
  // registers (one per half), and a grid move is told from the reload, the count and the half
  // of this word and the last. The position register holds the last target whenever the move
  // decision is used (not finishing, not holding), so the target differs from the position
  // stepped on by one exactly when:
  //   domain reset:  word_count != (half_previous - half - 1) mod EVENT_WORDS
  //   reload:        word_count != (half_previous - half) mod EVENT_WORDS
  //   counting on:   half != half_previous
  // make prove-read-pointer shows this module equal to the one that computes the target from
  // the next count (tests/cases/read_pointer/released.sv).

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

  // counts at which a domain reset or a reload leaves the position stepping on by one:
  // (half_previous - half - 1) and (half_previous - half) mod EVENT_WORDS
  logic [6:0] reset_count;
  logic [6:0] reload_count;

  always_comb
    case ({half_previous, half})
      2'b01: begin
        reset_count = wrap(-2);
        reload_count = wrap(-1);
      end
      2'b10: begin
        reset_count = wrap(0);
        reload_count = wrap(1);
      end
      default: begin
        reset_count = wrap(-1);
        reload_count = wrap(0);
      end
    endcase

  always_comb
    if (!rst_word_n)
      step_moved = word_count != reset_count;
    else if (reload)
      step_moved = word_count != reload_count;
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
        holding <= regrid || target != '0;
      end else if (moved) begin
        finishing <= position != '0;
        holding <= position == '0;
      end
    end

  always_ff @(posedge clk_word)
    position <= moved && position != '0 ? continued : target;

endmodule
