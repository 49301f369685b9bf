# Variant A, full place and route, seed 1

The full design of variant A was synthesized and placed and routed at full size on the committed
seed, from commit 80ae537 with every source committed:

    make pnr VARIANT=a

That target runs `flow/synth.tcl` (yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`, shell kept
as one module), `flow/nextpnr.sh` (nextpnr-ecp5 0.11.1, `--85k --package CABGA554 --speed 8
--placer static --seed 1`, no allow-fail or allow-unconstrained option), `ecppack`,
`scripts/check_crossings.py` and `scripts/placement_picture.py`. The run took 29 min 55 s (5.5 min
synthesis, 10.0 min placement, 9.6 min routing). Timing closure was not expected yet and was not met,
so nextpnr and the make target exited with an error after writing the routed design.

## Utilization

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB (LUT4 and carry halves) | 67,304 | 83,640 | 80% |
| TRELLIS_FF | 42,887 | 83,640 | 51% |
| DP16KD | 139 | 208 | 67% |
| TRELLIS_IO | 45 | 365 | |
| IOLOGIC (24 IDDRX2F with DELAYF, 16 ODDRX2F) | 40 | 224 | |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 2, 2, 2 | 4, 4, 10 | |

Synthesis gave 46,900 LUT4, 7,543 CCU2C, 42,887 flops and 139 DP16KD, of which the shell holds
1,088 LUT4, 285 CCU2C, 746 flops and 4 DP16KD.

## Clocks

| Clock | Constraint (MHz) | Achieved (MHz) | Worst setup slack (ns) | Worst path |
|---|---|---|---|---|
| clk_core | 60.00 | 52.38 | -2.42 | `partition.timing.slot` to `partition.frame.crc` |
| clk_word_left | 120.02 | 97.44 | -1.93 | `lane[11].receiver.rx.slip` to `good_taps` |
| clk_word_right | 120.02 | 88.73 | -2.94 | `lane[14].receiver.rx.raw1` to `good_taps` |
| spi_sck | 25.00 | 123.58 | +31.91 | shell |
| clk_ref | 40.00 | 707.21 | +23.59 | shell |

The edge clocks (240 MHz) only clock IOLOGIC and nextpnr does not time them. nextpnr-ecp5 prints
no hold analysis, so hold is unchecked on every clock. No shell path is among the failing ones.

## Inter-clock paths

`check_crossings.py` passed: every clock pair of the report is in `flow/crossings.yaml` and within
its bound. Delays are the worst routed path of each pair (clock-to-out, routing, logic and setup),
without clock skew.

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| clk_core | clk_word_left | 2.329 | 6.8 |
| clk_core | clk_word_right | 1.965 | 6.3 |
| clk_word_left | clk_core | 2.213 | 6.8 |
| clk_word_right | clk_core | 2.023 | 6.3 |
| spi_sck (rise) | clk_core | 6.948 | 15.0 |
| clk_core | spi_sck (fall) | 2.037 | 20.0 |
| clk_ref (fall, `ref_toggle`) | clk_core | 0.918 | 15.0 |
| clk_ref (power-on) | clk_core | 1.879 | 15.0 |
| clk_core | ECLKSYNCB stop, CLKDIVF reset | 4.827 | 15.0 |
| pins | spi_sck (rise) | 7.483 | 10.0 |
| spi_sck (fall) | `spi_miso` pin | 5.302 | 10.0 |
| phase probe nets, routing only | | 0.853 to 1.196 | 2.0 and 2.5 |

## Right PLL trim

The reference reaches the left PLL over its dedicated input in 0.250 ns and the DCCA that feeds the
right PLL in 3.310 ns (nextpnr's routed delays, with the global network at zero delay). The trim of
5 steps (1.302 ns), chosen from the shell-only run, leaves the right word clock 0.195 ns behind one
edge period after the left one. 4 steps would leave it 0.065 ns ahead. The DCCA route varied from
3.14 to 3.46 ns across the four routed runs so far, so the trim only holds once the shell placement
is locked.

## Run before the fix

The same run from the working tree of the partition before commit ed8b2cf (`expansion.sv` and
`tx_frame.sv` differ from the committed ones) failed the crossing check twice. The worst core to
word_left path was the gearing reset into the IOLOGIC reset pins, which hid the timed crossings
of that pair, and the sequencer's stop and divider reset nets exceeded a 4 ns bound that had no
derivation. The gearing reset is now released in each word domain, and the bound is one core
period less skew, because every level is held for 8 core cycles (commit 80ae537).

| Pair | Before (ns) | Bound | After (ns) | Bound |
|---|---|---|---|---|
| clk_core to clk_word_left | 6.813 | 6.8, fail | 2.329 | 6.8 |
| clk_core to clk_word_right | 4.293 | 6.3 | 1.965 | 6.3 |
| clk_core to stop and divider reset | 5.521 | 4.0, fail | 4.827 | 15.0 |
| clk_core fmax (MHz) | 51.62 | | 52.38 | |

## What failed or was not checked

Setup fails on clk_core and both word clocks, all in partition paths. Hold is not analysed by the
tool. Clock skew between clk_core and the word clocks is not in the report, and the crossing bounds
assume 1.5 ns (left) and 2.0 ns (right). nextpnr reports only the worst path of each clock pair, so
a pair's bound is checked against that path alone. No placement constraint or region was used, and
the shell was not locked. The bitstream packed (`ecppack`), and no board was used.

The placement picture of this run was replaced by the one of the later run (`pnr_a_seed1_d27c6c1.md`).

Red is the sort units, green the receivers, blue the frame builder, cyan the crossbar, magenta the
event timing, purple the control registers, grey the shell and black the I/O cells. Orange marks
carry chains and other cells that nextpnr renames without their hierarchy.

## Correction

The statement above that nextpnr-ecp5 prints no hold analysis does not hold. nextpnr-ecp5
0.11.1 analyses hold inside each clock edge and between related clocks, and prints a hold line
only when it finds a violation (`timing_checks_c45c760.md`). The log of this run was not searched
for that line. Hold across the crossings is not analysed, because no pair of clocks of
this design is related.
