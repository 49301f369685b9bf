`timescale 1ps/1fs

// Runs beside tb_top in Icarus. From the end of the power-on sequence, which is the first time
// that the sequencer reports done and all four partition resets are released, every output lane
// and spi_miso must stay 0 or 1 until the run ends EVENTS event periods later.
module fourstate_monitor;

  localparam real EVENT_PS = 800000.0;

  int events;
  int unknown = 0;
  int checks = 0;
  int transfers = 0;
  int lane_edges [16];
  bit armed = 0;
  real released_ps;

  task automatic check(input string when);
    checks++;
    if ($isunknown(tb_top.lane_out) || $isunknown(tb_top.spi_miso)) begin
      unknown++;
      if (unknown <= 20)
        $display("[%0.0f ns] ERROR unknown output %s: tx_p %b spi_miso %b", $realtime / 1000.0, when,
                 tb_top.lane_out, tb_top.spi_miso);
    end
  endtask

  always @(tb_top.lane_out or tb_top.spi_miso)
    if (armed)
      check("after a change");

  for (genvar lane = 0; lane < 16; lane++) begin : edges
    always @(tb_top.lane_out[lane])
      if (armed)
        lane_edges[lane]++;
  end

  always @(negedge tb_top.spi_cs_n)
    if (armed)
      transfers++;

  // a planted unknown on spi_miso must fail the run
  initial
    if ($test$plusargs("fourstate_fault")) begin
      wait (armed);
      #(EVENT_PS / 2);
      force tb_top.spi_miso = 1'bx;
      #(10000.0);
      release tb_top.spi_miso;
    end

  initial begin
    int quiet;
    if (!$value$plusargs("fourstate_events=%d", events))
      events = 4;
    for (int lane = 0; lane < 16; lane++)
      lane_edges[lane] = 0;
    wait (tb_top.dut.shell.sequence_done === 1'b1 && tb_top.dut.rst_por_core_n === 1'b1 &&
          tb_top.dut.rst_core_n === 1'b1 && tb_top.dut.rst_word_left_n === 1'b1 &&
          tb_top.dut.rst_word_right_n === 1'b1);
    released_ps = $realtime;
    armed = 1;
    $display("[%0.0f ns] power-on sequence over, outputs watched for %0d events", $realtime / 1000.0, events);
    check("at the end of the power-on sequence");
    #(events * EVENT_PS);
    armed = 0;
    quiet = 0;
    for (int lane = 0; lane < 16; lane++)
      if (lane_edges[lane] == 0)
        quiet++;
    $display("fourstate: %0d checks from %0.0f ns to %0.0f ns, %0d SPI transfers, %0d of 16 output lanes without an edge",
             checks, released_ps / 1000.0, $realtime / 1000.0, transfers, quiet);
    if (quiet != 0)
      $display("ERROR %0d output lanes never changed, so the run shows nothing of them", quiet);
    if (unknown == 0 && quiet == 0 && transfers > 0)
      $display("PASS fourstate: no unknown value on tx_p or spi_miso over %0d events after power-on", events);
    else
      $display("FAIL fourstate: %0d unknown values, %0d quiet lanes, %0d SPI transfers", unknown, quiet, transfers);
    $finish;
  end

endmodule
