// stand-in for tpg_partition in the shell unit tests: a register target and a lane loopback
module tpg_partition (
  input  logic         clk_core,
  input  logic         rst_por_core_n,
  input  logic         rst_core_n,
  input  logic         clk_word_left,
  input  logic         rst_word_left_n,
  input  logic         clk_word_right,
  input  logic         rst_word_right_n,
  input  logic [95:0]  rx_word,
  output logic [167:0] delay_tap,
  output logic [63:0]  tx_word,
  input  logic         ref_toggle,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [14:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [15:0]  reg_rdata
);

  logic [6:0] tap_left = '0, tap_right = '0;
  assign delay_tap = {{12{tap_right}}, {12{tap_left}}};

  always_ff @(posedge clk_word_left)
    tx_word[31:0] <= rst_word_left_n ? rx_word[31:0] : '0;

  always_ff @(posedge clk_word_right)
    tx_word[63:32] <= rst_word_right_n ? rx_word[79:48] : '0;

  // registers 0x0000 to 0x00FF, reg_ack 4 cycles after reg_req as in the partition
  logic [15:0] storage [256];
  logic [2:0] pending;
  logic write_q;
  logic [14:0] addr_q;
  integer requests = 0;

  always_ff @(posedge clk_core)
    if (!rst_por_core_n) begin
      pending <= '0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      pending <= {pending[1:0], reg_req};
      if (reg_req) begin
        requests <= requests + 1;
        write_q <= reg_write;
        addr_q <= reg_addr;
        if (reg_write && reg_addr < 15'h100)
          storage[reg_addr[7:0]] <= reg_wdata;
      end
      if (pending[2]) begin
        reg_ack <= 1'b1;
        reg_error <= addr_q >= 15'h100;
        reg_rdata <= write_q || addr_q >= 15'h100 ? 16'h0 : storage[addr_q[7:0]];
      end
    end

endmodule
