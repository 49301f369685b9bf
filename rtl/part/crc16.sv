module crc16 #(
  parameter int BITS = 1
) (
  input  logic [15:0]     crc_in,
  input  logic [BITS-1:0] data,
  output logic [15:0]     crc_out
);

  // crc-16/ccitt-false step, data[BITS-1] first
  function automatic logic [15:0] step(input logic [15:0] seed, input logic [BITS-1:0] bits);
    logic [15:0] value;
    value = seed;
    for (int i = BITS - 1; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ bits[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  assign crc_out = step(crc_in, data);

endmodule
