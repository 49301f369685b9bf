# Variant B, place and route at commit d27c6c1, seed 1

Variant B was synthesized, placed and routed at full size from a clean clone of commit d27c6c1
with `make pnr VARIANT=b` (yosys 0.69, `synth_ecp5 -nowidelut`; nextpnr-ecp5 0.11.1 with `--85k
--package CABGA554 --speed 8 --placer static --seed 1`, no allow-fail or allow-unconstrained
option; ecppack; `scripts/check_crossings.py`). The target exited 0: every clock met its
constraint, every crossing was listed and inside its bound, and the bitstream packed. Variant A
ran beside it on the same machine, with other test runs, so the run time is not representative.

This run carries the reworked eye scan (8cfa4c8, 10f0f4c), the falling-edge sample of the
slot-zero pulse (0a3d76f), the divider slip through `ALIGNWD` (7b5ef77), the kept probe nets
(46e8534) and the registered output buffer address (d27c6c1), none of which the second run
(`pnr_seed1_b4f9467.md`) had.

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 59,844 (71%) | 83,640 |
| TRELLIS_FF | 38,368 | 83,640 |
| DP16KD | 97 | 208 |
| TRELLIS_IO | 45 | 365 |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 2, 2, 2 | 4, 4, 10 |

## Clocks

| Clock | Constraint (MHz) | First run | b4f9467 | This run | Worst path of this run |
|---|---|---|---|---|---|
| clk_core | 60.00 | 54.43 | 73.14 | 76.10 | expansion table read by the host into `reg_rdata`, 13.14 ns (7.60 ns routing) |
| clk_word_left | 120.02 | 93.01 | 137.76 | 126.76 | word_left reset into a receiver state bit, 7.89 ns (6.23 ns routing) |
| clk_word_right | 120.02 | 91.47 | 130.75 | 120.71 | word_right reset into a receiver state bit, 8.28 ns (6.27 ns routing) |
| spi_sck | 25.00 | 130.92 | 130.72 | 125.22 | shell |
| clk_ref | 40.00 | | 591.02 | 641.03 | shell |

clk_word_right passed by 0.05 ns. Both word clocks are now limited by the domain reset, which
reaches the receiver state registers of every lane of the side from one shell flop.

## Crossings

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| clk_core | clk_word_left | 2.420 | 6.3 |
| clk_core | clk_word_left falling edge (slot-zero pulse) | 1.147 | 2.1 |
| clk_core | clk_word_right | 2.142 | 6.3 |
| clk_core | clk_word_right falling edge (slot-zero pulse) | 1.594 | 2.1 |
| clk_word_left | clk_core | 1.697 | 6.3 |
| clk_word_right | clk_core | 1.814 | 6.3 |
| spi_sck | clk_core | 4.943 | 15.0 |
| clk_core | ECLKSYNCB, CLKDIVF controls | 4.223 | 14.6 |
| probe nets (routing, minimum to maximum) | | 0.852 to 1.193 | 0.7 to 1.6 |

The reference reaches the left PLL in 0.250 ns and the DCCA of the right PLL in 3.138 ns. With
the 5-step trim (1.302 ns) the right word clock lags its target by 3.138 - 0.250 + 1.302 - 4.167
= 0.023 ns.

## Not checked

nextpnr-ecp5 prints no hold analysis, and the clock skew between the core and word clocks is not in
its report. Only seed 1 was run. The shell placement is not locked and no region was used. No board
was used.

![placement](pnr_b_seed1_d27c6c1.png)

Red is the sort units, green the receivers, blue the frame builder, magenta the crossbar, cyan the
event timing, purple the control registers, grey the shell and black the I/O cells. Orange marks
carry chains and other cells that nextpnr renames without their hierarchy.

## Correction

The statement above that nextpnr-ecp5 prints no hold analysis does not hold. nextpnr-ecp5
0.11.1 analyses hold inside each clock edge and between related clocks, and prints a hold line
only when it finds a violation (`timing_checks_c45c760.md`). The log of this run has no such line, so no
hold violation was reported. Hold across the crossings is not analysed, because no pair of clocks of
this design is related.
