module tpg_top #(
  // right pll trim in 260 ps steps for simulation, where the reference reaches both plls at once
  parameter int RIGHT_PHASE_STEPS = 0
) (
  input  logic        ref_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic [23:0] rx_p,
  output logic [15:0] tx_p
);

  logic clk_core, rst_por_core_n, rst_core_n;
  logic clk_word_left, rst_word_left_n, clk_word_right, rst_word_right_n;
  logic [95:0] rx_word;
  logic [167:0] delay_tap;
  logic [63:0] tx_word;
  logic ref_toggle;
  logic reg_req, reg_write, reg_ack, reg_error;
  logic [14:0] reg_addr;
  logic [15:0] reg_wdata, reg_rdata;

  // the synthesis flow elaborates the shell on its own and sets the trim there (4 steps), so the
  // shell is an external module without parameters when this file is read
`ifdef SYNTHESIS
  tpg_shell shell (
`else
  tpg_shell #(.RIGHT_PHASE_STEPS(RIGHT_PHASE_STEPS)) shell (
`endif
    .ref_clk(ref_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rx_p(rx_p),
    .tx_p(tx_p),
    .clk_core(clk_core),
    .rst_por_core_n(rst_por_core_n),
    .rst_core_n(rst_core_n),
    .clk_word_left(clk_word_left),
    .rst_word_left_n(rst_word_left_n),
    .clk_word_right(clk_word_right),
    .rst_word_right_n(rst_word_right_n),
    .rx_word(rx_word),
    .delay_tap(delay_tap),
    .tx_word(tx_word),
    .ref_toggle(ref_toggle),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  tpg_partition partition (
    .clk_core(clk_core),
    .rst_por_core_n(rst_por_core_n),
    .rst_core_n(rst_core_n),
    .clk_word_left(clk_word_left),
    .rst_word_left_n(rst_word_left_n),
    .clk_word_right(clk_word_right),
    .rst_word_right_n(rst_word_right_n),
    .rx_word(rx_word),
    .delay_tap(delay_tap),
    .tx_word(tx_word),
    .ref_toggle(ref_toggle),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

endmodule
