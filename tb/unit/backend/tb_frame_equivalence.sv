// the frame builder against its previous one-step form, cycle by cycle, with slot counter jumps
// from slot 47, core datapath resets at any cycle and header inputs that change every cycle
module tb_frame_equivalence;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int CYCLES = 200000;
  localparam int SUM_BITS = 14;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                   rst_n = 1'b0;
  logic [5:0]             slot = '0;
  logic                   core_active = 1'b0;
  logic [XING_BITS-1:0]   slot_xing = '0;
  logic                   xing_valid = 1'b0;
  logic [3:0]             status = '0;
  logic [NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS-1:0] cells = '0;
  bit                     fault;

  logic [5:0]             payload_index, reference_index;
  logic [OUT_LANES*8-1:0] payload, reference_payload;
  logic [OUT_LANES*8-1:0] out_byte, reference_byte;
  logic [5:0]             out_index, reference_out_index;
  logic                   out_valid, reference_valid;

  packer pack (
    .cells, .sums({NUM_BINS*SUM_BITS{1'b0}}), .payload_index, .payload
  );

  tx_frame frame (
    .clk, .rst_n, .slot, .core_active, .slot_xing, .xing_valid,
    .blank_request(status[3]), .lane_masked(status[2]), .crc_error(status[1]), .bank(status[0]),
    .payload_index, .payload, .out_byte, .out_index, .out_valid
  );

  packer reference_pack (
    .cells, .sums({NUM_BINS*SUM_BITS{1'b0}}), .payload_index(reference_index), .payload(reference_payload)
  );

  tx_frame_reference reference (
    .clk, .rst_n, .slot, .core_active, .slot_xing, .xing_valid,
    .blank_request(status[3]), .lane_masked(status[2]), .crc_error(status[1]), .bank(status[0]),
    .payload_index(reference_index), .payload(reference_payload), .out_byte(reference_byte),
    .out_index(reference_out_index), .out_valid(reference_valid)
  );

  // stimulus: cells change only at the kept-list boundary, as the expansion units deliver them
  int cycle = 0;
  int errors = 0;
  int jumps = 0;
  int frames = 0;

  initial begin
    fault = $test$plusargs("fault");
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      #1;
      cycle++;
      rst_n = cycle > 3;
      if (slot == 6'd47) begin
        if ($urandom_range(0, 15) == 0) begin
          slot = 6'($urandom_range(0, 47));
          jumps++;
        end else
          slot = '0;
      end else
        slot = slot + 6'd1;
      if ($urandom_range(0, 499) == 0)
        core_active = !core_active;
      else if (!core_active && $urandom_range(0, 9) == 0)
        core_active = 1'b1;
      status = 4'($urandom);
      if (slot == 6'(SORT_DONE % SLOT_CYCLES)) begin
        for (int w = 0; w < NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS / 32; w++)
          cells[w*32 +: 32] = $urandom;
        slot_xing = 12'($urandom_range(0, ORBIT - 1));
        xing_valid = $urandom_range(0, 7) != 0;
      end
    end
    if (errors == 0 && frames > 1000 && jumps > 100)
      $display("PASS tb_frame_equivalence: %0d cycles, %0d frames, %0d slot jumps", CYCLES, frames, jumps);
    else
      $display("FAIL tb_frame_equivalence: %0d errors, %0d frames, %0d slot jumps", errors, frames, jumps);
    $finish;
  end

  // a planted fault flips one bit of one lane's output in the second half of the run
  logic [OUT_LANES*8-1:0] seen_byte;
  assign seen_byte = out_byte ^ ((fault && cycle == CYCLES / 2) ? {{OUT_LANES*8-1{1'b0}}, 1'b1} : '0);

  always @(negedge clk)
    if (rst_n) begin
      if (out_valid && out_index == 6'd47)
        frames++;
      if ({seen_byte, out_index, out_valid} !== {reference_byte, reference_out_index, reference_valid}) begin
        if (errors < 10)
          $display("FAIL cycle %0d slot %0d: byte %032x index %0d valid %0d, reference %032x %0d %0d",
                   cycle, slot, seen_byte, out_index, out_valid, reference_byte, reference_out_index,
                   reference_valid);
        errors++;
      end
    end

endmodule
