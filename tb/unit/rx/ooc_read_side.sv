// One word domain's output read side as the partition builds it: word counter, read pointer and
// the eight output buffers of the side. Every input passes a flop of its own clock, so the paths
// from the driving units are timed out of context. Without BUFFERS the position and holding flag
// end in flops, so that the block RAM read into tx_word does not hide the read
// pointer's own paths.
module ooc_read_side
  import tpg_timing_pkg::*;
#(
  parameter bit BUFFERS = 1
) (
  input  logic        clk_core,
  input  logic        clk_word,
  input  logic        rst_word_n,
  input  logic        slot_zero_pulse,
  input  logic        half,
  input  logic        regrid,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [63:0] write_bytes,
  output logic [31:0] tx_word
);

  localparam int LANES = OUT_LANES / 2;

  // core side of the buffers
  logic        write_enable_q;
  logic [5:0]  write_index_q;
  logic [63:0] write_bytes_q;

  always_ff @(posedge clk_core) begin
    write_enable_q <= write_enable;
    write_index_q <= write_index;
    write_bytes_q <= write_bytes;
  end

  // word side inputs
  (* keep *) logic rst_timing_n;
  logic half_word;
  logic regrid_word;

  always_ff @(posedge clk_word) begin
    rst_timing_n <= rst_word_n;
    half_word <= half;
    regrid_word <= regrid;
  end

  logic [6:0] word_count;
  logic       count_valid;
  logic       reload;
  logic [6:0] position;
  logic       holding;

  word_timing words (
    .clk_word,
    .rst_word_n(rst_timing_n),
    .slot_zero_pulse,
    .word_count,
    .count_valid,
    .reload
  );

  read_pointer #(.READ_WORD((2 * OUT_START + 2) % EVENT_WORDS)) reads (
    .clk_word,
    .rst_word_n(rst_timing_n),
    .reload,
    .word_count,
    .count_valid,
    .half(half_word),
    .regrid(regrid_word),
    .position,
    .holding
  );

  if (BUFFERS) begin : buffered
    for (genvar j = 0; j < LANES; j++) begin : out_lane
      out_buffer buffer (
        .clk_core,
        .write_enable(write_enable_q),
        .write_index(write_index_q),
        .write_byte(write_bytes_q[j*8 +: 8]),
        .clk_word,
        .rst_word_n(rst_timing_n),
        .position,
        .count_valid,
        .blank(holding),
        .tx_word(tx_word[j*4 +: 4])
      );
    end
  end else begin : unbuffered
    logic [6:0] position_copy;
    logic       valid_copy;

    always_ff @(posedge clk_word) begin
      position_copy <= position;
      valid_copy <= count_valid && !holding;
    end

    assign tx_word = {LANES{position_copy[3:0] ^ {position_copy[6:4], valid_copy}}};
  end

endmodule
