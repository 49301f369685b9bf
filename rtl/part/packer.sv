module packer
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;
(
  // ranks above a budget and sums without a field are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS-1:0] cells,
  input  logic [NUM_BINS*SUM_BITS-1:0]                       sums,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]                                         payload_index,
  output logic [OUT_LANES*8-1:0]                             payload
);

  localparam int PAYLOAD_CYCLES = LANE_PAYLOAD_BITS / 8;
  localparam int VALUE_BITS = 32;

  // field values, right aligned
  logic [NUM_FIELDS*VALUE_BITS-1:0] value;

  for (genvar f = 0; f < NUM_FIELDS; f++) begin : field
    localparam int FIELD_BIN_INDEX = int'(FIELD_BIN[f*8 +: 8]);
    localparam int FIELD_RANK_INDEX = int'(FIELD_RANK[f*8 +: 8]);

    if (FIELD_KIND[f*2 +: 2] == 2'd0) begin : cell_field
      assign value[f*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'(cells[(FIELD_BIN_INDEX*EXP_ORDER_SLOTS + FIELD_RANK_INDEX)*CELL_WORD_BITS
                                          +: CELL_WORD_BITS]);
    end else begin : sum_field
      assign value[f*VALUE_BITS +: VALUE_BITS] = VALUE_BITS'(sums[FIELD_BIN_INDEX*SUM_BITS +: SUM_BITS]);
    end
  end

  function automatic logic [CONTAINER_BITS-1:0] covered_bits();
    logic [CONTAINER_BITS-1:0] mask;
    mask = '0;
    for (int f = 0; f < NUM_FIELDS; f++)
      for (int k = 0; k < int'(FIELD_WIDTH[f*8 +: 8]); k++)
        mask[int'(FIELD_OFFSET[f*16 +: 16]) + k] = 1'b1;
    return mask;
  endfunction

  localparam logic [CONTAINER_BITS-1:0] COVERED = covered_bits();

  // container in wire order, bit 0 first
  wire [CONTAINER_BITS-1:0] container;

  for (genvar f = 0; f < NUM_FIELDS; f++) begin : place
    localparam int OFFSET = int'(FIELD_OFFSET[f*16 +: 16]);
    localparam int WIDTH = int'(FIELD_WIDTH[f*8 +: 8]);

    for (genvar k = 0; k < WIDTH; k++) begin : field_bit
      assign container[OFFSET + k] = value[f*VALUE_BITS + WIDTH - 1 - k];
    end
  end

  for (genvar i = 0; i < CONTAINER_BITS; i++) begin : spare
    if (!COVERED[i]) begin : zero_bit
      assign container[i] = 1'b0;
    end
  end

  // one byte per lane and payload cycle, first wire bit in bit 7
  for (genvar j = 0; j < OUT_LANES; j++) begin : lane
    logic [PAYLOAD_CYCLES-1:0][7:0] lane_bytes;

    for (genvar c = 0; c < PAYLOAD_CYCLES; c++) begin : payload_byte
      for (genvar i = 0; i < 8; i++) begin : payload_bit
        assign lane_bytes[c][7-i] = container[j*LANE_PAYLOAD_BITS + c*8 + i];
      end
    end

    assign payload[j*8 +: 8] = payload_index < 6'(PAYLOAD_CYCLES) ? lane_bytes[payload_index] : 8'd0;
  end

endmodule
