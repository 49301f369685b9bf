`timescale 1ps/1fs
module tb_power_on;

  parameter [31:0] LEFT_SLIPS = 32'h0;
  parameter [31:0] RIGHT_SLIPS = 32'h0;
  parameter integer ALIGN_EDGE = 0;
  parameter integer EXPECT_FAIL = 0;
  parameter integer RIGHT_PHASE_STEPS = 0;
  parameter integer LEFT_ALIGNWD_IGNORED = 0;

  localparam realtime REF_PERIOD = 25000.0;
  localparam realtime CORE_PERIOD = REF_PERIOD * 2.0 / 3.0;

  reg ref_clk = 1'b0;
  reg spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire spi_miso;
  wire [15:0] tx_p;

  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  tpg_top #(.RIGHT_PHASE_STEPS(RIGHT_PHASE_STEPS)) dut (
    .ref_clk(ref_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rx_p(24'h0),
    .tx_p(tx_p)
  );

  defparam dut.shell.clocks.divider_left.SLIP_PATTERN = LEFT_SLIPS;
  defparam dut.shell.clocks.divider_right.SLIP_PATTERN = RIGHT_SLIPS;
  defparam dut.shell.clocks.pll_left.ALIGN_EDGE = ALIGN_EDGE;
  defparam dut.shell.clocks.divider_left.ALIGNWD_IGNORED = LEFT_ALIGNWD_IGNORED;

  // independent phase monitor: offset of each word edge from the last core edge
  realtime last_core = 0.0;
  integer planned [2];
  integer off_seen [2];
  integer planned_seen [2];
  integer ref_edges = 0;
  integer core_on_ref_parity = -1;
  realtime last_ref_rise = -1.0e9;

  initial begin
    planned[0] = -1;
    planned[1] = -1;
    off_seen[0] = 0;
    off_seen[1] = 0;
    planned_seen[0] = 0;
    planned_seen[1] = 0;
  end

  always @(posedge ref_clk) begin
    ref_edges = ref_edges + 1;
    last_ref_rise = $realtime;
  end

  always @(posedge dut.clk_core) begin
    last_core = $realtime;
    if ($realtime - last_ref_rise < 1.0 && core_on_ref_parity < 0 && dut.shell.lock_left)
      core_on_ref_parity = ref_edges % 2;
  end

  // planned: within the 700 ps tolerance of the divider check, either side of a core edge
  localparam realtime TOLERANCE = 700.0;

  task automatic classify(input integer side);
    realtime offset;
    begin
      offset = $realtime - last_core;
      while (offset > CORE_PERIOD / 4.0)
        offset = offset - CORE_PERIOD / 2.0;
      planned[side] = (offset < TOLERANCE && offset > -TOLERANCE) ? 1 : 0;
    end
  endtask

  always @(posedge dut.clk_word_left) classify(0);
  always @(posedge dut.clk_word_right) classify(1);

  // record the phase that each probe round actually saw
  always @(posedge dut.clk_core)
    if (dut.shell.sequencer.state == 4'd6) begin
      for (int s = 0; s < 2; s++)
        if (dut.shell.sequencer.pending[s]) begin
          $display("%0t ns side %0d try %0d: monitor says %s, probe round trip %0d, %s", $time / 1000,
                   s, dut.shell.sequencer.tries[s] + 1, planned[s] ? "planned" : "off",
                   dut.shell.sequencer.trip[s], dut.shell.sequencer.bad[s] ? "retry" : "accepted");
          if (planned[s]) planned_seen[s]++;
          else off_seen[s]++;
          if (planned[s] != !dut.shell.sequencer.bad[s]) begin
            $display("FAIL: the sequencer decision disagrees with the clock edges on side %0d", s);
            $finish;
          end
        end
    end

  integer errors = 0;

  initial begin
    #(2000 * REF_PERIOD);
    $display("phase_status %h clock_status %b", dut.shell.phase_status,
             {dut.shell.sequence_failed, dut.shell.sequence_done, dut.shell.lock_right, dut.shell.lock_left});
    if (EXPECT_FAIL) begin
      if (!dut.shell.sequence_failed || dut.rst_por_core_n || dut.rst_core_n) begin
        $display("FAIL: a divider that never comes up planned must leave the design in reset");
        errors++;
      end
    end else begin
      if (!dut.shell.sequence_done || !dut.rst_por_core_n || !dut.rst_core_n ||
          !dut.rst_word_left_n || !dut.rst_word_right_n) begin
        $display("FAIL: sequence not done or resets not released");
        errors++;
      end
      for (int s = 0; s < 2; s++) begin
        if (planned[s] != 1) begin
          $display("FAIL: side %0d released off phase", s);
          errors++;
        end
        if (off_seen[s] == 0) begin
          $display("FAIL: side %0d never came up off phase, the test shows nothing", s);
          errors++;
        end
      end
      if (dut.shell.phase_status[7] !== 1'b1 || dut.shell.phase_status[15] !== 1'b1 ||
          dut.shell.phase_status[6:4] != 3'd2 || dut.shell.phase_status[14:12] != 3'd2) begin
        $display("FAIL: PHASE_STATUS %h", dut.shell.phase_status);
        errors++;
      end
      if (dut.shell.phase_status[3:0] != off_seen[0] + 1 || dut.shell.phase_status[11:8] != off_seen[1] + 1) begin
        $display("FAIL: tries in PHASE_STATUS %h, off phases seen %0d and %0d", dut.shell.phase_status,
                 off_seen[0], off_seen[1]);
        errors++;
      end
    end
    $display("core clock rises with reference edges of parity %0d (ALIGN_EDGE %0d)", core_on_ref_parity,
             ALIGN_EDGE);
    if (errors == 0)
      $display("PASS tb_power_on");
    else
      $display("FAIL tb_power_on, %0d errors", errors);
    $finish;
  end

endmodule
