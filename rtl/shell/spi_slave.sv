module spi_slave (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,

  // held request, stable from the request toggle until the next one
  output logic        request_toggle,
  output logic        request_write,
  output logic [14:0] request_addr,
  output logic [15:0] request_wdata,

  // answer from the core side, stable once answer_toggle equals request_toggle
  input  logic        answer_toggle,
  input  logic [7:0]  answer_code,
  input  logic [15:0] answer_rdata
);

  localparam logic [5:0] LAST_HEADER_BIT = 6'd15;
  localparam logic [5:0] LAST_DATA_BIT = 6'd39;
  localparam logic [5:0] FIRST_READ_BIT = 6'd24;
  localparam logic [5:0] FIRST_RESPONSE_BIT = 6'd48;
  localparam logic [5:0] FRAME_BITS = 6'd56;

  // bit counter and shift registers, the only state that CS_N clears
  logic [5:0] count = '0;
  logic [14:0] shift_in = '0;
  logic [15:0] shift_out = '0;

  always_ff @(posedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n) begin
      count <= '0;
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[13:0], spi_mosi};
      if (count != FRAME_BITS)
        count <= count + 6'd1;
    end

  // header and request, on the shell power-on reset only; the initial values cover the time
  // before the first reset edge
  logic frame_read = 1'b0;
  logic [14:0] frame_addr = '0;
  logic toggle = 1'b0, write = 1'b0;
  logic [14:0] addr = '0;
  logic [15:0] wdata = '0;

  assign request_toggle = toggle;
  assign request_write = write;
  assign request_addr = addr;
  assign request_wdata = wdata;

  (* crossing = "launch" *) always_ff @(posedge spi_sck or negedge rst_n)
    if (!rst_n) begin
      frame_read <= 1'b0;
      frame_addr <= '0;
      toggle <= 1'b0;
      write <= 1'b0;
      addr <= '0;
      wdata <= '0;
    end else if (!spi_cs_n) begin
      if (count == LAST_HEADER_BIT) begin
        frame_read <= shift_in[14];
        frame_addr <= {shift_in[13:0], spi_mosi};
        if (shift_in[14]) begin
          write <= 1'b0;
          addr <= {shift_in[13:0], spi_mosi};
          toggle <= ~toggle;
        end
      end
      if (count == LAST_DATA_BIT && !frame_read) begin
        write <= 1'b1;
        addr <= frame_addr;
        wdata <= {shift_in, spi_mosi};
        toggle <= ~toggle;
      end
    end

  // answer toggle seen through two falling edges
  (* async_reg = "true" *) logic answer_meta = 1'b0, answer_seen = 1'b0;

  (* crossing = "capture" *) always_ff @(negedge spi_sck or negedge rst_n)
    if (!rst_n) begin
      answer_meta <= 1'b0;
      answer_seen <= 1'b0;
    end else begin
      answer_meta <= answer_toggle;
      answer_seen <= answer_meta;
    end

  // miso changes on the falling edge before the rising edge that samples it
  logic answered;
  assign answered = answer_seen == toggle;

  always_ff @(negedge spi_sck or posedge spi_cs_n)
    if (spi_cs_n)
      shift_out <= '0;
    else if (count == FIRST_READ_BIT)
      shift_out <= frame_read && answered ? answer_rdata : 16'h0000;
    else if (count == FIRST_RESPONSE_BIT)
      shift_out <= {answered ? answer_code : 8'h00, 8'h00};
    else
      shift_out <= {shift_out[14:0], 1'b0};

  assign spi_miso = shift_out[15];

endmodule
