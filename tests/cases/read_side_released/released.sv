// The read side of an output word domain as released: every term from the next count of
// word_timing. Copied from the side loop of rtl/part/tpg_partition.sv before rtl/part/read_pointer.sv
// replaced it; only the module frame and the port names are new.
module read_pointer_released
  import tpg_timing_pkg::*;
#(
  parameter int READ_WORD = 0
) (
  input  logic       clk_word,
  input  logic       rst_word_n,
  input  logic [6:0] word_count_next,
  input  logic       count_valid,
  input  logic       half,
  input  logic       regrid,
  output logic [6:0] position,
  output logic       holding
);

  logic [6:0] read_shifted;
  logic [6:0] read_target;
  logic [6:0] read_continued;
  logic       read_moved;
  logic       read_finishing;
  logic       position_valid;

  assign read_shifted = word_count_next + 7'(EVENT_WORDS - READ_WORD) - 7'(half);
  assign read_target = read_shifted >= 7'(EVENT_WORDS) ? read_shifted - 7'(EVENT_WORDS)
                                                       : read_shifted;
  assign read_continued = position == 7'(EVENT_WORDS - 1) ? '0 : position + 7'd1;

  assign read_moved = read_finishing || (position_valid && count_valid && !holding
                      && (read_target != read_continued || regrid));

  always_ff @(posedge clk_word)
    if (!rst_word_n) begin
      position_valid <= 1'b0;
      read_finishing <= 1'b0;
      holding <= 1'b0;
    end else begin
      position_valid <= count_valid;
      if (holding) begin
        holding <= regrid || read_target != '0;
      end else if (read_moved) begin
        read_finishing <= position != '0;
        holding <= position == '0;
      end
    end

  always_ff @(posedge clk_word)
    position <= read_moved && position != '0 ? read_continued : read_target;

endmodule
