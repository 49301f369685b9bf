module word_timing
  import tpg_timing_pkg::*;
(
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       slot_zero_pulse,
  output logic [6:0] word_count,
  output logic       count_valid
);

  logic pulse_captured;
  logic pulse_previous;
  logic reload;

  // fixed-phase capture of the core pulse, timed as a one-word path and not synchronized
  always_ff @(posedge clk_word)
    pulse_captured <= slot_zero_pulse;

  // the pulse is seen in words 95 and 0, its first word reloads the counter
  assign reload = pulse_captured && !pulse_previous;

  always_ff @(posedge clk_word)
    if (!rst_word_n) begin
      pulse_previous <= 1'b1;
      word_count <= '0;
      count_valid <= 1'b0;
    end else begin
      pulse_previous <= pulse_captured;
      if (reload) begin
        word_count <= '0;
        count_valid <= 1'b1;
      end else if (word_count == 7'(EVENT_WORDS - 1)) begin
        word_count <= '0;
      end else begin
        word_count <= word_count + 7'd1;
      end
    end

endmodule
