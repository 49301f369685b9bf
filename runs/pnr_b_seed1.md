# Variant B, full place and route, seed 1

Variant B was run in the same way as variant A (see `pnr_a_seed1.md`), from commit 80ae537:

    make pnr VARIANT=b

The run took 34 min 51 s (5 min synthesis, 5.6 min placement, 20.0 min routing). Timing was not
met, so nextpnr and the make target exited with an error after writing the routed design.

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB | 56,457 | 83,640 | 68% |
| TRELLIS_FF | 36,808 | 83,640 | 44% |
| DP16KD | 151 | 208 | 73% |
| TRELLIS_IO, IOLOGIC | 45, 40 | 365, 224 | |

Synthesis gave 40,171 LUT4, 5,968 CCU2C, 36,808 flops and 151 DP16KD. The shell is the same
module as in variant A.

| Clock | Constraint (MHz) | Achieved (MHz) | Worst setup slack (ns) | Worst path |
|---|---|---|---|---|
| clk_core | 60.00 | 54.43 | -1.71 | `partition.timing.seed_lane` to `jump_phase` |
| clk_word_left | 120.02 | 93.01 | -2.42 | `lane[8].receiver.rx.slip` to `good_taps` |
| clk_word_right | 120.02 | 91.47 | -2.60 | `lane[15].receiver.rx.slip` to `good_taps` |
| spi_sck | 25.00 | 130.92 | +32.36 | shell |
| clk_ref | 40.00 | 589.97 | +23.30 | shell |

`check_crossings.py` passed. The worst paths were 1.943 ns (clk_core to clk_word_left), 2.437 ns
(clk_core to clk_word_right), 1.654 ns and 1.960 ns back to clk_core, 4.534 ns from spi_sck to
clk_core, 0.941 ns for `ref_toggle` and 4.181 ns for the sequencer's clock controls. The phase probe
nets routed in 0.927 to 1.363 ns.

The reference reached the right PLL's DCCA in 3.457 ns, so the 5-step trim leaves the right word
clock 0.342 ns behind one edge period after the left one; 4 steps would leave it 0.082 ns behind.

Hold is not analysed by nextpnr-ecp5, clock skew is assumed as in variant A, no placement
constraint was used and the shell placement was not compared with variant A. The bitstream packed.

The placement picture of this run was replaced by the one of the later run (`pnr_b_seed1_d27c6c1.md`).

Colours as in `pnr_a_seed1.md`, except that the event timing is cyan and the crossbar magenta
(colours follow unit size).
