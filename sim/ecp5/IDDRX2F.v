`timescale 1ps/1fs
// samples D on both edges of ECLK; Q0 is the earliest bit of the word that ends at the SCLK
// rising edge. Q changes on the ECLK falling edge after that SCLK edge, a quarter word after it.
module IDDRX2F #(
  parameter GSR = "ENABLED",
  // model only: DI setup and hold against ECLK from the speed 8 Trellis timing database
  // (IOLOGIC:MODE=IDDRX2F), applied to both edges; a D change inside them gives a drawn bit
  parameter real SETUP_PS = 284.0,
  parameter real HOLD_PS = 98.0
) (
  input D,
  input SCLK,
  input ECLK,
  input RST,
  input ALIGNWD,
  output reg Q3 = 1'b0,
  output reg Q2 = 1'b0,
  output reg Q1 = 1'b0,
  output reg Q0 = 1'b0
);

  reg [5:0] history = 6'b0;
  reg sclk_at_last_fall = 1'b0;
  reg sample;
  realtime last_change = -1.0e9;
  realtime last_edge = -1.0e9;

  // the bit drawn inside the window is a hash of the time of its edge, because $random and even
  // a count of ECLK events differ between simulators (Icarus sees the initial value as an event);
  // a D change at the instant of an edge then draws the same bit whichever process runs first,
  // as a setup miss or as a hold miss
  function automatic reg drawn(input realtime at);
    reg [63:0] femtoseconds;
    reg [31:0] mixed;
    femtoseconds = at * 1000.0;
    mixed = (femtoseconds[31:0] ^ femtoseconds[63:32]) * 32'h9E3779B1;
    mixed = mixed ^ (mixed >> 15);
    drawn = mixed[31];
  endfunction

  always @(D) begin
    if ($realtime - last_edge < HOLD_PS)
      history[0] = drawn(last_edge);
    last_change = $realtime;
  end

  always @(ECLK) begin
    if (ECLK === 1'b0) begin
      if (RST)
        {Q0, Q1, Q2, Q3} = 4'b0;
      else if (SCLK && !sclk_at_last_fall)
        {Q0, Q1, Q2, Q3} = history[4:1];
      sclk_at_last_fall = SCLK;
    end
    sample = D;
    if ($realtime - last_change < SETUP_PS)
      sample = drawn($realtime);
    history = {history[4:0], sample};
    last_edge = $realtime;
  end

endmodule
