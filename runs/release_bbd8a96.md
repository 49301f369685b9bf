# Release 2.0 checks at bbd8a96

`make release` ran from a clean clone of bbd8a96 with an empty build folder, on 15 cores with
nothing else running: both netlists synthesized first, then `pnr-seeds` and `sim-compare` side by
side with `coverage` and `netlist-smoke-a`, then `netlist-smoke-b`, `fourstate-a`, `fourstate-b`
and `test-top-long`, four targets at a time. It started at 17:39 and ended with exit status 0
after 122 min. The RTL, testbench, maps and models are those of e7796db. Since then the shell
lock changed twice (a4af977 and bbd8a96: a constant-fed shell flip-flop keeps the input that the
packer gave it, and the constant driver that the packer ties to a shell flip-flop is locked beside
it, doc/design_review.rst, row 26), and the coverage report gained one reason.

## Place and route on four seeds

Sign-off met for both variants on all four seeds: every clock met, no hold violation reported,
every crossing inside its bound with the run's skew and every hold margin across a crossing
positive, every shell cell on its committed site, bitstream packed. The table is the report that
`scripts/seed_report.py` wrote (generated, not edited by hand).

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | spi_sck MHz (slack ns) | clk_ref MHz (slack ns) | Hold | Logic cells | FF | DP16KD | Crossings | Crossing hold margin (ns) | Skew (routed offset, limit) | Reference to PLL (ns) | Shell placement | Bitstream | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) | 76.68 (+3.625) | 123.84 (+0.257) | 131.15 (+0.707) | 131.13 (+32.374) | 555.25 (+23.199) | none reported | 75,963 (91%) | 46,535 (56%) | 93 (45%) | pass | core>word_left fall +4.636, core>word_right fall +4.386, core>word_left +0.539, core>word_right +0.463, word_left>core +0.655, word_right>core +0.590 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| a | 2 | 76.65 (+3.620) | 133.28 (+0.829) | 131.44 (+0.724) | 131.16 (+32.376) | 555.25 (+23.199) | none reported | 75,963 (91%) | 46,535 (56%) | 93 (45%) | pass | core>word_left fall +4.723, core>word_right fall +4.547, core>word_left +0.492, core>word_right +0.463, word_left>core +0.799, word_right>core +0.590 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| a | 3 | 77.62 (+3.783) | 133.00 (+0.813) | 132.50 (+0.785) | 131.16 (+32.376) | 558.04 (+23.208) | none reported | 75,963 (91%) | 46,535 (56%) | 93 (45%) | pass | core>word_left fall +4.486, core>word_right fall +4.908, core>word_left +0.539, core>word_right +0.455, word_left>core +0.651, word_right>core +0.594 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| a | 4 | 78.26 (+3.889) | 128.82 (+0.569) | 135.30 (+0.941) | 131.06 (+32.370) | 555.25 (+23.199) | none reported | 75,963 (91%) | 46,535 (56%) | 93 (45%) | pass | core>word_left fall +4.448, core>word_right fall +4.713, core>word_left +0.539, core>word_right +0.385, word_left>core +0.783, word_right>core +0.590 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| b | 1 (committed) | 79.03 (+4.013) | 138.64 (+1.119) | 140.79 (+1.229) | 131.13 (+32.374) | 561.48 (+23.219) | none reported | 63,476 (76%) | 40,241 (48%) | 97 (47%) | pass | core>word_left fall +4.455, core>word_right fall +4.533, core>word_left +0.539, core>word_right +0.463, word_left>core +0.653, word_right>core +0.597 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| b | 2 | 78.18 (+3.876) | 136.65 (+1.014) | 135.85 (+0.971) | 131.30 (+32.384) | 555.25 (+23.199) | none reported | 63,476 (76%) | 40,241 (48%) | 97 (47%) | pass | core>word_left fall +4.469, core>word_right fall +4.579, core>word_left +0.539, core>word_right +0.430, word_left>core +0.655, word_right>core +0.597 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| b | 3 | 77.94 (+3.836) | 133.60 (+0.847) | 141.30 (+1.255) | 131.13 (+32.374) | 561.48 (+23.219) | none reported | 63,476 (76%) | 40,241 (48%) | 97 (47%) | pass | core>word_left fall +4.492, core>word_right fall +4.525, core>word_left +0.299, core>word_right +0.463, word_left>core +0.655, word_right>core +0.590 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |
| b | 4 | 77.10 (+3.696) | 137.51 (+1.060) | 136.11 (+0.985) | 131.16 (+32.376) | 558.04 (+23.208) | none reported | 63,476 (76%) | 40,241 (48%) | 97 (47%) | pass | core>word_left fall +4.469, core>word_right fall +4.706, core>word_left +0.539, core>word_right +0.463, word_left>core +0.651, word_right>core +0.590 | word_left +0.250 (limit 1.220); word_right +0.189 (limit 1.053) | pll_left 0.250, pll_right 3.314 | pass | pass | pass |

    seed_report: sign-off met, report in build/pnr/seeds.md
    check_shell_placement: PASS, 2836 shell cells on the same sites and 5 routes on the same wires in 9 placements

The shell lock put `$PACKER_VCC` beside the constant-fed synchronizer flip-flop in every run of A,
and left it in the partition region in every run of B, whose packer ties it to no shell flip-flop:

    place_floorplan: $PACKER_VCC locked to X123/Y7/SLICEA.K0, beside shell.gearing_right_reset.meta_TRELLIS_FF_Q

Placement (HeAP) took 1,474 to 2,530 s for A and 1,021 to 1,510 s for B, and each run of A ended
85 to 100 min after the start of place and route, B 51 to 73 min. The partition fills 92.5% of the
TRELLIS_COMB of its region in A (73,985 of 80,024) and 76.8% in B (61,498). The reference reached
the left PLL in 0.250 ns and the DCCA of the right PLL in 3.314 ns in every run, as locked.

The thinnest clock is clk_word_left of A on the committed seed (+0.257 ns). Its worst path is the
slot-zero pulse again, now from the word-domain register that was added to take the long route out
of the reload logic. The placer left that register 14 columns from the capture and 44 columns from
the counter, so the long route is still followed by the reload and read position logic:

    clk-to-q 0.40  partition.side[0].words.pulse_delayed_TRELLIS_FF_Q.Q
    routing  3.58  partition.side[0].words.pulse_delayed (57,83) -> (13,52)
    ...            reload, word count, read position add (carry)
    setup          partition.read_position_TRELLIS_FF_Q_12.DI   8.07 ns, 1.98 logic, 6.10 routing

At release 1.0 the same path missed by 0.180 ns on seed 4 with 3.85 ns of routing. In the seven
other runs the worst clk_word_left path is in a receiver (delay tap or frame end logic, 5.2 to
5.9 ns of routing). Nothing in the flow keeps the register beside the counter.

![variant A, seed 1](pnr_a_seed1_bbd8a96.png)

![variant B, seed 1](pnr_b_seed1_bbd8a96.png)

In the pictures red is the sort and expansion units, green the receivers, grey the shell and black
the I/O cells. In A orange is the frame builder and packer, blue the cells that nextpnr renames
without their hierarchy (carry chains among them), cyan the crossbar and magenta the event timing;
in B blue and orange swap, and so do cyan and magenta (colours go by cell count).

## Simulation checks

| Check | Result |
|---|---|
| `make sim-compare` | all passed: arrival and `half` the same in Icarus and Verilator on `basic` (57, 0), `word_boundary` before (56, 0) and after (57, 0), both variants; the Verilator build with the vco started one reference edge early gave arrival 58 and `half` 1 on `basic` of A and was caught |
| `make coverage` | 1,310 of 1,402 line points covered, 93.4% after the 31 that no simulation counts (91.4% with them), minimum 90%; 25 uncovered groups, 0 without a reason; every scenario passed on both variants, 1,118 bit times on all 92 latency runs; the zeroed coverage file failed the report as it must (runs/coverage_bbd8a96.md) |
| `make netlist-smoke-a`, `-b` | `basic` passes on the gate netlist of each variant, 1,118 bit times, 1.0000 events per 48 core cycles |
| `make fourstate-a`, `-b` | no unknown value on `tx_p` or `spi_miso` over 100 events after power-on (7,723 checks on A, 9,886 on B); the run with an unknown planted on `spi_miso` fails as it must |
| `make test-top-long` | every scenario in its long form on both variants, 1,118 bit times on all 92 latency runs; `basic` compares 16,000 frames of 1,000 events on each variant with no difference, 47,952 core cycles for 999 event periods (1.0000 events per 48 core cycles) |

## Not checked

The gate netlist run has no routing delays. Hold across the crossings rests on the post-route
trace, and asynchronous reset inputs, block RAM and I/O launches and the clk_ref crossings are not
in it (README, known issue 3). The bitstreams were not loaded on a board.
