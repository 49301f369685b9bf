module unpacker
  import tpg_timing_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [5:0]  slot,
  input  logic [11:0] slot_xing,
  input  logic        xing_valid,
  input  logic        lane_enable,
  input  logic        lane_reset,

  output logic [5:0]  buf_addr,
  input  logic [20:0] buf_rdata,

  output logic [6:0]  energy,
  output logic [11:0] head_xing,
  output logic        head_valid,
  output logic        report,
  output logic        masked,
  output logic        crc_error
);

  localparam int DATA_SLOT = READ_START + 1;

  // cell t is addressed in slot READ_START + t and its entry returns one slot later
  logic [5:0] data_cell;

  assign buf_addr = slot >= 6'(READ_START) ? slot - 6'(READ_START) : slot + 6'(SLOT_CYCLES - READ_START);
  assign data_cell = slot >= 6'(DATA_SLOT) ? slot - 6'(DATA_SLOT) : slot + 6'(SLOT_CYCLES - DATA_SLOT);

  // event settings, sampled with the address of cell 0
  logic [11:0] event_xing;
  logic        event_xing_valid;
  logic        event_enable;
  logic        event_reset;

  always_ff @(posedge clk_core)
    if (!rst_n) begin
      event_xing <= '0;
      event_xing_valid <= 1'b0;
      event_enable <= 1'b0;
      event_reset <= 1'b1;
    end else if (slot == 6'(READ_START)) begin
      event_xing <= slot_xing;
      event_xing_valid <= xing_valid;
      event_enable <= lane_enable;
      event_reset <= lane_reset;
    end

  // entry check
  logic        entry_crc_error;
  logic        entry_valid;
  logic [11:0] entry_xing;
  logic [6:0]  entry_energy;
  logic        deliver;
  logic        masked_so_far;

  assign {entry_crc_error, entry_valid, entry_xing, entry_energy} = buf_rdata;
  assign deliver = entry_valid && entry_xing == event_xing && event_xing_valid && event_enable &&
                   !event_reset && !lane_reset;

  always_ff @(posedge clk_core)
    if (!rst_n) begin
      energy <= '0;
      head_xing <= '0;
      head_valid <= 1'b0;
      report <= 1'b0;
      masked <= 1'b0;
      crc_error <= 1'b0;
      masked_so_far <= 1'b0;
    end else begin
      energy <= deliver ? entry_energy : '0;
      report <= data_cell == 6'(CELLS - 1);

      if (data_cell == '0) begin
        head_xing <= entry_xing;
        head_valid <= entry_valid && !event_reset && !lane_reset;
        masked_so_far <= event_enable && !deliver;
      end else begin
        masked_so_far <= masked_so_far || (event_enable && !deliver);
      end

      // the crc result travels with cell 47, written at the frame end
      if (data_cell == 6'(CELLS - 1)) begin
        masked <= masked_so_far || (event_enable && !deliver);
        crc_error <= deliver && entry_crc_error;
      end
    end

endmodule
