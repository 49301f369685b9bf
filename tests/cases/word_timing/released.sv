module word_timing_released
  import tpg_timing_pkg::*;
(
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       slot_zero_pulse,
  output logic [6:0] word_count,
  output logic [6:0] word_count_next,
  output logic       count_valid
);

  logic pulse_sampled;
  logic pulse_captured;
  logic pulse_delayed;
  logic pulse_previous;
  logic reload;

  // fixed-phase capture of the core pulse, not synchronized. the falling word edge samples it
  // half a word after the core edge that launched it, so a word clock up to about 2 ns early or
  // late still takes it in the same word; a rising-edge capture would take it a word early as
  // soon as the word clock lags by more than the path's minimum delay
  always_ff @(negedge clk_word)
    pulse_sampled <= slot_zero_pulse;

  always_ff @(posedge clk_word)
    pulse_captured <= pulse_sampled;

  // one more word flop, placed beside the counter, takes the long route from the capture near
  // the core out of the reload and read position logic
  always_ff @(posedge clk_word)
    pulse_delayed <= pulse_captured;

  // the delayed pulse is seen in words 0 and 1, so its first word reloads the counter to 1
  assign reload = pulse_delayed && !pulse_previous;

  // the next count is an output too, so a consumer can register what it derives from the count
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
    if (!rst_word_n) begin
      pulse_previous <= 1'b1;
      count_valid <= 1'b0;
    end else begin
      pulse_previous <= pulse_delayed;
      if (reload)
        count_valid <= 1'b1;
    end

  always_ff @(posedge clk_word)
    word_count <= word_count_next;

endmodule
