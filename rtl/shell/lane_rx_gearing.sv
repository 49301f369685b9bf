module lane_rx_gearing (
  input  logic       pad,
  input  logic       clk_edge,
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic       gearing_reset,
  input  logic [6:0] delay_tap,
  output logic [3:0] rx_word
);

  logic loadn, move, direction, delayed;
  logic [3:0] sample;

  delay_tap_adapter adapter (
    .clk(clk_word),
    .rst_n(rst_word_n),
    .tap_request(delay_tap),
    .loadn(loadn),
    .move(move),
    .direction(direction),
    .tap()
  );

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(pad),
    .LOADN(loadn),
    .MOVE(move),
    .DIRECTION(direction),
    .Z(delayed),
    .CFLAG()
  );

  IDDRX2F deserializer (
    .D(delayed),
    .SCLK(clk_word),
    .ECLK(clk_edge),
    .RST(gearing_reset),
    .ALIGNWD(1'b0),
    .Q3(sample[3]),
    .Q2(sample[2]),
    .Q1(sample[1]),
    .Q0(sample[0])
  );

  // first received bit (Q0) to rx_word[3]
  always_ff @(posedge clk_word)
    rx_word <= {sample[0], sample[1], sample[2], sample[3]};

endmodule
