# Committed flow on four seeds at 6b86249

`make pnr-seeds` ran from a clean clone of 6b86249: both variants synthesized once, then eight
nextpnr runs side by side with the committed flow (HeAP, shell locked to
`flow/shell_placement.json`, partition in its regions, right PLL trim 4 steps). Each run packs
its bitstream and compares its shell with the committed placement. The machine load average was
10 to 13 on 15 cores.

Variant B passed on the committed seed 1 and on seeds 3 and 4, so its sign-off is met: every
clock met, no hold violation reported, every crossing inside its bound with the skew of the run,
the shell on the committed sites in all three (and in the run that wrote the file), and the
bitstream packed. The reference reached the left PLL in 0.250 ns and the right PLL in 3.457 ns in
every run, as locked, and the right word clock lagged the core clock by 0.332 ns, against 0.250 ns
for the left one. Seed 2 of B missed clk_word_left by 12 ps (119.85 MHz against 120.02 MHz).

All four runs of variant A failed. Each placed (shell locked, partition at 88.2% of its region) and
then stopped in routing, after 1,280 to 2,130 s with about 34,000 arcs still to route, on the same
arc:

    Warning: Failed to find a route for arc 5 of net shell.sequencer.probe_back_LUT4_A_1_Z[2].
    ERROR: Routing design failed.

The net enters a locked shell flip-flop. The placement file was written from a run of variant B, in
which nextpnr had packed that flip-flop with the LUT beside it (data on DI); in A nextpnr paired
the LUT with another flip-flop, so the locked flip-flop's input had to come from a LUT in another
slice through an input that the locked slice did not offer. The lock now restores each shell
flip-flop's data input (DI or M) of the placed run before placement (`flow/place_floorplan.py`,
`flip_flop_inputs` in `flow/shell_placement.json`).

An earlier version of this record, written while these runs were still going, said that the A runs
and seed 2 of B were stopped unfinished; they ended on their own as described here.

The table below is the report that `scripts/seed_report.py` wrote when all eight runs had ended
(generated, not edited by hand).

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | spi_sck MHz (slack ns) | clk_ref MHz (slack ns) | Hold | Logic cells | FF | DP16KD | Crossings | Skew (routed offset, limit) | Reference to PLL (ns) | Shell placement | Bitstream | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) |  |  |  |  |  |  |  |  |  |  |  |  | fail | fail | FAIL: nextpnr exit 125; ecppack failed; shell placement differs; 2 more |
| a | 2 |  |  |  |  |  |  |  |  |  |  |  |  | fail | fail | FAIL: nextpnr exit 125; ecppack failed; shell placement differs; 2 more |
| a | 3 |  |  |  |  |  |  |  |  |  |  |  |  | fail | fail | FAIL: nextpnr exit 125; ecppack failed; shell placement differs; 2 more |
| a | 4 |  |  |  |  |  |  |  |  |  |  |  |  | fail | fail | FAIL: nextpnr exit 125; ecppack failed; shell placement differs; 2 more |
| b | 1 (committed) | 77.48 (+3.760) | 128.19 (+0.531) | 124.78 (+0.318) | 121.95 (+31.800) | 670.69 (+23.509) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 2 | 77.48 (+3.760) | 119.85 (-0.012) | 131.34 (+0.718) | 121.95 (+31.800) | 672.49 (+23.513) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | FAIL: nextpnr exit 1; nextpnr counted 1 error(s); clock clk_word_left: 119.85 MHz achieved against 120.02 MHz, setup slack -0.012 ns |
| b | 3 | 76.44 (+3.585) | 141.42 (+1.261) | 137.16 (+1.041) | 121.54 (+31.772) | 670.69 (+23.509) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 1.124) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 4 | 76.45 (+3.586) | 136.37 (+0.999) | 129.92 (+0.635) | 121.15 (+31.746) | 677.05 (+23.523) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |

Slack is the constraint period less the achieved period. nextpnr-ecp5 analyses hold within each clock edge and between related clocks; every clock pair of this design is unrelated, so hold across a crossing is not analysed. Every run packs its bitstream and compares its shell cells with the committed placement.

    check_shell_placement: cannot check: [Errno 2] No such file or directory: 'build/pnr/a/seed1/tpg_top_routed.json'

Run separately on the three passing runs of B and the run that wrote the file, before the A runs
had ended, the check passed: 2809 shell cells on the same sites and 1 route on the same wires in 4
placements.

![placement of variant B, seed 1](pnr_b_seed1_6b86249.png)

## Not checked

The comparison of the shell placement between the two variants in routed runs, since no run of A
routed.
