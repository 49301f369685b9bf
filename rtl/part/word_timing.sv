module word_timing
  import tpg_timing_pkg::*;
(
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       slot_zero_pulse,
  output logic [6:0] word_count,
  output logic       count_valid,
  output logic       reload
);

  logic pulse_sampled;
  logic pulse_captured;
  logic pulse_delayed;
  logic [6:0] word_count_next;

  // fixed-phase capture of the core pulse, not synchronized. the falling word edge samples it
  // half a word after the core edge that launched it, so a word clock up to about 2 ns early or
  // late still takes it in the same word; a rising-edge capture would take it a word early as
  // soon as the word clock lags by more than the path's minimum delay
  (* crossing = "capture" *) always_ff @(negedge clk_word)
    pulse_sampled <= slot_zero_pulse;

  always_ff @(posedge clk_word)
    pulse_captured <= pulse_sampled;

  // the rising edge of the captured pulse is registered, so the long route from the capture
  // near the core ends in a flop and never feeds the count or read position logic. the pulse
  // is seen in words 0 and 1, so the reload lands in word 1 and loads 1
  always_ff @(posedge clk_word) begin
    pulse_delayed <= pulse_captured;
    reload <= rst_word_n && pulse_captured && !pulse_delayed;
  end

  // the reload is an output too, so that a consumer can follow the count with its own registers
  always_comb
    if (!rst_word_n)
      word_count_next = '0;
    else if (reload)
      word_count_next = 7'd1;
    else if (word_count == 7'(EVENT_WORDS - 1))
      word_count_next = '0;
    else
      word_count_next = word_count + 7'd1;

  always_ff @(posedge clk_word)
    if (!rst_word_n)
      count_valid <= 1'b0;
    else if (reload)
      count_valid <= 1'b1;

  always_ff @(posedge clk_word)
    word_count <= word_count_next;

endmodule
