# Variant A, place and route at commit d27c6c1, seed 1

Variant A was synthesized from a clean clone of commit d27c6c1 with `make pnr VARIANT=a` (yosys
0.69, `synth_ecp5 -nowidelut`), beside variant B (`pnr_b_seed1_d27c6c1.md`). The design now fills
86% of the logic cells (72,524 TRELLIS_COMB), mainly because the reworked eye scan added about
6,400 LUT4 over the 24 receivers.

The static placer of the committed flow (`--placer static --seed 1`) did not converge on this
netlist. After 2,860 iterations (about 45 minutes) the overlap was still COMB 7.5% and RAM 15.1%,
the same as after the first ten minutes, and the run was stopped. The same synthesized netlist was
then placed and routed by hand with the HeAP placer, every other option as in `flow/nextpnr.sh`:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/pnr/a/tpg_top.json \
      --lpf constraints/tpg.lpf --placer heap --seed 1 --report report.json \
      --detailed-timing-report --textcfg tpg_top.config --write tpg_top_routed.json \
      --post-route flow/clock_delays.py
    ecppack --input tpg_top.config --bit tpg_top.bit
    scripts/check_crossings.py report.json

Placement took 540 s and routing 1,228 s on a machine shared with a CI run. Every clock met its
constraint, every crossing was listed and inside its bound, and the bitstream packed. The committed
flow still names the static placer, so `make pnr VARIANT=a` does not reproduce this run.

## Utilization

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 72,524 (86%) | 83,640 |
| TRELLIS_FF | 45,013 | 83,640 |
| DP16KD | 93 | 208 |

## Clocks

| Clock | Constraint (MHz) | First run | b4f9467 | This run | Worst path of this run |
|---|---|---|---|---|---|
| clk_core | 60.00 | 52.38 | 70.69 | 75.54 | expansion table read by the host into `reg_rdata`, 13.24 ns (7.88 ns routing) |
| clk_word_left | 120.02 | 97.44 | 102.79 | 125.33 | receiver frame-end flag into the sweep clear, 7.98 ns (5.68 ns routing) |
| clk_word_right | 120.02 | 88.73 | 136.28 | 132.22 | captured slot-zero pulse into an output buffer position, 7.56 ns (5.51 ns routing) |
| spi_sck | 25.00 | 123.58 | 125.75 | 127.52 | shell |
| clk_ref | 40.00 | 707.21 | 659.20 | 581.06 | shell |

## Crossings

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| clk_core | clk_word_left | 2.565 | 6.3 |
| clk_core | clk_word_left falling edge (slot-zero pulse) | 0.917 | 2.1 |
| clk_core | clk_word_right | 2.173 | 6.3 |
| clk_core | clk_word_right falling edge (slot-zero pulse) | 0.922 | 2.1 |
| clk_word_left | clk_core | 1.826 | 6.3 |
| clk_word_right | clk_core | 1.990 | 6.3 |
| spi_sck | clk_core | 4.389 | 15.0 |
| clk_core | ECLKSYNCB, CLKDIVF controls | 5.073 | 14.6 |
| probe nets (routing, minimum to maximum) | | 0.871 to 1.461 | 0.7 to 1.6 |

The reference reaches the left PLL in 0.250 ns and the DCCA of the right PLL in 3.180 ns, so with
the 5-step trim the right word clock lags its target by 3.180 - 0.250 + 1.302 - 4.167 = 0.065 ns.

## What failed or was not checked

The static placer of the committed flow did not converge. nextpnr-ecp5 prints no hold analysis,
and the clock skew between the core and word clocks is not in its report. Only seed 1 was run. The
shell placement is not locked and no region was used. No board was used.

![placement](pnr_a_seed1_d27c6c1.png)

Red is the sort units, green the receivers, blue the frame builder, cyan the crossbar, magenta the
event timing, purple the control registers, grey the shell and black the I/O cells. Orange marks
carry chains and other cells that nextpnr renames without their hierarchy.

## Correction

The statement above that nextpnr-ecp5 prints no hold analysis does not hold. nextpnr-ecp5
0.11.1 analyses hold inside each clock edge and between related clocks, and prints a hold line
only when it finds a violation (`timing_checks_c45c760.md`). The log of this run has no such line, so no
hold violation was reported. Hold across the crossings is not analysed, because no pair of clocks of
this design is related.
