module tx_frame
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
  output logic                   out_valid,
  output logic                   regrid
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

  // byte sequence, reloaded every event. The position after the current one and its decodes are
  // registered a cycle ahead, so the slot compare only picks between the reload and that position.
  logic                  load;
  logic [5:0]            following_index;
  logic                  following_first;
  logic                  following_second;
  logic                  following_payload;
  logic                  following_crc_high;
  logic [5:0]            next_index;
  logic                  next_valid;
  logic                  next_first;

  // A resync jump that moves slot zero finishes the frame in progress on its own byte count, with
  // its payload zeroed and its CRC complemented. Loads are ignored until that frame ends, and zero
  // bytes follow until the next load, so no frame of either grid is cut. regrid holds the output
  // read side at zeros from the end of that frame on the wire. It falls at the first slot zero
  // after the frame ends, so the first frame start that the read side takes is of a later load.
  logic last_slot;
  logic grid_jump;
  logic completing;
  logic idle_zero;
  logic silent;

  always_ff @(posedge clk)
    if (!rst_n)
      last_slot <= 1'b0;
    else
      last_slot <= slot == CAPTURE_SLOT;

  assign grid_jump = last_slot && slot != '0;
  assign load = slot == LOAD_SLOT && !grid_jump && (!completing || following_first);
  assign silent = (idle_zero || (completing && following_first)) && !load;

  always_ff @(posedge clk)
    if (!rst_n) begin
      completing <= 1'b0;
      idle_zero <= 1'b0;
      regrid <= 1'b0;
    end else if (grid_jump) begin
      completing <= 1'b1;
      idle_zero <= 1'b0;
      regrid <= 1'b1;
    end else begin
      if (completing && following_first) begin
        completing <= 1'b0;
        idle_zero <= !load;
      end else if (load) begin
        idle_zero <= 1'b0;
      end
      if (slot == '0 && !completing)
        regrid <= 1'b0;
    end

  assign next_valid = load || out_valid;
  assign next_index = load || !out_valid ? '0 : following_index;
  assign next_first = load || following_first;

  always_ff @(posedge clk)
    if (!rst_n) begin
      following_index <= 6'd1;
      following_first <= 1'b0;
      following_second <= 1'b1;
      following_payload <= 1'b0;
      following_crc_high <= 1'b0;
    end else if (load) begin
      following_index <= 6'd1;
      following_first <= 1'b0;
      following_second <= 1'b1;
      following_payload <= 1'b0;
      following_crc_high <= 1'b0;
    end else begin
      following_index <= following_index == 6'(FRAME_BYTES - 1) ? '0 : following_index + 6'd1;
      following_first <= following_index == 6'(FRAME_BYTES - 1);
      following_second <= following_index == 6'd0;
      following_payload <= following_index >= 6'(HEADER_BYTES - 1) && following_index < 6'(CRC_FIRST - 1);
      following_crc_high <= following_index == 6'(CRC_FIRST - 1);
    end

  // the packer select fans out to every lane multiplexer, so it is registered: payload byte k is
  // addressed a cycle ahead of position k + 2. The cells are not registered again, because the
  // last expansion reads land only just in time.
  always_ff @(posedge clk)
    if (!rst_n)
      payload_index <= '0;
    else
      payload_index <= next_index - 6'(HEADER_BYTES - 1);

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
    end else if (next_valid && next_first) begin
      frame_xing <= event_xing[3:0];
      frame_status <= header_status;
      frame_zero <= header_status[3];
    end else if ((!core_active || grid_jump) && (following_second || following_payload))
      frame_zero <= 1'b1;

  // A frame whose header left with blank = 0 and whose payload a core reset or a jump then zeroed
  // is sent with its CRC complemented, so the downstream check rejects it. frame_zero stops
  // following the reset after the last payload byte, so both CRC bytes take the same decision.
  logic frame_cut;

  assign frame_cut = frame_zero && !frame_status[3];

  // bytes and CRC per lane. The CRC runs a byte behind, over the byte just sent, so the payload
  // multiplexer feeds only the byte register; the high CRC byte adds the last payload byte itself.
  // The first byte and its CRC depend only on the crossing number.
  logic [15:0] crc_first;
  logic        payload_kept;
  logic        crc_update;

  assign crc_first = crc_step(16'hFFFF, event_xing[11:4]);
  assign payload_kept = !frame_zero && core_active;
  assign crc_update = following_payload || following_crc_high;

  for (genvar j = 0; j < OUT_LANES; j++) begin : lane
    logic [15:0] crc;
    logic [15:0] crc_sent;
    logic [7:0]  following_byte;

    assign crc_sent = crc_step(crc, out_byte[j*8 +: 8]);
    assign following_byte = following_second ? {frame_xing, frame_status}
                          : following_payload ? (payload_kept ? payload[j*8 +: 8] : 8'd0)
                          : following_crc_high ? crc_sent[15:8] ^ {8{frame_cut}}
                          : crc[7:0] ^ {8{frame_cut}};

    always_ff @(posedge clk)
      if (!rst_n) begin
        out_byte[j*8 +: 8] <= '0;
        crc <= 16'hFFFF;
      end else if (next_valid) begin
        if (silent) begin
          out_byte[j*8 +: 8] <= '0;
        end else if (next_first) begin
          out_byte[j*8 +: 8] <= event_xing[11:4];
          crc <= crc_first;
        end else begin
          out_byte[j*8 +: 8] <= following_byte;
          if (crc_update)
            crc <= crc_sent;
        end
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
