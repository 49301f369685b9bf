module tb_crc16;

  localparam logic [71:0] CHECK_TEXT = "123456789";

  logic [15:0] state1, state4, state8;
  logic [15:0] next1, next4, next8;
  logic [0:0]  data1;
  logic [3:0]  data4;
  logic [7:0]  data8;
  int errors = 0;
  logic [15:0] expected;
  logic [15:0] final_crc;

  crc16 #(.BITS(1)) step1 (.crc_in(state1), .data(data1), .crc_out(next1));
  crc16 #(.BITS(4)) step4 (.crc_in(state4), .data(data4), .crc_out(next4));
  crc16 #(.BITS(8)) step8 (.crc_in(state8), .data(data8), .crc_out(next8));

  initial begin
    expected = $test$plusargs("fault") ? 16'h29B0 : 16'h29B1;
    state1 = 16'hFFFF;
    state4 = 16'hFFFF;
    state8 = 16'hFFFF;

    for (int i = 71; i >= 0; i--) begin
      data1 = CHECK_TEXT[i];
      #1 state1 = next1;
    end
    for (int i = 17; i >= 0; i--) begin
      data4 = CHECK_TEXT[i*4 +: 4];
      #1 state4 = next4;
    end
    for (int i = 8; i >= 0; i--) begin
      data8 = CHECK_TEXT[i*8 +: 8];
      #1 state8 = next8;
    end

    if (state1 !== expected) begin errors++; $display("FAIL crc16 bits=1 %h", state1); end
    if (state4 !== expected) begin errors++; $display("FAIL crc16 bits=4 %h", state4); end
    if (state8 !== expected) begin errors++; $display("FAIL crc16 bits=8 %h", state8); end

    // appending the crc leaves a zero remainder, which the receiver checks
    final_crc = state4;
    for (int i = 3; i >= 0; i--) begin
      data4 = final_crc[i*4 +: 4];
      #1 state4 = next4;
    end
    if (state4 !== 16'h0000) begin errors++; $display("FAIL crc16 residue %h", state4); end

    if (errors == 0) $display("PASS tb_crc16");
    else $display("FAIL tb_crc16 errors=%0d", errors);
    $finish;
  end

endmodule
