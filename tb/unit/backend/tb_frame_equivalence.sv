// the frame builder against its previous one-step form, cycle by cycle, with slot counter jumps
// from slot 47, core datapath resets at any cycle and header inputs that change every cycle. The
// previous form has no cut marking, so its CRC bytes are complemented here wherever a frame
// should carry it. It also restarts its frame at the first load after a jump that moves slot
// zero, so from such a jump to the first load that the frame builder takes the builder is checked
// on its own rules instead.
module tb_frame_equivalence;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int CYCLES = 200000;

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
  bit                     unmarked;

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
    .payload_index, .payload, .out_byte, .out_index, .out_valid, .regrid
  );

  logic regrid;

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
  int hold = 0;

  // grid move state, see the checks below
  bit moving = 0;
  bit finishing = 0;
  bit move_header_blank;
  int moves = 0;
  int move_marked = 0;
  int move_blank = 0;
  int last_index;
  logic [15:0] own_crc [OUT_LANES];

  initial begin
    fault = $test$plusargs("fault");
    unmarked = $test$plusargs("unmarked");
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      #1;
      cycle++;
      rst_n = cycle > 3;
      if (slot == 6'd47) begin
        if ($urandom_range(0, 15) == 0 && !moving && cycle > 100) begin
          slot = 6'($urandom_range(0, 47));
          jumps++;
          if (slot != '0) begin
            moving = 1;
            moves++;
          end
        end else
          slot = '0;
      end else
        slot = slot + 6'd1;
      if (hold > 0) begin
        core_active = 1'b0;
        hold--;
      end else if ($urandom_range(0, 499) == 0)
        core_active = !core_active;
      else if (!core_active && $urandom_range(0, 9) == 0)
        core_active = 1'b1;
      else if ($urandom_range(0, 2999) == 0)
        hold = $urandom_range(60, 150);
      status = 4'($urandom);
      if (slot == 6'(SORT_DONE % SLOT_CYCLES)) begin
        for (int w = 0; w < NUM_BINS*EXP_ORDER_SLOTS*CELL_WORD_BITS / 32; w++)
          cells[w*32 +: 32] = $urandom;
        slot_xing = 12'($urandom_range(0, ORBIT - 1));
        xing_valid = $urandom_range(0, 7) != 0;
      end
    end
    $display("frames: %0d cut and marked (%0d from the header cycle, %0d with the reset ended before the CRC), %0d with a reset in the CRC bytes only, %0d blank inside a reset",
             cut_frames, header_cuts, released_cuts, crc_only_frames, inside_frames);
    $display("moves: %0d, %0d frames cut by a move and marked, %0d blank", moves, move_marked, move_blank);
    if (errors == 0 && frames > 1000 && jumps > 100 && cut_frames > 100 && header_cuts > 0
        && released_cuts > 0 && crc_only_frames > 0 && inside_frames > 0 && move_marked > 20
        && move_blank > 0)
      $display("PASS tb_frame_equivalence: %0d cycles, %0d frames, %0d slot jumps", CYCLES, frames, jumps);
    else
      $display("FAIL tb_frame_equivalence: %0d errors, %0d frames, %0d slot jumps", errors, frames, jumps);
    $finish;
  end

  // expected marking, from the byte that the reference registers at each edge: a payload byte
  // (index 1 to 45 chosen) taken while the core is in reset cuts the frame, and the cut frame is
  // marked unless its header went out with blank = 0
  bit zeroed = 0;
  bit reset_seen = 0;
  bit reset_ended = 0;
  bit always_reset = 0;
  bit expect_cut = 0;
  int first_zeroed = 0;
  int cut_frames = 0;
  int header_cuts = 0;
  int released_cuts = 0;
  int crc_only_frames = 0;
  int inside_frames = 0;

  always @(posedge clk)
    if (rst_n && reference.next_valid) begin
      if (reference.next_index == 6'd0) begin
        zeroed = 0;
        reset_seen = 0;
        reset_ended = 0;
        always_reset = !core_active;
      end else begin
        always_reset = always_reset && !core_active;
        if (reference.next_index <= 6'd45 && !core_active && !zeroed) begin
          zeroed = 1;
          first_zeroed = int'(reference.next_index);
        end else if (zeroed && core_active && reference.next_index <= 6'd46)
          reset_ended = 1;
        if (reference.next_index >= 6'd46 && !core_active)
          reset_seen = 1;
      end
      if (reference.next_index == 6'd46) begin
        expect_cut = zeroed && !reference.frame_status[3];
        if (expect_cut) begin
          cut_frames++;
          header_cuts += int'(first_zeroed == 1);
          released_cuts += int'(reset_ended);
        end
      end
      if (reference.next_index == 6'd47) begin
        crc_only_frames += int'(!zeroed && reset_seen && !reference.frame_status[3]);
        inside_frames += int'(always_reset);
      end
    end

  // a planted fault flips one bit of one lane's output in the second half of the run
  logic [OUT_LANES*8-1:0] seen_byte;
  assign seen_byte = out_byte ^ ((fault && cycle == CYCLES / 2) ? {{OUT_LANES*8-1{1'b0}}, 1'b1} : '0);

  logic [OUT_LANES*8-1:0] expected_byte;
  assign expected_byte = reference_byte ^ {OUT_LANES*8{expect_cut && !unmarked && reference_valid
                                                      && reference_out_index >= 6'd46}};

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  task automatic move_error(input string text);
    if (errors < 10)
      $display("FAIL cycle %0d slot %0d: %s", cycle, slot, text);
    errors++;
  endtask

  // grid move: the frame on the wire at the jump runs on to byte 47 with zero payload from byte 10
  // and the complement of the CRC over its own bytes (the CRC itself with a blank header), then
  // zero bytes follow up to the first load taken after it, where the compare resumes
  always @(negedge clk) begin
    bit was_moving;
    was_moving = moving;
    if (rst_n && moving && !finishing && frame.grid_jump) begin
      finishing = 1;
      last_index = int'(out_index) - 1;
    end
    if (rst_n && out_valid) begin
      for (int j = 0; j < OUT_LANES; j++)
        own_crc[j] = out_index == 6'd0 ? crc_byte(16'hFFFF, seen_byte[j*8 +: 8])
                   : out_index <= 6'd45 ? crc_byte(own_crc[j], seen_byte[j*8 +: 8]) : own_crc[j];
      if (out_index == 6'd1)
        move_header_blank = seen_byte[3];
      if (moving && finishing) begin
        if (int'(out_index) != last_index + 1)
          move_error($sformatf("byte %0d follows byte %0d in the frame cut by a move", out_index, last_index));
        if (out_index >= 6'd10 && !regrid)
          move_error("regrid low in the frame cut by a move");
        if (out_index >= 6'd10 && out_index <= 6'd45 && seen_byte !== '0)
          move_error($sformatf("payload byte %0d of the frame cut by a move is not zero", out_index));
        for (int j = 0; j < OUT_LANES; j++) begin
          logic [15:0] want;
          want = move_header_blank ? own_crc[j] : ~own_crc[j];
          if (out_index == 6'd46 && seen_byte[j*8 +: 8] !== want[15:8]
              || out_index == 6'd47 && seen_byte[j*8 +: 8] !== want[7:0])
            move_error($sformatf("lane %0d CRC byte %0d of the frame cut by a move, blank %0d", j, out_index,
                                 move_header_blank));
        end
        if (out_index == 6'd47) begin
          finishing = 0;
          move_marked += int'(!move_header_blank);
          move_blank += int'(move_header_blank);
        end
      end else if (moving && seen_byte !== '0)
        move_error("a byte other than zero after the frame cut by a move, before the next load");
      last_index = int'(out_index);
    end
    if (moving && !finishing && frame.load)
      moving = 0;
    if (rst_n && !moving && slot == 6'd1 && regrid)
      move_error("regrid high in slot 1 with no move running");

    if (rst_n && !was_moving) begin
      if (out_valid && out_index == 6'd47)
        frames++;
      if ({seen_byte, out_index, out_valid} !== {expected_byte, reference_out_index, reference_valid}) begin
        if (errors < 10)
          $display("FAIL cycle %0d slot %0d: byte %032x index %0d valid %0d, expected %032x %0d %0d",
                   cycle, slot, seen_byte, out_index, out_valid, expected_byte, reference_out_index,
                   reference_valid);
        errors++;
      end
    end
  end

endmodule
