module shell_clocking #(
  // right edge clock delay in eighths of a vco period (260 ps), 0 to 127
  parameter int RIGHT_PHASE_STEPS = 0
) (
  input  logic ref_clk,

  input  logic stop_left,
  input  logic stop_right,
  input  logic divider_reset_left,
  input  logic divider_reset_right,
  input  logic align_left,
  input  logic align_right,

  output logic clk_ref,
  output logic clk_core,
  output logic clk_edge_left,
  output logic clk_edge_right,
  output logic clk_word_left,
  output logic clk_word_right,
  output logic lock_left,
  output logic lock_right
);

  localparam int RIGHT_CPHASE = 1 + RIGHT_PHASE_STEPS / 8;
  localparam int RIGHT_FPHASE = RIGHT_PHASE_STEPS % 8;

  logic pll_edge_left, pll_edge_right, pll_feedback_right;

  // left pll: 40 MHz x 6 = 240 MHz edge clock, vco 480 MHz, core clock from the same vco
  (* FREQUENCY_PIN_CLKI = "40" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(6),
    .CLKOP_DIV(2),
    .CLKOS_DIV(8),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(1),
    .CLKOS_CPHASE(7),
    .CLKOP_FPHASE(0),
    .CLKOS_FPHASE(0),
    .FEEDBK_PATH("INT_OP")
  ) pll_left (
    .CLKI(ref_clk),
    .CLKFB(1'b0),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(pll_edge_left),
    .CLKOS(clk_core),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(lock_left),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // reference onto the primary clock network, for the right pll and the reference flops
  DCCA ref_buffer (
    .CLKI(ref_clk),
    .CE(1'b1),
    .CLKO(clk_ref)
  );

  // right pll: the loop closes on CLKOS at nominal phase, so the CLKOP trim is not cancelled
  (* FREQUENCY_PIN_CLKI = "40" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(6),
    .CLKOP_DIV(2),
    .CLKOS_DIV(2),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOP_CPHASE(RIGHT_CPHASE),
    .CLKOS_CPHASE(1),
    .CLKOP_FPHASE(RIGHT_FPHASE),
    .CLKOS_FPHASE(0),
    .FEEDBK_PATH("INT_OS")
  ) pll_right (
    .CLKI(clk_ref),
    .CLKFB(1'b0),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(pll_edge_right),
    .CLKOS(pll_feedback_right),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(lock_right),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // edge clocks and word dividers
  ECLKSYNCB edge_sync_left (
    .ECLKI(pll_edge_left),
    .STOP(stop_left),
    .ECLKO(clk_edge_left)
  );

  CLKDIVF #(.DIV("2.0")) divider_left (
    .CLKI(clk_edge_left),
    .RST(divider_reset_left),
    .ALIGNWD(align_left),
    .CDIVX(clk_word_left)
  );

  ECLKSYNCB edge_sync_right (
    .ECLKI(pll_edge_right),
    .STOP(stop_right),
    .ECLKO(clk_edge_right)
  );

  CLKDIVF #(.DIV("2.0")) divider_right (
    .CLKI(clk_edge_right),
    .RST(divider_reset_right),
    .ALIGNWD(align_right),
    .CDIVX(clk_word_right)
  );

endmodule
