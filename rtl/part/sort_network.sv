module sort_network
  import tpg_timing_pkg::*;
#(
  parameter int WIRES = 2,
  parameter int OUTPUTS = 1,
  parameter int LEVELS = 1,
  parameter int COUNT = 1,
  parameter int LEVEL_BITS = 5,
  parameter int POS_BITS = 7,
  parameter logic [COUNT*(LEVEL_BITS+2+2*POS_BITS)-1:0] TABLE = '0,
  parameter logic [(LEVELS+1)*WIRES-1:0] LIVE = '1,
  parameter logic [31:0] CUTS = '0
) (
  // a network without register stages and the unused wires of a pruned
  // network are left open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        clk,
  input  logic [WIRES*KEY_BITS-1:0]   keys_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [OUTPUTS*KEY_BITS-1:0] keys_out
);

  localparam int ENTRY_BITS = LEVEL_BITS + 2 + 2 * POS_BITS;
  localparam int MODE_MOVE = 3;

  // table fields
  function automatic int base(int index);
    return (index < 0 ? 0 : index) * ENTRY_BITS;
  endfunction

  function automatic int op_level(int index);
    return int'(TABLE[base(index) + 2 + 2*POS_BITS +: LEVEL_BITS]);
  endfunction

  function automatic int op_mode(int index);
    return int'(TABLE[base(index) + 2*POS_BITS +: 2]);
  endfunction

  function automatic int op_upper(int index);
    return int'(TABLE[base(index) + POS_BITS +: POS_BITS]);
  endfunction

  function automatic int op_lower(int index);
    return int'(TABLE[base(index) +: POS_BITS]);
  endfunction

  function automatic int find_op(int stage, int position);
    for (int index = 0; index < COUNT; index++)
      if (op_level(index) == stage &&
          (op_upper(index) == position || op_lower(index) == position))
        return index;
    return -1;
  endfunction

  // level l reads slice l and writes slice l+1, a register sits behind every cut level
  /* verilator lint_off UNUSEDSIGNAL */
  wire [(LEVELS+1)*WIRES*KEY_BITS-1:0] node;
  /* verilator lint_on UNUSEDSIGNAL */

  assign node[0 +: WIRES*KEY_BITS] = keys_in;

  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int BASE = l * WIRES * KEY_BITS;
    localparam int NEXT = (l + 1) * WIRES * KEY_BITS;
    localparam bit REGISTERED = CUTS[l] && (l < LEVELS - 1);

    wire [WIRES*KEY_BITS-1:0] result;

    for (genvar p = 0; p < WIRES; p++) begin : position
      localparam int OP = find_op(l, p);
      localparam int UPPER = OP < 0 ? p : op_upper(OP);
      localparam int LOWER = OP < 0 ? p : op_lower(OP);
      localparam bit LIVE_OUT = LIVE[(l + 1) * WIRES + p];

      if (!LIVE_OUT) begin : dead
        assign result[p*KEY_BITS +: KEY_BITS] = '0;
      end else if (OP < 0) begin : pass
        assign result[p*KEY_BITS +: KEY_BITS] = node[BASE + p*KEY_BITS +: KEY_BITS];
      end else if (op_mode(OP) == MODE_MOVE) begin : move
        assign result[p*KEY_BITS +: KEY_BITS] = node[BASE + LOWER*KEY_BITS +: KEY_BITS];
      end else begin : exchange
        wire [KEY_BITS-1:0] upper = node[BASE + UPPER*KEY_BITS +: KEY_BITS];
        wire [KEY_BITS-1:0] lower = node[BASE + LOWER*KEY_BITS +: KEY_BITS];
        wire keep = upper >= lower;

        if (p == UPPER) begin : larger
          assign result[p*KEY_BITS +: KEY_BITS] = keep ? upper : lower;
        end else begin : smaller
          assign result[p*KEY_BITS +: KEY_BITS] = keep ? lower : upper;
        end
      end

      if (REGISTERED && LIVE_OUT) begin : stage
        logic [KEY_BITS-1:0] held;
        always_ff @(posedge clk) held <= result[p*KEY_BITS +: KEY_BITS];
        assign node[NEXT + p*KEY_BITS +: KEY_BITS] = held;
      end else begin : through
        assign node[NEXT + p*KEY_BITS +: KEY_BITS] = result[p*KEY_BITS +: KEY_BITS];
      end
    end
  end

  assign keys_out = node[LEVELS*WIRES*KEY_BITS +: OUTPUTS*KEY_BITS];

endmodule
