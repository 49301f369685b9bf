# Release 1.0 checks at f059461

`make release` ran once from a clean clone of f059461 with an empty build folder: both netlists
synthesized first, then `pnr-seeds`, `coverage`, `netlist-smoke-a`, `netlist-smoke-b`,
`fourstate-a`, `fourstate-b` and `test-top-long`, four at a time. It ended with exit status 0
after 67 min 52 s (631 min of CPU) on 15 cores with nothing else running. The RTL, testbench and
models are those of 2ddf73d; f059461 changed the flow (shell placement from a run of variant A,
right PLL trim 5 steps, flip-flop input restore and kept probe routes, A's receivers and word timing
on their sides) and the release target.

## Place and route on four seeds

Sign-off met for both variants: every clock met, no hold violation reported, every crossing inside
its bound with the skew of the run, shell on the committed sites, bitstream packed, on the committed
seed 1 and on seeds 2 and 3 of variant A and on all four seeds of variant B. The shell check over
the eight routed netlists of both variants and the committed file passed. The table is the report
that `scripts/seed_report.py` wrote (generated, not edited by hand).

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | spi_sck MHz (slack ns) | clk_ref MHz (slack ns) | Hold | Logic cells | FF | DP16KD | Crossings | Skew (routed offset, limit) | Reference to PLL (ns) | Shell placement | Bitstream | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) | 79.80 (+4.135) | 132.82 (+0.803) | 130.11 (+0.646) | 136.31 (+32.664) | 588.93 (+23.302) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |
| a | 2 | 78.66 (+3.954) | 127.34 (+0.479) | 128.25 (+0.535) | 135.72 (+32.632) | 598.09 (+23.328) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |
| a | 3 | 79.23 (+4.045) | 121.92 (+0.130) | 125.77 (+0.381) | 134.77 (+32.580) | 592.77 (+23.313) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |
| a | 4 | 79.81 (+4.137) | 117.48 (-0.180) | 131.27 (+0.714) | 136.35 (+32.666) | 592.77 (+23.313) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | FAIL: nextpnr exit 1; nextpnr counted 1 error(s); clock clk_word_left: 117.48 MHz achieved against 120.02 MHz, setup slack -0.180 ns |
| b | 1 (committed) | 79.33 (+4.061) | 126.90 (+0.452) | 132.12 (+0.763) | 134.41 (+32.560) | 592.77 (+23.313) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |
| b | 2 | 79.49 (+4.086) | 130.34 (+0.660) | 133.26 (+0.828) | 134.52 (+32.566) | 592.77 (+23.313) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |
| b | 3 | 79.77 (+4.131) | 127.18 (+0.469) | 127.10 (+0.464) | 135.65 (+32.628) | 592.77 (+23.313) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |
| b | 4 | 79.49 (+4.086) | 132.64 (+0.793) | 129.00 (+0.580) | 134.41 (+32.560) | 592.77 (+23.313) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.908); word_right +0.293 (limit 0.941) | pll_left 0.250, pll_right 3.158 | pass | pass | pass |

    seed_report: sign-off met, report in build/pnr/seeds.md
    check_shell_placement: PASS, 2809 shell cells on the same sites and 5 routes on the same wires in 9 placements

Placement took 1,040 to 1,620 s for A and 820 to 1,580 s for B, routing 1,010 to 1,860 s for A and
980 to 1,110 s for B. The partition of A fills 88.2% of the TRELLIS_COMB of its region (70,619 of
80,024) and B 72.3% (57,850). The reference reached the left PLL in 0.250 ns and the DCCA of the
right PLL in 3.158 ns in every run, as locked, and with the 5-step trim the right word clock lagged
the core clock by 0.293 ns against 0.250 ns for the left one.

Seed 4 of variant A missed clk_word_left by 0.180 ns on the slot-zero pulse, sampled from the core
clock near the center and routed to the left word timing beside the output buffers (the path that
missed on seed 2 of B at 2301863):

    clk-to-q 0.40  partition.side[0].words.pulse_captured_TRELLIS_FF_Q.Q
    routing  3.85  partition.side[0].words.pulse_captured (69,89) -> (23,55)
    ...            reload, word count, read position add (carry)
    setup          partition.read_position_TRELLIS_FF_Q_12.DI   8.51 ns, 1.98 logic, 6.53 routing

Against the runs at 2301863 (shell placed from B, trim 4 steps), the worst clk_word_right path of A
is no longer lane 15's adapter: on seed 1 it rose from 118.44 to 130.11 MHz.

![variant A, seed 1](pnr_a_seed1_f059461.png)

![variant B, seed 1](pnr_b_seed1_f059461.png)

In the pictures red is the sort and expansion units, green the receivers, blue the frame builder,
purple the control registers, grey the shell, black the I/O cells and orange the cells that nextpnr
renames without their hierarchy (carry chains among them). The crossbar is cyan in A and magenta in
B, the event timing magenta in A and cyan in B (colours go by cell count).

## Simulation checks

| Check | Result |
|---|---|
| `make coverage` | 1,255 of 1,381 line points covered (90.9%); 93.0% of 1,350 after the 31 points that no simulation counts are left out; 26 uncovered groups, each with its reason; every scenario passed on both variants; the zeroed coverage file failed the report as it must |
| `make netlist-smoke-a`, `-b` | `basic` passes on the gate netlist of each variant, latency 1,118 bit times, 1.0000 events per 48 core cycles |
| `make fourstate-a`, `-b` | no X or Z on `tx_p` or `spi_miso` from the end of power-on (3,154 ns) to 83,154 ns, 9,888 (A) and 9,886 (B) checks, 29 SPI transfers, every output lane toggling; the run with an X planted on `spi_miso` fails as it must |
| `make test-top-long` | 30 runs a variant pass, 1,118 bit times on all 54 latency runs; `basic` compares 16,000 frames of 1,000 events on each variant with no difference, 47,952 core cycles for 999 event periods (1.0000 events per 48 core cycles) |

The coverage figures are the same as at 2ddf73d (`coverage_2ddf73d.md` keeps the per-file table
and the uncovered groups with their reasons), as the RTL and testbench are.

## Not checked

Hold across clock crossings (nextpnr relates no two clocks of this design; the crossing check bounds
setup only). The gate netlist run has no routing delays. The bitstreams were not loaded on a board.
