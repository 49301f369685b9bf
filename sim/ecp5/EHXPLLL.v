`timescale 1ps/1fs
// behavioural model for simulation; CLKI_DIV = 1 only
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  // model only: reference rising edges until lock
  parameter integer LOCK_CYCLES = 40,
  // model only: the output dividers start on the reference edge after edge LOCK_CYCLES + ALIGN_EDGE,
  // which picks the reference edges that a slower output (CLKOS at 60 MHz) coincides with
  parameter integer ALIGN_EDGE = 0
) (
  input CLKI, CLKFB,
  input PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input STDBY, PLLWAKESYNC, RST,
  input ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output reg CLKOP = 1'b0,
  output reg CLKOS = 1'b0,
  output reg CLKOS2 = 1'b0,
  output reg CLKOS3 = 1'b0,
  output reg LOCK = 1'b0,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam integer FB_DIV_OUT =
    (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? CLKOP_DIV :
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV : CLKOS3_DIV;
  localparam integer FB_SHIFT8 =
    (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") ? 8 * (CLKOP_CPHASE - CLKOP_DIV + 1) + CLKOP_FPHASE :
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? 8 * (CLKOS_CPHASE - CLKOS_DIV + 1) + CLKOS_FPHASE :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? 8 * (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE :
    8 * (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE;
  // vco half periods per reference period
  localparam integer HALVES = 2 * CLKFB_DIV * FB_DIV_OUT;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  initial
    if (CLKI_DIV != 1)
      $fatal(1, "EHXPLLL model: CLKI_DIV %0d not modelled", CLKI_DIV);

  // reference period and lock
  realtime last_edge = 0.0;
  realtime period = 0.0;
  integer edges = 0;
  reg running = 1'b0;

  // running and period are nonblocking because the vco below reads them on the same reference
  // edge. Blocking, they left the start edge to the simulator's process order, and Icarus started
  // the vco one reference edge before Verilator, with the core clock in the other parity.
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      edges = 0;
      running <= 1'b0;
      LOCK = 1'b0;
    end else begin
      if (edges > 0)
        period <= $realtime - last_edge;
      last_edge = $realtime;
      edges = edges + 1;
      if (edges == LOCK_CYCLES + ALIGN_EDGE)
        running <= 1'b1;
      if (edges == LOCK_CYCLES + ALIGN_EDGE + 4)
        LOCK = 1'b1;
    end

  // vco, re-aligned on every reference edge
  reg vco = 1'b0;
  integer k;
  always @(posedge CLKI)
    if (running && period > 0.0)
      for (k = 0; k < HALVES; k = k + 1) begin
        if (k != 0)
          #(period / HALVES);
        vco = ~vco;
      end

  // static phase relative to the feedback output, in eighths of a vco period, kept positive
  function integer eighths(input integer cphase, input integer fphase, input integer div);
    begin
      eighths = 8 * (cphase - div + 1) + fphase - FB_SHIFT8;
      while (eighths < 0)
        eighths = eighths + 8 * div;
    end
  endfunction

  localparam integer OP_EIGHTHS = eighths(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV);
  localparam integer OS_EIGHTHS = eighths(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV);
  localparam integer OS2_EIGHTHS = eighths(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV);
  localparam integer OS3_EIGHTHS = eighths(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV);

  // The whole vco half periods of a shift are counted and only the rest, under half a vco period,
  // is a delayed assignment. Verilator 5.046 assigns the value found at the end of the delay, so a
  // delay longer than half the output period inverted the output (14 eighths at 240 MHz came out
  // 2.083 ns late), while Icarus assigns the value from the start.
  function reg divided(input integer count, input integer div, input integer shift8);
    begin
      if (count < shift8 / 4)
        divided = 1'b0;
      else
        divided = ((count - shift8 / 4) % (2 * div)) < div;
    end
  endfunction

  function realtime fraction(input integer shift8);
    fraction = (shift8 % 4) * (period / (CLKFB_DIV * FB_DIV_OUT)) / 8.0;
  endfunction

  // output dividers, counted in vco half periods from the start edge
  integer ticks = 0;
  reg op_raw = 1'b0, os_raw = 1'b0, os2_raw = 1'b0, os3_raw = 1'b0;
  always @(vco)
    if (running) begin
      op_raw = divided(ticks, CLKOP_DIV, OP_EIGHTHS);
      os_raw = divided(ticks, CLKOS_DIV, OS_EIGHTHS);
      os2_raw = divided(ticks, CLKOS2_DIV, OS2_EIGHTHS);
      os3_raw = divided(ticks, CLKOS3_DIV, OS3_EIGHTHS);
      ticks = ticks + 1;
    end else begin
      ticks = 0;
      {op_raw, os_raw, os2_raw, os3_raw} = 4'b0;
    end

  always @(op_raw)
    if (CLKOP_ENABLE == "ENABLED")
      CLKOP <= #(fraction(OP_EIGHTHS)) op_raw;
  always @(os_raw)
    if (CLKOS_ENABLE == "ENABLED")
      CLKOS <= #(fraction(OS_EIGHTHS)) os_raw;
  always @(os2_raw)
    if (CLKOS2_ENABLE == "ENABLED")
      CLKOS2 <= #(fraction(OS2_EIGHTHS)) os2_raw;
  always @(os3_raw)
    if (CLKOS3_ENABLE == "ENABLED")
      CLKOS3 <= #(fraction(OS3_EIGHTHS)) os3_raw;

endmodule
