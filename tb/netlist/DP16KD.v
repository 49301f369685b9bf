`timescale 1ps/1fs
// behavioural model for the netlist simulation: the installed cell library has DP16KD only as a
// black box. It covers the configurations that synth_ecp5 writes (NOREG, no chip select, data
// widths 9 and 18 on both ports, or 36 as the pseudo dual-port write A and read B) and stops on
// any other.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter integer DATA_WIDTH_A = 18;
  parameter integer DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  localparam WIDE = DATA_WIDTH_A == 36;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  reg [17:0] out_a = 18'h0, out_b = 18'h0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  // 1024 words of 18 bits; the init words follow synth_ecp5, 16 words of 18 bits in 20 each
  reg [17:0] storage [0:1023];

  localparam [320*64-1:0] INIT_ALL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  integer i;
  initial begin
    if (!(DATA_WIDTH_A == DATA_WIDTH_B && (DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)))
      $fatal(1, "DP16KD model: data widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD model: output register, chip select or clock inversion not modelled");
    for (i = 0; i < 1024; i = i + 1)
      storage[i] = INIT_ALL[i * 20 +: 18];
  end

  // word and byte lane of a narrow port: x18 by ADx[13:4], x9 by ADx[13:3] with ADx[3] the upper byte
  function [9:0] word(input [13:0] address);
    word = address[13:4];
  endfunction

  task write_port(input [13:0] address, input [17:0] data, input integer width);
    reg [17:0] value;
    begin
      value = storage[word(address)];
      if (width == 9) begin
        if (address[3])
          value[17:9] = data[8:0];
        else
          value[8:0] = data[8:0];
      end else begin
        if (address[0])
          value[8:0] = data[8:0];
        if (address[1])
          value[17:9] = data[17:9];
      end
      storage[word(address)] <= value;
    end
  endtask

  function [17:0] read_port(input [13:0] address, input integer width);
    begin
      read_port = storage[word(address)];
      if (width == 9)
        read_port = address[3] ? {9'h0, read_port[17:9]} : {9'h0, read_port[8:0]};
    end
  endfunction

  // 36 bits: port A writes {DIB, DIA} at ADA[13:5] with byte enables ADA[3:0], port B reads
  // {DOB, DOA} at ADB[13:5]; each 36-bit word takes two consecutive 18-bit words
  generate
    if (WIDE) begin : wide
      always @(posedge CLKA)
        if (CEA) begin
          if (ADA0) storage[{address_a[13:5], 1'b0}][8:0] <= data_a[8:0];
          if (ADA1) storage[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
          if (ADA2) storage[{address_a[13:5], 1'b1}][8:0] <= data_b[8:0];
          if (ADA3) storage[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
        end

      always @(posedge CLKB or posedge RSTB)
        if (RSTB) begin
          out_a <= 18'h0;
          out_b <= 18'h0;
        end else if (CEB) begin
          out_a <= storage[{address_b[13:5], 1'b0}];
          out_b <= storage[{address_b[13:5], 1'b1}];
        end
    end else begin : narrow
      always @(posedge CLKA or posedge RSTA)
        if (RSTA)
          out_a <= 18'h0;
        else if (CEA) begin
          if (WEA)
            write_port(address_a, data_a, DATA_WIDTH_A);
          if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
            out_a <= read_port(address_a, DATA_WIDTH_A);
          else if (WRITEMODE_A == "WRITETHROUGH")
            out_a <= data_a;
        end

      always @(posedge CLKB or posedge RSTB)
        if (RSTB)
          out_b <= 18'h0;
        else if (CEB) begin
          if (WEB)
            write_port(address_b, data_b, DATA_WIDTH_B);
          if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
            out_b <= read_port(address_b, DATA_WIDTH_B);
          else if (WRITEMODE_B == "WRITETHROUGH")
            out_b <= data_b;
        end
    end
  endgenerate

endmodule
