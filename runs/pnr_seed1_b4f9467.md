# Both variants, second place and route, seed 1, commit b4f9467

Both variants were placed and routed from a clean clone of commit b4f9467, side by side, with
`make pnr VARIANT=a` and `make pnr VARIANT=b` (yosys 0.69, nextpnr-ecp5 0.11.1 with `--placer
static --seed 1`, no allow-fail option). The commit carries the pipelined link receiver (a537057,
c50df91, 955ce81), the resync arithmetic in five steps (5c2f973) and the retimed frame builder and
expansion reads (7b91be7, b057c28), all made after the first runs (`pnr_a_seed1.md`,
`pnr_b_seed1.md`). It does not carry the reworked eye scan (8cfa4c8) or the falling-edge sample
of the slot-zero pulse (0a3d76f). The machine was loaded by other runs, so the run times (A about
55 min, B about 40 min) are not representative.

| | A, first run | A, this run | B, first run | B, this run |
|---|---|---|---|---|
| TRELLIS_COMB | 67,304 | 64,351 (76%) | 56,457 | 53,075 (63%) |
| TRELLIS_FF | 42,887 | 43,291 | 36,808 | 36,930 |
| DP16KD | 139 | 93 | 151 | 97 |
| clk_core, 60 MHz | 52.38 | 70.69 | 54.43 | 73.14 |
| clk_word_left, 120 MHz | 97.44 | 102.79 (fail) | 93.01 | 137.76 |
| clk_word_right, 120 MHz | 88.73 | 136.28 | 91.47 | 130.75 |
| spi_sck, 25 MHz | 123.58 | 125.75 | 130.92 | 130.72 |

The block RAM count fell because the expansion banks no longer carry read-during-write logic
(277516c). Variant B met every clock. Variant A met the core clock, whose worst path is now the
host read of an expansion table through the register read multiplexer (14.15 ns, 8.79 ns of it
routing), and missed word_left on one path:

    clk-to-q  0.40  partition.out_lane[0].buffer.half_TRELLIS_FF_Q.Q
    logic     0.35  partition.out_lane[0].buffer.shifted_CCU2C_S1_1$CCU2_COMB1.FCO
    routing   4.33  partition.out_lane[0].buffer.shifted_CCU2C_S0_S1[0] (90,89) -> (35,47)
    routing   2.43  partition.out_lane[0].buffer.position[5] (35,47) -> (51,70)
    setup     0.17  partition.out_lane[0].buffer.frame_memory...ADB7
    1.69 ns logic, 8.04 ns routing

The output buffer formed its read address from the word count through an adder and a compare,
and the placer spread the three pieces over the die. Commit d27c6c1 registers the address from
the word counter's next value, cycle for cycle the same position.

## Crossings

Every clock pair was inside its bound (A: core to word_left 3.223 ns, core to word_right 1.695 ns,
word_left to core 1.783 ns, word_right to core 1.877 ns, bounds 6.3 ns; B within the same bounds),
and the probe nets that were found lay between 0.877 and 1.177 ns against 0.7 to 1.6 ns. The check
still failed on both variants, because synthesis had merged the left probe toggle into another net
and `shell.sequencer.probe[0]` was not in the report. Commit 46e8534 keeps the probe nets.

## Not checked

nextpnr-ecp5 prints no hold analysis. The clock skew between the core and word clocks is not in
the report. The bitstreams packed; no board was used.

## Correction

The statement above that nextpnr-ecp5 prints no hold analysis does not hold. nextpnr-ecp5
0.11.1 analyses hold inside each clock edge and between related clocks, and prints a hold line
only when it finds a violation (`timing_checks_c45c760.md`). The log of this run was not searched
for that line. Hold across the crossings is not analysed, because no pair of clocks of
this design is related.
