module tb_partition;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int EVENTS = 12;
  localparam int FIRST_WORD = (2 * OUT_START + 4) % EVENT_WORDS;

  // +skew=N moves the expected frame start, to show that the frame check fails
  int skew = 0;
  initial void'($value$plusargs("skew=%d", skew));

  // word clocks at twice the core clock, rising together on even words
  logic clk_core = 1'b0;
  logic clk_word = 1'b0;

  always #12 clk_core = !clk_core;
  always #6 clk_word = !clk_word;

  logic rst_por_core_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_word_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [14:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic        reg_error;
  logic [15:0] reg_rdata;
  logic [OUT_LANES*4-1:0] tx_word;
  logic [NUM_LANES*7-1:0] delay_tap;

  tpg_partition dut (
    .clk_core,
    .rst_por_core_n,
    .rst_core_n,
    .clk_word_left(clk_word),
    .rst_word_left_n(rst_word_n),
    .clk_word_right(clk_word),
    .rst_word_right_n(rst_word_n),
    .rx_word('0),
    .delay_tap,
    .tx_word,
    .ref_toggle(1'b0),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_error,
    .reg_rdata
  );

  function automatic logic [15:0] crc16(input logic [383:0] frame);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 383; i >= 16; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ frame[i]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  int errors = 0;
  int frames = 0;

  // frames on every lane, taken from the word of the left word counter where a frame starts
  logic [383:0] shift [OUT_LANES];
  int words_in = -1;

  always @(posedge clk_word) begin
    if (dut.side[0].words.count_valid && dut.side[0].words.word_count == 7'((FIRST_WORD + skew) % EVENT_WORDS))
      words_in <= 1;
    else if (words_in > 0)
      words_in <= words_in + 1;
    for (int j = 0; j < OUT_LANES; j++)
      shift[j] <= {shift[j][379:0], tx_word[j*4 +: 4]};
    if (words_in == EVENT_WORDS) begin
      for (int j = 0; j < OUT_LANES; j++) begin
        if (shift[j][15:0] !== crc16(shift[j]) || shift[j][371] !== 1'b1 || shift[j][367:16] !== '0) begin
          $display("FAIL: lane %0d frame %096x", j, shift[j]);
          errors++;
        end
      end
      frames++;
    end
  end

  task automatic access(input logic write, input logic [14:0] addr, input logic [15:0] data,
                        input logic [15:0] expect_data, input logic expect_error);
    @(posedge clk_core);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    @(posedge clk_core);
    #1;
    reg_req = 1'b0;
    for (int i = 0; i < 4 && !reg_ack; i++)
      @(posedge clk_core);
    if (!reg_ack || reg_error !== expect_error || (!write && reg_rdata !== expect_data)) begin
      $display("FAIL: %s 0x%04x ack %0d error %0d data 0x%04x, expected error %0d data 0x%04x",
               write ? "write" : "read", addr, reg_ack, reg_error, reg_rdata, expect_error, expect_data);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk_core);
    rst_por_core_n = 1'b1;
    rst_word_n = 1'b1;
    repeat (2) @(posedge clk_core);
    rst_core_n = 1'b1;
    repeat (140) @(posedge clk_core);

    access(1'b0, 15'h0000, 16'h0, {VARIANT == 0 ? 4'hA : 4'hB, 12'h001}, 1'b0);
    access(1'b0, 15'h0008, 16'h0, LANE_PRESENT[15:0], 1'b0);
    access(1'b1, 15'h0008, 16'h1234, 16'h0, 1'b0);
    access(1'b0, 15'h0008, 16'h0, 16'h1234, 1'b0);
    access(1'b1, 15'h1000 + 15'd5, 16'h0ABC, 16'h0, 1'b0);
    access(1'b0, 15'h1000 + 15'd5, 16'h0, 16'h0ABC, 1'b0);
    access(1'b0, 15'h0040 + 15'd3, 16'h0, 16'h0, 1'b0);
    access(1'b0, 15'h0058, 16'h0, 16'h0, 1'b1);
    access(1'b0, 15'h1000 + 15'(128 * NUM_BINS), 16'h0, 16'h0, 1'b1);
    access(1'b1, 15'h0001, 16'h0002, 16'h0, 1'b0);
    repeat (600) @(posedge clk_core);
    access(1'b0, 15'h0002, 16'h0, 16'h0020, 1'b0);
    access(1'b0, 15'h0020, 16'h0, 16'h0000, 1'b0);

    wait (frames >= EVENTS);
    if (errors == 0)
      $display("PASS: %0d blank frames on %0d lanes, first word at word count %0d", frames, OUT_LANES,
               FIRST_WORD);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: time-out after %0d frames", frames);
    $finish;
  end

endmodule
