module lane_tx_gearing (
  input  logic       clk_edge,
  input  logic       clk_word,
  input  logic       gearing_reset,
  input  logic [3:0] tx_word,
  output logic       pad
);

  logic [3:0] word;

  always_ff @(posedge clk_word)
    word <= tx_word;

  // tx_word[3] leaves first (D0)
  ODDRX2F serializer (
    .SCLK(clk_word),
    .ECLK(clk_edge),
    .RST(gearing_reset),
    .D3(word[0]),
    .D2(word[1]),
    .D1(word[2]),
    .D0(word[3]),
    .Q(pad)
  );

endmodule
