# Variant B, place and route at commit 1598f6d, seed 1

At d27c6c1 both word clocks of variant B were limited by the domain reset, which ran from one shell
flop to the receiver state of every lane of a side, and the core clock by the host read of an
expansion table into `reg_rdata` (`pnr_b_seed1_d27c6c1.md`). Commit c9ff885 registers the host read
word next to each table and answers every register access after 4 cycles instead of 3. Commit
1598f6d gives each receiver its own reset flop and the word counter side and the status side one
kept copy each, so every unit of a word domain sees its reset one word after the port.

`make pnr VARIANT=b` was run from the worktree at 1598f6d (yosys 0.69, `synth_ecp5 -nowidelut`,
9.5 minutes). The static placer of the committed flow did not converge on this netlist. The RAM
overlap stopped at 26.8% from iteration 586 and was still there at iteration 3,829, about 35
minutes later, with COMB at 3.3%, so the run was stopped. With seed 2 (`--no-route`) it stopped
at 22.7% from iteration 598 to 2,791. The parent commit ae04a3e, synthesized and run the same way
from an export of its tree, stayed at 16.5% for about 100 iterations and converged at iteration
903. The same 1598f6d netlist was then placed and routed by hand with HeAP, every other option as
in `flow/nextpnr.sh`, and the ae04a3e netlist once more with HeAP for a comparison with the same
placer:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/pnr/b/tpg_top.json \
      --lpf constraints/tpg.lpf --placer heap --seed 1 --report report.json \
      --detailed-timing-report --textcfg tpg_top.config --write tpg_top_routed.json \
      --post-route flow/clock_delays.py
    ecppack --input tpg_top.config --bit tpg_top.bit
    scripts/check_crossings.py report.json

The HeAP run of 1598f6d placed in 543 s and routed in 362 s on a machine shared with other runs.
Every clock met its constraint and the bitstream packed. The crossing check failed twice, see
below.

## Utilization

| Resource | ae04a3e | 1598f6d | Available |
|---|---|---|---|
| TRELLIS_COMB | 59,844 | 59,809 (71%) | 83,640 |
| TRELLIS_FF | 38,368 | 38,780 | 83,640 |
| DP16KD | 97 | 97 | 208 |

The 412 added flops are the host read words (28 x 13), the reply stage of the register read and
the 20 receiver and 4 side reset flops.

## Clocks

Delays are those of the worst path. Slack is against 16.667 ns (60.00 MHz) for the core clock and
8.332 ns (120.02 MHz) for the word clocks.

| Clock | ae04a3e, static | ae04a3e, HeAP | 1598f6d, HeAP | Slack at 1598f6d |
|---|---|---|---|---|
| clk_core | 69.69 MHz, 14.35 ns, host table read into `reg_rdata` | 73.02 MHz, 13.69 ns, slot counter into the crossbar | 91.86 MHz, 10.89 ns, slot counter into the crossbar | 5.78 ns |
| clk_word_left | 136.93 MHz, 7.30 ns, domain reset into a receiver | 128.04 MHz, 7.81 ns, domain reset into a receiver | 122.34 MHz, 8.17 ns, slot-zero pulse into an output buffer position | 0.16 ns |
| clk_word_right | 121.55 MHz, 8.23 ns, domain reset into a receiver | 137.23 MHz, 7.29 ns, slot-zero pulse into an output buffer position | 133.71 MHz, 7.48 ns, inside one receiver | 0.85 ns |
| spi_sck | 136.46 MHz | 132.91 MHz | 122.10 MHz | |
| clk_ref | 667.56 MHz | 667.56 MHz | 651.89 MHz | |

At d27c6c1 (`pnr_b_seed1_d27c6c1.md`, static) the figures were 76.10, 126.76 and 120.71 MHz, with
the same three kinds of worst path as ae04a3e with the static placer. The worst paths of 1598f6d
in detail:

| Clock | Path |
|---|---|
| clk_core | `timing.slot` through the crossbar start decode into the LSR of a `route.key_q` flop, 1.94 ns logic, 8.94 ns routing |
| clk_word_left | `side[0].words.pulse_captured` through the reload and `word_count_next` into the carry chain of `out_lane[0].buffer.position`, 2.06 ns logic, 6.12 ns routing |
| clk_word_right | `lane[17].receiver.rx.at_end` into the LSR of a `run_low` flop of the same receiver, 2.12 ns logic, 5.36 ns routing |

No reset and no host table read is the worst path of any clock at 1598f6d. The crossbar path that
limits the core clock in both HeAP runs is not touched by the change, so its gain from 13.69 to
10.89 ns comes from the placement. The report gives 2.95 ns (left) and 2.38 ns (right) from the
shell reset flops to the side copies and lists no other load of those nets, although the netlist
connects them to the input LUT of every lane flop. Each lane flop reaches the reset inputs of its
receiver through one LUT in at most 4.71 ns of routing. The core datapath reset still runs from
one inverter to 4,601 loads (6.16 ns at most) and the power-on reset of the core to 1,074 loads
(6.08 ns), both well inside the core period. In word_left the placer put the word counter of the
left side at (103,42), on the right half of the die, so the pulse crossing and the count to the
output buffers are long. The path from the captured pulse through `word_count_next` into the
output buffer positions limits word_left at 1598f6d and word_right at ae04a3e with HeAP, so it is
the next word-clock path to shorten.

## Crossings

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| clk_core | clk_word_left | 2.998 | 6.3 |
| clk_core | clk_word_left falling edge (slot-zero pulse) | 2.443 | 2.1, exceeded |
| clk_core | clk_word_right | 1.686 | 6.3 |
| clk_core | clk_word_right falling edge (slot-zero pulse) | 1.886 | 2.1 |
| clk_word_left | clk_core | 2.437 | 6.3 |
| clk_word_right | clk_core | 1.708 | 6.3 |
| spi_sck | clk_core | 5.094 | 15.0 |
| clk_core | ECLKSYNCB, CLKDIVF controls | 4.713 | 14.6 |
| probe nets (routing, minimum to maximum) | | 0.903 to 1.171 | 0.7 to 1.6 |

    check_crossings: crossing posedge clk_core -> negedge clk_word_left: worst path 2.443 ns exceeds its bound 2.100 ns
    check_crossings: listed net shell.sequencer.probe[0] not in the report

The static run of ae04a3e passed the crossing check. Its HeAP run failed it on the probe net
`shell.sequencer.probe[0]` (1.607 ns against 1.6 ns).

The slot-zero pulse to the left word counter has 2.05 ns of routing, because of the placement
above. The probe net `shell.sequencer.probe[0]` exists, but the synthesized shell names it
`shell.sequencer.divider_reset_left_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_D_Z_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q[1]`
in this run (1.249 to 1.315 ns, inside its bound), so the check cannot find it. The shell netlist
differs from the one of d27c6c1 (1,067 against 1,088 LUT4) although its sources did not change.

The reference reaches the left PLL in 0.250 ns and the DCCA of the right PLL in 3.180 ns, so with
the 5-step trim the right word clock lags its target by 3.180 - 0.250 + 1.302 - 4.167 = 0.065 ns.

## What failed or was not checked

The static placer of the committed flow did not converge on 1598f6d with seed 1 or 2, while it
did on ae04a3e, so `make pnr VARIANT=b` does not reproduce this run. Why the registered host read
words or the reset flops hold the RAM overlap was not found. The crossing check failed on the
slot-zero pulse of word_left and on the probe net name. Variant A was not run. nextpnr-ecp5 prints
no hold analysis, and the clock skew between the core and word clocks is not in its report. Only
seed 1 was routed. The shell placement is not locked and no region was used. No board was used.

![placement](pnr_b_seed1_1598f6d.png)

Red is the sort units, green the receivers, blue the frame builder, orange the cells that nextpnr
renames without their hierarchy, grey the shell, purple the control registers, cyan the event
timing, magenta the crossbar, lime the lane event synchronizers and black the I/O cells.

## Correction

The statement above that nextpnr-ecp5 prints no hold analysis does not hold. nextpnr-ecp5
0.11.1 analyses hold inside each clock edge and between related clocks, and prints a hold line
only when it finds a violation (`timing_checks_c45c760.md`). The log of this run was not searched
for that line. Hold across the crossings is not analysed, because no pair of clocks of
this design is related.
