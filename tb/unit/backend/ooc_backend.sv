// every input passes a flop, so the paths from the driving units are timed out of context
module ooc_backend
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [5:0]                             slot,
  input  logic                                   core_active,
  input  logic [XING_BITS-1:0]                   slot_xing,
  input  logic                                   xing_valid,
  input  logic [3:0]                             status,
  input  logic                                   start,
  input  logic                                   read_bank,
  input  logic [NUM_BINS*EXP_ORDER_SLOTS*KEY_BITS-1:0] keys,
  input  logic [6:0]                             host_addr,
  input  logic [NUM_BINS-1:0]                    host_write,
  input  logic [ADDRESS_BITS-1:0]                host_wdata,
  output logic [NUM_BINS*ADDRESS_BITS-1:0]       host_rdata,
  output logic [OUT_LANES*8-1:0]                 out_byte,
  output logic [5:0]                             out_index,
  output logic                                   out_valid,
  output logic                                   regrid
);

  logic [5:0]                                   slot_q;
  logic                                         core_active_q;
  logic [XING_BITS-1:0]                         slot_xing_q;
  logic                                         xing_valid_q;
  logic [3:0]                                   status_q;
  logic                                         start_q;
  logic                                         read_bank_q;
  logic [NUM_BINS*EXP_ORDER_SLOTS*KEY_BITS-1:0] keys_q;
  logic [6:0]                                   host_addr_q;
  logic [NUM_BINS-1:0]                          host_write_q;
  logic [ADDRESS_BITS-1:0]                      host_wdata_q;

  always_ff @(posedge clk) begin
    slot_q <= slot;
    core_active_q <= core_active;
    slot_xing_q <= slot_xing;
    xing_valid_q <= xing_valid;
    status_q <= status;
    start_q <= start;
    read_bank_q <= read_bank;
    keys_q <= keys;
    host_addr_q <= host_addr;
    host_write_q <= host_write;
    host_wdata_q <= host_wdata;
  end

  logic [NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS-1:0] cells;

  for (genvar b = 0; b < NUM_BINS; b++) begin : bin
    localparam int BUDGET = int'(BIN_BUDGET[b*8 +: 8]);
    logic [BUDGET*CELL_WORD_BITS-1:0] bin_cells;

    expansion #(.BIN(b)) expand (
      .clk,
      .rst_n,
      .start(start_q),
      .read_bank(read_bank_q),
      .key_in(keys_q[b*EXP_ORDER_SLOTS*KEY_BITS +: BUDGET*KEY_BITS]),
      .cells(bin_cells),
      .host_addr(host_addr_q),
      .host_write(host_write_q[b]),
      .host_wdata(host_wdata_q),
      .host_rdata(host_rdata[b*ADDRESS_BITS +: ADDRESS_BITS])
    );

    assign cells[b*EXP_ORDER_SLOTS*CELL_WORD_BITS +: EXP_ORDER_SLOTS*CELL_WORD_BITS] =
      (EXP_ORDER_SLOTS*CELL_WORD_BITS)'(bin_cells);
  end

  logic [5:0]             payload_index;
  logic [OUT_LANES*8-1:0] payload;

  packer pack (
    .cells,
    .sums({NUM_BINS*SUM_BITS{1'b0}}),
    .payload_index,
    .payload
  );

  tx_frame frame (
    .clk,
    .rst_n,
    .slot(slot_q),
    .core_active(core_active_q),
    .slot_xing(slot_xing_q),
    .xing_valid(xing_valid_q),
    .blank_request(status_q[3]),
    .lane_masked(status_q[2]),
    .crc_error(status_q[1]),
    .bank(status_q[0]),
    .payload_index,
    .payload,
    .out_byte,
    .out_index,
    .out_valid,
    .regrid
  );

endmodule
