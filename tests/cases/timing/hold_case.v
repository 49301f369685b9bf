// clk and late_clock are related through four LUTs, so nextpnr analyses hold between them
module hold_case (
  input  wire clk,
  input  wire d,
  output wire q
);

  wire [2:0] chain;
  wire late_clock;
  wire launch_q, capture_q, capture_next_q, back_q;

  (* keep *) LUT4 #(.INIT(16'hAAAA)) stage0 (.A(clk), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[0]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) stage1 (.A(chain[0]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[1]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) stage2 (.A(chain[1]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[2]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) stage3 (.A(chain[2]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clock));

  TRELLIS_FF #(.REGSET("RESET")) launch (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(d), .Q(launch_q));
  TRELLIS_FF #(.REGSET("RESET")) capture (.CLK(late_clock), .LSR(1'b0), .CE(1'b1), .DI(launch_q), .Q(capture_q));
  TRELLIS_FF #(.REGSET("RESET")) capture_next (.CLK(late_clock), .LSR(1'b0), .CE(1'b1), .DI(capture_q), .Q(capture_next_q));
  TRELLIS_FF #(.REGSET("RESET")) back (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(capture_next_q), .Q(back_q));
  TRELLIS_FF #(.REGSET("RESET")) back_next (.CLK(clk), .LSR(1'b0), .CE(1'b1), .DI(back_q), .Q(q));

endmodule
