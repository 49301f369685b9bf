// previous frame builder, kept as the cycle-exact reference of tb_frame_equivalence
module tx_frame_reference
  import tpg_timing_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:0]             slot,
  input  logic                   core_active,

  input  logic [XING_BITS-1:0]   slot_xing,
  input  logic                   xing_valid,
  input  logic                   blank_request,
  input  logic                   lane_masked,
  input  logic                   crc_error,
  input  logic                   bank,

  output logic [5:0]             payload_index,
  input  logic [OUT_LANES*8-1:0] payload,

  output logic [OUT_LANES*8-1:0] out_byte,
  output logic [5:0]             out_index,
  output logic                   out_valid
);

  localparam int FRAME_BYTES = FRAME_BITS / 8;
  localparam int HEADER_BYTES = 2;
  localparam int CRC_FIRST = FRAME_BYTES - 2;
  localparam logic [5:0] CAPTURE_SLOT = 6'(SLOT_CYCLES - 1);
  localparam logic [5:0] LOAD_SLOT = 6'((OUT_START - 1) % SLOT_CYCLES);

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  // crossing number of the current period, taken at its last slot
  logic [XING_BITS-1:0] event_xing;
  logic                 event_blank;

  // a core datapath reset anywhere from slot 0 of an event to its header blanks the event
  logic reset_this_period;
  logic reset_last_period;

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_xing <= '0;
      event_blank <= 1'b1;
      reset_this_period <= 1'b1;
      reset_last_period <= 1'b1;
    end else begin
      if (slot == CAPTURE_SLOT) begin
        event_xing <= slot_xing;
        event_blank <= !xing_valid;
        reset_last_period <= reset_this_period || !core_active;
        reset_this_period <= 1'b0;
      end else if (!core_active)
        reset_this_period <= 1'b1;
    end

  // byte sequence, reloaded every event
  logic [5:0] next_index;
  logic       next_valid;

  always_comb begin
    next_valid = 1'b1;
    if (slot == LOAD_SLOT)
      next_index = '0;
    else if (!out_valid) begin
      next_index = '0;
      next_valid = 1'b0;
    end else if (out_index == 6'(FRAME_BYTES - 1))
      next_index = '0;
    else
      next_index = out_index + 6'd1;
  end

  // the packer select fans out to every lane multiplexer, so it is registered a cycle ahead; the
  // guess is wrong only in the cycle after a slot counter jump, inside a frame that is cut anyway
  localparam logic [5:0] PRELOAD_SLOT = 6'((OUT_START - 2) % SLOT_CYCLES);

  always_ff @(posedge clk)
    if (!rst_n)
      payload_index <= '0;
    else if (slot == PRELOAD_SLOT || !next_valid || next_index == 6'(FRAME_BYTES - 1))
      payload_index <= -6'(HEADER_BYTES);
    else
      payload_index <= next_index + 6'd1 - 6'(HEADER_BYTES);

  // header fields of the frame being sent
  logic [3:0]           frame_xing;
  logic [3:0]           frame_status;
  logic                 frame_zero;
  logic [3:0]           header_status;

  assign header_status = {event_blank || blank_request || reset_last_period || reset_this_period
                          || !core_active, lane_masked, crc_error, bank};

  always_ff @(posedge clk)
    if (!rst_n) begin
      frame_xing <= '0;
      frame_status <= 4'b1000;
      frame_zero <= 1'b1;
    end else if (next_valid && next_index == '0) begin
      frame_xing <= event_xing[3:0];
      frame_status <= header_status;
      frame_zero <= header_status[3];
    end else if (!core_active)
      frame_zero <= 1'b1;

  // bytes and CRC per lane
  logic [OUT_LANES-1:0][15:0] crc;

  for (genvar j = 0; j < OUT_LANES; j++) begin : lane
    logic [7:0] next_byte;
    logic       crc_update;

    assign crc_update = next_index < 6'(CRC_FIRST);
    assign next_byte = next_index == 6'd0 ? event_xing[11:4]
                     : next_index == 6'd1 ? {frame_xing, frame_status}
                     : crc_update ? ((frame_zero || !core_active) ? 8'd0 : payload[j*8 +: 8])
                     : next_index == 6'(CRC_FIRST) ? crc[j][15:8] : crc[j][7:0];

    always_ff @(posedge clk)
      if (!rst_n) begin
        out_byte[j*8 +: 8] <= '0;
        crc[j] <= 16'hFFFF;
      end else if (next_valid) begin
        out_byte[j*8 +: 8] <= next_byte;
        if (next_index == 6'd0)
          crc[j] <= crc_step(16'hFFFF, next_byte);
        else if (crc_update)
          crc[j] <= crc_step(crc[j], next_byte);
      end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_index <= '0;
      out_valid <= 1'b0;
    end else begin
      out_index <= next_index;
      out_valid <= next_valid;
    end

endmodule
