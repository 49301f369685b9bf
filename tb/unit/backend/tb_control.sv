module tb_control;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int KINDS = 4;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [14:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [15:0] reg_rdata;

  logic resync_request, measure_request;
  logic [4:0] ref_lane;
  logic [5:0] slot_offset;
  logic [1:0] xing_trim;
  logic [3:0] good_frames;
  logic resync_done = 1'b0, resync_refused = 1'b0, measure_done = 1'b0;
  logic xing_valid = 1'b0, half = 1'b0;
  logic [1:0] xing_phase = '0;
  logic [11:0] slot_xing = '0;
  logic [31:0] event_count = '0;
  logic [NUM_LANES*7-1:0] arrival_word = '0;
  logic [NUM_LANES-1:0] arrival_valid = '0;
  logic [NUM_LANES-1:0] lane_enable, lane_reset;
  logic [NUM_LANES-1:0] lane_locked = '0;
  logic [KINDS-1:0][NUM_LANES-1:0] event_pulse = '0;
  logic active_bank, table_bank;
  logic [6:0] table_addr;
  logic [NUM_BINS-1:0] table_write;
  logic [ADDRESS_BITS-1:0] table_wdata;

  control_regs dut (
    .clk, .rst_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .resync_request, .measure_request, .ref_lane, .slot_offset, .xing_trim, .good_frames,
    .resync_done, .resync_refused, .measure_done, .xing_valid, .half, .xing_phase, .slot_xing,
    .event_count, .arrival_word, .arrival_valid,
    .lane_enable, .lane_reset, .lane_locked,
    .crc_error_event(event_pulse[0]), .lock_loss_event(event_pulse[1]),
    .window_error_event(event_pulse[2]), .masked_event(event_pulse[3]),
    .expansion_start(1'b0), .active_bank, .table_bank, .table_addr, .table_write, .table_wdata,
    .table_rdata('0)
  );

  // +bad expects a wrong identification, to show that the checks fail
  logic bad;
  initial bad = $test$plusargs("bad");

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int resync_pulses = 0;
  int measure_pulses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (resync_request) resync_pulses <= resync_pulses + 1;
    if (measure_request) measure_pulses <= measure_pulses + 1;
  end

  task automatic access(input logic write, input logic [14:0] addr, input logic [15:0] data,
                        output logic [15:0] value, output logic error);
    int waited;
    @(posedge clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge clk);
    #1;
    reg_req = 1'b0;
    waited = 1;
    while (!reg_ack && waited < 8) begin
      @(posedge clk);
      #1;
      waited++;
    end
    if (!reg_ack || waited != 4) begin
      $display("FAIL: 0x%04x answered after %0d cycles, expected 4", addr, waited);
      errors++;
    end
    value = reg_rdata;
    error = reg_error;
  endtask

  task automatic expect_read(input logic [14:0] addr, input logic [15:0] expected);
    logic [15:0] value;
    logic error;
    access(1'b0, addr, 16'h0, value, error);
    checks++;
    if (value !== expected || error !== 1'b0) begin
      $display("FAIL: read 0x%04x = 0x%04x error %0d, expected 0x%04x", addr, value, error, expected);
      errors++;
    end
  endtask

  task automatic write(input logic [14:0] addr, input logic [15:0] data);
    logic [15:0] value;
    logic error;
    access(1'b1, addr, data, value, error);
    checks++;
    if (error !== 1'b0) begin
      $display("FAIL: write 0x%04x answered with an error", addr);
      errors++;
    end
  endtask

  task automatic expect_error(input logic write_access, input logic [14:0] addr);
    logic [15:0] value;
    logic error;
    access(write_access, addr, 16'h5555, value, error);
    checks++;
    if (error !== 1'b1 || value !== 16'h0) begin
      $display("FAIL: 0x%04x gave no bad-address answer", addr);
      errors++;
    end
  endtask

  task automatic pulse(input int kind, input int lane);
    @(posedge clk);
    #1;
    event_pulse[kind][lane] = 1'b1;
    @(posedge clk);
    #1;
    event_pulse[kind][lane] = 1'b0;
  endtask

  int expected_count [KINDS][NUM_LANES];

  task automatic check_counters();
    for (int k = 0; k < KINDS; k++)
      for (int l = 0; l < NUM_LANES; l++)
        expect_read(15'(32'h0040 + 32 * k + l), 16'(expected_count[k][l]));
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // reads during the power-on sweep return zero, then the defaults
    expect_read(15'h0041, 16'h0);
    repeat (140) @(posedge clk);
    expect_read(15'h0000, {VARIANT == 0 ? 4'hA : 4'hB, 12'h001} ^ {15'd0, bad});
    expect_read(15'h0006, 16'd2);
    expect_read(15'h0008, LANE_PRESENT[15:0]);
    expect_read(15'h0009, 16'(LANE_PRESENT[23:16]));
    expect_read(15'h000A, 16'h0);
    expect_read(15'h0002, 16'h0);

    // settings and their widths
    write(15'h0003, 16'hFFFF);
    write(15'h0004, 16'hFFEA);
    write(15'h0005, 16'hFFFE);
    write(15'h0006, 16'h0000);
    expect_read(15'h0003, 16'h001F);
    expect_read(15'h0004, 16'h002A);
    expect_read(15'h0005, 16'h0002);
    expect_read(15'h0006, 16'h0001);
    write(15'h0006, 16'h000F);
    expect_read(15'h0006, 16'h000F);
    write(15'h0008, 16'hA5A5);
    write(15'h0009, 16'hFF3C);
    write(15'h000A, 16'h0101);
    write(15'h000B, 16'h0080);
    expect_read(15'h0009, 16'h003C);
    checks++;
    if (lane_enable !== 24'h3CA5A5 || lane_reset !== 24'h800101 || ref_lane !== 5'h1F
        || slot_offset !== 6'h2A || xing_trim !== 2'd2 || good_frames !== 4'hF) begin
      $display("FAIL: settings %06x %06x %02x %02x %0d %0d", lane_enable, lane_reset, ref_lane,
               slot_offset, xing_trim, good_frames);
      errors++;
    end

    // live inputs
    lane_locked = 24'h5A0F33;
    slot_xing = 12'd3531;
    arrival_word[5*7 +: 7] = 7'd93;
    arrival_valid[5] = 1'b1;
    arrival_word[23*7 +: 7] = 7'd17;
    xing_valid = 1'b1;
    half = 1'b1;
    xing_phase = 2'd2;
    expect_read(15'h000C, 16'h0F33);
    expect_read(15'h000D, 16'h005A);
    expect_read(15'h000E, 16'd3531);
    expect_read(15'h0025, 16'h805D);
    expect_read(15'h0037, 16'h0011);
    expect_read(15'h0002, 16'h0290);

    // event count: the low read latches the high half
    event_count = 32'h1234_5678;
    expect_read(15'h0010, 16'h5678);
    event_count = 32'h9ABC_DEF0;
    expect_read(15'h0011, 16'h1234);
    expect_read(15'h0010, 16'hDEF0);
    expect_read(15'h0011, 16'h9ABC);

    // commands and sticky bits
    write(15'h0001, 16'h0003);
    repeat (2) @(posedge clk);
    checks++;
    if (resync_pulses != 1 || measure_pulses != 1) begin
      $display("FAIL: %0d resync and %0d measure requests", resync_pulses, measure_pulses);
      errors++;
    end
    @(posedge clk); #1 {resync_done, resync_refused, measure_done} = 3'b111;
    @(posedge clk); #1 {resync_done, resync_refused, measure_done} = 3'b000;
    expect_read(15'h0002, 16'h02B3);
    write(15'h0002, 16'h0021);
    expect_read(15'h0002, 16'h0292);
    write(15'h0002, 16'h0002);
    expect_read(15'h0002, 16'h0290);

    // counters: single events, events of every kind on one lane together, events on all lanes
    for (int k = 0; k < KINDS; k++)
      for (int l = 0; l < NUM_LANES; l++)
        expected_count[k][l] = 0;
    for (int n = 0; n < 5; n++) begin
      for (int k = 0; k < KINDS; k++)
        for (int l = 0; l < NUM_LANES; l++)
          if ((l + k + n) % 3 == 0) begin
            event_pulse[k][l] = 1'b1;
            expected_count[k][l]++;
          end
      @(posedge clk);
      #1 event_pulse = '0;
      repeat (47) @(posedge clk);
      #1;
    end
    repeat (100) @(posedge clk);
    check_counters();

    // the clear wins over an increment in the same cycle
    fork
      write(15'h0001, 16'h0008);
      begin
        repeat (2) @(posedge clk);
        #1 event_pulse[0][4] = 1'b1;
        @(posedge clk);
        #1 event_pulse[0][4] = 1'b0;
      end
    join
    expect_read(15'h0044, 16'h0);
    repeat (140) @(posedge clk);
    for (int k = 0; k < KINDS; k++)
      for (int l = 0; l < NUM_LANES; l++)
        expected_count[k][l] = 0;
    check_counters();

    // saturation at 0xFFFF, one event every 48 cycles
    for (int n = 0; n < 65537; n++) begin
      event_pulse[1][9] = 1'b1;
      @(posedge clk);
      #1 event_pulse[1][9] = 1'b0;
      repeat (47) @(posedge clk);
      #1;
    end
    repeat (100) @(posedge clk);
    expect_read(15'h0069, 16'hFFFF);
    expect_read(15'h0068, 16'h0000);

    // decoding
    expect_error(1'b0, 15'h000F);
    expect_error(1'b1, 15'h0014);
    expect_error(1'b0, 15'h0038);
    expect_error(1'b0, 15'h0058);
    expect_error(1'b0, 15'h00C0);
    expect_error(1'b0, 15'h0100);
    expect_error(1'b1, 15'h2000);
    expect_error(1'b0, 15'h7F00);
    expect_error(1'b1, 15'(32'h1000 + 128 * NUM_BINS));
    write(15'h000C, 16'hFFFF);
    expect_read(15'h000C, 16'h0F33);
    expect_read(15'h0001, 16'h0000);

    if (errors == 0)
      $display("PASS: %0d register checks", checks);
    else
      $display("FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
