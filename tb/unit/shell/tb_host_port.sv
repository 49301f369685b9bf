`timescale 1ps/1fs
module tb_host_port;

  localparam realtime REF_PERIOD = 25000.0;
  localparam realtime SCK_PERIOD = 40000.0;
  localparam realtime CORE_PERIOD = REF_PERIOD * 2.0 / 3.0;

  reg ref_clk = 1'b0;
  reg spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  wire spi_miso;
  wire [15:0] tx_p;
  // odd lanes held high, even lanes low
  wire [23:0] rx_p = 24'hAAAAAA;

  always #(REF_PERIOD / 2.0) ref_clk = ~ref_clk;

  tpg_top dut (
    .ref_clk(ref_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rx_p(rx_p),
    .tx_p(tx_p)
  );

  integer failures = 0;

  // miso samples taken high while cs_n is high
  integer idle_high = 0;

  task automatic sample_idle;
    if (spi_miso !== 1'b0)
      idle_high++;
  endtask

  task automatic transfer(input bit read, input [14:0] addr, input [15:0] wdata,
                          input integer stop_after, output [15:0] rdata, output [7:0] response);
    reg [55:0] out_bits, in_bits;
    integer i;
    begin
      out_bits = {read, addr, 8'h00, wdata, 16'h0000};
      in_bits = '0;
      sample_idle();
      spi_cs_n = 1'b0;
      for (i = 0; i < 56 && i < stop_after; i++) begin
        spi_mosi = out_bits[55 - i];
        #(SCK_PERIOD / 2.0);
        spi_sck = 1'b1;
        in_bits[55 - i] = spi_miso;
        #(SCK_PERIOD / 2.0);
        spi_sck = 1'b0;
      end
      // cs_n rises 20 ns after the last edge, then stays high for two sck periods
      #20000.0;
      spi_cs_n = 1'b1;
      #1000.0;
      sample_idle();
      #(2.0 * SCK_PERIOD - 1000.0);
      sample_idle();
      // miso is 0 outside the read data and the response
      if (stop_after >= 56 &&
          (in_bits[55:32] !== '0 || in_bits[15:8] !== '0 || (!read && in_bits[31:16] !== '0))) begin
        $display("FAIL: %s %h: miso %h outside the read data and response", read ? "read" : "write",
                 addr, in_bits);
        failures++;
      end
      rdata = in_bits[31:16];
      response = in_bits[7:0];
    end
  endtask

  task automatic expect_access(input bit read, input [14:0] addr, input [15:0] wdata,
                               input [15:0] expect_data, input [7:0] expect_response);
    reg [15:0] rdata;
    reg [7:0] response;
    begin
      transfer(read, addr, wdata, 56, rdata, response);
      if (response !== expect_response || (read && rdata !== expect_data)) begin
        $display("FAIL: %s %h: data %h response %h, expected %h %h", read ? "read" : "write", addr,
                 rdata, response, expect_data, expect_response);
        failures++;
      end else
        $display("%s %h: data %h response %h", read ? "read " : "write", addr, read ? rdata : wdata,
                 response);
    end
  endtask

  // no request reaches the partition in a core datapath reset or its release cycle
  reg core_was_running = 1'b0;
  integer release_cycle_requests = 0;
  always @(posedge dut.clk_core) begin
    if (dut.reg_req && (!dut.rst_core_n || !core_was_running)) begin
      $display("FAIL: partition request during reset or its release cycle");
      failures++;
    end
    if (dut.shell.bridge.state == 0 && dut.shell.bridge.request_sync != dut.shell.bridge.last_request &&
        dut.rst_core_n && !core_was_running)
      release_cycle_requests++;
    core_was_running <= dut.rst_core_n;
  end

  reg [15:0] rdata;
  reg [7:0] response;
  integer k, requests_before;
  integer served_after_release = 0;

  initial begin
    wait (dut.shell.sequence_done);
    repeat (20) @(posedge dut.clk_core);

    // shell and partition registers
    expect_access(1, 15'h7F00, 0, 16'h5001, 8'h01);
    expect_access(0, 15'h0005, 16'h1234, 0, 8'h01);
    expect_access(1, 15'h0005, 0, 16'h1234, 8'h01);
    expect_access(1, 15'h0200, 0, 16'h0000, 8'h03);
    expect_access(1, 15'h7F10, 0, 16'h0000, 8'h03);
    expect_access(0, 15'h7F00, 16'hFFFF, 0, 8'h03);
    expect_access(1, 15'h7F02, 0, dut.shell.phase_status, 8'h01);

    // an aborted frame clears only the bit counter and shift register
    transfer(0, 15'h0005, 16'hDEAD, 30, rdata, response);
    expect_access(1, 15'h0005, 0, 16'h1234, 8'h01);
    transfer(1, 15'h0006, 0, 10, rdata, response);
    expect_access(0, 15'h0006, 16'h00AB, 0, 8'h01);
    expect_access(1, 15'h0006, 0, 16'h00AB, 8'h01);

    // reads cut short in the read data and in the response leave nothing to shift out
    transfer(1, 15'h0005, 0, 30, rdata, response);
    expect_access(1, 15'h0006, 0, 16'h00AB, 8'h01);
    transfer(1, 15'h0005, 0, 52, rdata, response);
    expect_access(0, 15'h0006, 16'h00CD, 0, 8'h01);
    expect_access(1, 15'h0006, 0, 16'h00CD, 8'h01);

    // core datapath reset: partition refused, shell served, no replay after release
    requests_before = dut.partition.requests;
    expect_access(0, 15'h7F01, 16'h0001, 0, 8'h01);
    expect_access(1, 15'h0005, 0, 16'h0000, 8'h02);
    expect_access(0, 15'h0005, 16'h5555, 0, 8'h02);
    expect_access(1, 15'h7F01, 0, 16'h0001, 8'h01);
    expect_access(0, 15'h7F01, 16'h0000, 0, 8'h01);
    expect_access(1, 15'h0005, 0, 16'h1234, 8'h01);
    if (dut.partition.requests != requests_before + 1) begin
      $display("FAIL: %0d partition requests across the reset, expected 1",
               dut.partition.requests - requests_before);
      failures++;
    end

    // word domain resets alone
    expect_access(0, 15'h7F01, 16'h0002, 0, 8'h01);
    repeat (10) @(posedge dut.clk_core);
    if (dut.rst_word_left_n !== 1'b0 || dut.rst_word_right_n !== 1'b1 || dut.rst_core_n !== 1'b1) begin
      $display("FAIL: RESET bit 1 must reset word_left alone");
      failures++;
    end
    expect_access(1, 15'h0005, 0, 16'h1234, 8'h01);
    expect_access(0, 15'h7F01, 16'h0004, 0, 8'h01);
    repeat (10) @(posedge dut.clk_core);
    if (dut.rst_word_left_n !== 1'b1 || dut.rst_word_right_n !== 1'b0) begin
      $display("FAIL: RESET bit 2 must reset word_right alone");
      failures++;
    end
    expect_access(0, 15'h7F01, 16'h0000, 0, 8'h01);

    // a partition read landing on each core cycle around the release of a core reset
    for (k = 0; k < 32; k++) begin
      force dut.shell.reset_request[0] = 1'b1;
      fork
        transfer(1, 15'h0005, 0, 56, rdata, response);
        begin
          #(14.0 * SCK_PERIOD + k * CORE_PERIOD / 4.0);
          release dut.shell.reset_request[0];
        end
      join
      if (response == 8'h01 && rdata == 16'h1234)
        served_after_release++;
      else if (response != 8'h02) begin
        $display("FAIL: read around the reset release answered %h %h", response, rdata);
        failures++;
      end
    end
    $display("reads around the release: %0d served, %0d refused, %0d requests seen in the release cycle",
             served_after_release, 32 - served_after_release, release_cycle_requests);
    if (release_cycle_requests == 0 || served_after_release == 0 || served_after_release == 32) begin
      $display("FAIL: the sweep did not cover the release cycle");
      failures++;
    end

    // spy capture and read-out
    expect_access(0, 15'h7F04, 16'h0001, 0, 8'h01);
    repeat (600) @(posedge dut.clk_core);
    expect_access(1, 15'h7F04, 0, 16'h0003, 8'h01);
    expect_access(0, 15'h7F05, 16'h0050, 0, 8'h01);
    expect_access(1, 15'h7F06, 0, 16'hF0F0, 8'h01);
    expect_access(1, 15'h7F05, 0, 16'h0051, 8'h01);
    expect_access(0, 15'h7F05, 16'h0520, 0, 8'h01);
    expect_access(1, 15'h7F06, 0, 16'hF0F0, 8'h01);

    // miso is low while cs_n is high
    if (idle_high != 0) begin
      $display("FAIL: miso high at %0d samples with cs_n high", idle_high);
      failures++;
    end

    if (failures == 0)
      $display("PASS tb_host_port");
    else
      $display("FAIL tb_host_port, %0d failures", failures);
    $finish;
  end

  initial begin
    #(400000.0 * REF_PERIOD);
    $display("FAIL tb_host_port: timeout");
    $finish;
  end

endmodule
