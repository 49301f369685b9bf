`timescale 1ps/1fs
module tb_pll_phase;

  localparam realtime REF_PERIOD = 25000.0;
  localparam realtime EDGE_PERIOD = REF_PERIOD / 6.0;
  localparam realtime STEP = EDGE_PERIOD / 16.0;
  localparam int STEPS = 16;

  reg ref_clk = 1'b0;
  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  wire [STEPS-1:0] trimmed, nominal, locked;
  realtime nominal_rise [STEPS];
  realtime offset [STEPS];
  int measured [STEPS];

  // right pll setting for every trim within one edge period
  for (genvar s = 0; s < STEPS; s++) begin : trim
    EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(6),
      .CLKOP_DIV(2),
      .CLKOS_DIV(2),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOP_CPHASE(1 + s / 8),
      .CLKOS_CPHASE(1),
      .CLKOP_FPHASE(s % 8),
      .CLKOS_FPHASE(0),
      .FEEDBK_PATH("INT_OS")
    ) pll (
      .CLKI(ref_clk), .CLKFB(1'b0),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
      .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(trimmed[s]), .CLKOS(nominal[s]), .CLKOS2(), .CLKOS3(),
      .LOCK(locked[s]), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    always @(posedge nominal[s])
      nominal_rise[s] = $realtime;

    always @(posedge trimmed[s])
      if (locked[s]) begin
        offset[s] = $realtime - nominal_rise[s];
        if (offset[s] > EDGE_PERIOD - 1.0)
          offset[s] = offset[s] - EDGE_PERIOD;
        measured[s]++;
      end
  end

  // left pll: core clock on the edge clock
  wire edge_left, core, lock_left;
  realtime edge_rise = 0.0;
  realtime core_offset = -1.0;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(2), .CLKOS_DIV(8),
    .CLKOS_ENABLE("ENABLED"), .CLKOP_CPHASE(1), .CLKOS_CPHASE(7), .FEEDBK_PATH("INT_OP")
  ) pll_left (
    .CLKI(ref_clk), .CLKFB(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(edge_left), .CLKOS(core), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  always @(posedge edge_left)
    edge_rise = $realtime;

  always @(posedge core)
    if (lock_left)
      core_offset = $realtime - edge_rise;

  int errors = 0;

  initial begin
    for (int s = 0; s < STEPS; s++)
      measured[s] = 0;
    #(80 * REF_PERIOD);

    // the trimmed edge follows the nominal one by the trim, modulo one edge period
    for (int s = 0; s < STEPS; s++) begin
      $display("trim %2d steps: CLKOP %8.1f ps after CLKOS, expected %8.1f ps", s, offset[s], s * STEP);
      if (measured[s] == 0 || offset[s] < s * STEP - 1.0 || offset[s] > s * STEP + 1.0) begin
        $display("FAIL: trim %0d steps", s);
        errors++;
      end
    end

    $display("core clock %0.1f ps after the left edge clock", core_offset);
    if (core_offset < -1.0 || core_offset > 1.0) begin
      $display("FAIL: core clock off the left edge clock");
      errors++;
    end

    if (errors == 0)
      $display("PASS tb_pll_phase");
    else
      $display("FAIL tb_pll_phase, %0d errors", errors);
    $finish;
  end

endmodule
