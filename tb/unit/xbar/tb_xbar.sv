module tb_xbar;
  import tpg_timing_pkg::*;
  import tpg_map_pkg::*;

  localparam int MAX_CYCLES = 4096;
  localparam int STIM_BITS = 2 + NUM_LANES * ENERGY_BITS;
  localparam int EXPECT_BITS = 1 + NUM_PORTS * KEY_BITS;
  localparam int REPORT_LIMIT = 10;

  logic                             clk;
  logic                             rst_n;
  logic                             start;
  logic [NUM_LANES*ENERGY_BITS-1:0] energy_in;
  logic [NUM_PORTS*KEY_BITS-1:0]    key_out;
  logic [NUM_BINS-1:0]              bin_start;

  logic [STIM_BITS-1:0]   stimulus [MAX_CYCLES];
  logic [EXPECT_BITS-1:0] expected [MAX_CYCLES];
  logic [31:0]            length [1];

  xbar dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .energy_in(energy_in),
    .key_out  (key_out),
    .bin_start(bin_start)
  );

  always begin
    clk = 1'b0;
    #5;
    clk = 1'b1;
    #5;
  end

  initial begin
    int cycles;
    int errors;
    int checked;
    int nonzero;
    logic [KEY_BITS-1:0] want;
    logic [KEY_BITS-1:0] got;

    errors = 0;
    checked = 0;
    nonzero = 0;
    $readmemh("length.hex", length);
    cycles = int'(length[0]);
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "FAIL tb_xbar: vector length %0d outside 1..%0d", cycles, MAX_CYCLES);
    end
    $readmemh("stim.hex", stimulus, 0, cycles - 1);
    $readmemh("expect.hex", expected, 0, cycles - 1);

    for (int i = 0; i < cycles; i++) begin
      {rst_n, start, energy_in} = stimulus[i];
      @(posedge clk);
      #1;

      // every port key of the cycle
      for (int port = 0; port < NUM_PORTS; port++) begin
        want = expected[i][port*KEY_BITS +: KEY_BITS];
        got = key_out[port*KEY_BITS +: KEY_BITS];
        checked++;
        if (want != 0) nonzero++;
        if (got !== want) begin
          errors++;
          if (errors <= REPORT_LIMIT) begin
            $display("mismatch at vector %0d port %0d: key %h, expected %h", i, port, got, want);
          end
        end
      end

      if (bin_start !== {NUM_BINS{expected[i][EXPECT_BITS-1]}}) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("mismatch at vector %0d: bin_start %b, expected all %b", i, bin_start,
                   expected[i][EXPECT_BITS-1]);
        end
      end
    end

    if (errors != 0 || nonzero == 0) begin
      $fatal(1, "FAIL tb_xbar variant %0d: %0d mismatches in %0d keys (%0d nonzero) over %0d cycles",
             VARIANT, errors, checked, nonzero, cycles);
    end
    $display("PASS tb_xbar variant %0d: %0d keys (%0d nonzero) over %0d cycles", VARIANT, checked,
             nonzero, cycles);
    $finish;
  end

endmodule
