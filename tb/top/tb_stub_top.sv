`timescale 1ps/1fs

// stand-in for tpg_top that plays the expected frames back, to show that the checks of the
// testbench catch a wrong payload, latency, skew and CRC
module tb_stub_top (
  input  logic        ref_clk,
  input  logic [23:0] rx_p,
  output logic [15:0] tx_p,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  localparam int FRAME_BITS = 384;
  localparam int MAX_COMPARED = 1024;
  localparam real BIT_PS = 1.0e6 / 480.0;
  localparam real EVENT_PS = 800000.0;
  localparam real OUT_PHASE_PS = 700.0;
  localparam int LATENCY = 1131;

  logic [FRAME_BITS-1:0] frames [16*MAX_COMPARED];
  string dir;
  int first_event, event_count, fault, variant_number, start_value;
  real start_ps;
  bit ready = 0;

  initial begin
    void'($value$plusargs("dir=%s", dir));
    void'($value$plusargs("first=%d", first_event));
    void'($value$plusargs("events=%d", event_count));
    void'($value$plusargs("start_ps=%d", start_value));
    void'($value$plusargs("variant=%d", variant_number));
    if (!$value$plusargs("stub_fault=%d", fault))
      fault = 0;
    start_ps = start_value;
    $readmemh({dir, "/expect.hex"}, frames, 0, 16 * event_count - 1);
    ready = 1;
  end

  // output lanes
  for (genvar j = 0; j < 16; j++) begin : out_lane
    initial begin
      logic [FRAME_BITS-1:0] frame;
      real last_end;
      int last_bit, skew_bits;
      tx_p[j] = 1'b0;
      wait (ready);
      #(OUT_PHASE_PS + BIT_PS * $ceil((start_ps + 20.0 * EVENT_PS) / BIT_PS));
      for (int i = 0; i < 2000; i++)
        #(BIT_PS) tx_p[j] = ~tx_p[j];
      skew_bits = (fault == 2 && j >= 8) ? 5 : 0;
      for (int n = 0; n < event_count; n++) begin
        frame = frames[n * 16 + j];
        if (fault == 1 && n == event_count / 2 && j == 3)
          frame[100] = ~frame[100];
        if (fault == 4 && n == event_count / 2 && j == 9)
          frame[2] = ~frame[2];
        if (fault == 3 && n >= event_count / 2)
          skew_bits = 4;
        last_end = start_ps + (first_event + n) * EVENT_PS + LATENCY * BIT_PS;
        last_bit = int'($floor((last_end - OUT_PHASE_PS) / BIT_PS + 0.5)) - 1 + skew_bits;
        for (int i = 0; i < FRAME_BITS; i++) begin
          real when;
          when = OUT_PHASE_PS + (last_bit - FRAME_BITS + 1 + i) * BIT_PS;
          if (when > $realtime)
            #(when - $realtime);
          tx_p[j] = frame[FRAME_BITS - 1 - i];
        end
      end
    end
  end

  // register port
  logic [15:0] registers [0:255];
  logic [55:0] shift_in;
  logic [55:0] shift_out = '0;
  int count = 0;

  initial
    for (int i = 0; i < 256; i++)
      registers[i] = i == 6 ? 16'h0002 : 16'h0000;

  function automatic logic [15:0] read_register(input logic [14:0] address);
    if (address == 0)
      return {variant_number != 0 ? 4'hB : 4'hA, 12'h001};
    if (address == 15'h7F03)
      return 16'h0007;
    if (address == 15'h0007)
      return 16'h0001;
    if (address == 15'h000C)
      return 16'hFFFF;
    if (address == 15'h000D)
      return 16'h00FF;
    if (address >= 15'h0020 && address < 15'h0038)
      return 16'h8000 | (address == 15'h0020 ? 16'd1 : 16'd5);
    return registers[address[7:0]];
  endfunction

  always @(posedge spi_sck)
    if (!spi_cs_n) begin
      shift_in = {shift_in[54:0], spi_mosi};
      count++;
      if (count == 16 && shift_in[15])
        shift_out[31:16] = read_register(shift_in[14:0]);
      if (count == 16) begin
        shift_out[55:32] = 24'h0;
        if (!shift_in[15])
          shift_out[31:16] = 16'h0000;
        shift_out[15:0] = (shift_in[14:0] == 15'h000F || (shift_in[14:0] >= 15'h1000 && shift_in[14:0] != 15'h7F03)) ?
          16'h0003 : 16'h0001;
      end
      if (count == 40 && !shift_in[39]) begin
        logic [14:0] address;
        logic [15:0] data;
        address = shift_in[38:24];
        data = shift_in[15:0];
        if (address == 15'h0001)
          registers[2] = registers[2] | (data[0] ? 16'h0011 : 16'h0) | (data[1] ? 16'h0020 : 16'h0);
        else if (address == 15'h0002)
          registers[2] = registers[2] & ~(data & 16'h002B);
        else if (address < 15'h0100)
          registers[address[7:0]] = data;
      end
    end

  always @(negedge spi_sck or negedge spi_cs_n) begin
    if (!spi_cs_n && !spi_sck && count == 0)
      shift_out = '0;
    spi_miso = (count < 56 && !spi_cs_n) ? shift_out[55 - count] : 1'b0;
  end

  always @(posedge spi_cs_n)
    count = 0;

endmodule
