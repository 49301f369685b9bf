// the fabric primitives that the shell instantiates and cells_bb.v does not declare
(* blackbox *)
module LUT4 (
  input A,
  input B,
  input C,
  input D,
  output Z
);
  parameter [15:0] INIT = 16'h0000;
endmodule
