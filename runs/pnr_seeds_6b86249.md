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
for the left one.

Seed 2 of B and all four runs of A were still routing after about an hour of the run and were
stopped unfinished, so they have no figure and count as not run below. Variant A's sign-off with
the committed flow is therefore not shown. Its four runs had placed (the shell locked, the
partition at 88.2% of its region) and were routing with 50,000 to 100,000 overused wires left when
stopped. The same RTL met every clock with HeAP and no floorplan on seed 1
(`pnr_seed1_39d62d9_heap.md`).

The table below is the report that `scripts/seed_report.py` wrote over the eight run folders at
that point (generated, not edited by hand).

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | spi_sck MHz (slack ns) | clk_ref MHz (slack ns) | Hold | Logic cells | FF | DP16KD | Crossings | Skew (routed offset, limit) | Reference to PLL (ns) | Shell placement | Bitstream | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) |  |  |  |  |  |  |  |  |  |  |  |  |  |  | FAIL: not run |
| a | 2 |  |  |  |  |  |  |  |  |  |  |  |  |  |  | FAIL: not run |
| a | 3 |  |  |  |  |  |  |  |  |  |  |  |  |  |  | FAIL: not run |
| a | 4 |  |  |  |  |  |  |  |  |  |  |  |  |  |  | FAIL: not run |
| b | 1 (committed) | 77.48 (+3.760) | 128.19 (+0.531) | 124.78 (+0.318) | 121.95 (+31.800) | 670.69 (+23.509) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 2 |  |  |  |  |  |  |  |  |  |  |  |  |  |  | FAIL: not run |
| b | 3 | 76.44 (+3.585) | 141.42 (+1.261) | 137.16 (+1.041) | 121.54 (+31.772) | 670.69 (+23.509) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 1.124) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 4 | 76.45 (+3.586) | 136.37 (+0.999) | 129.92 (+0.635) | 121.15 (+31.746) | 677.05 (+23.523) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |

Slack is the constraint period less the achieved period. nextpnr-ecp5 analyses hold within each clock edge and between related clocks; every clock pair of this design is unrelated, so hold across a crossing is not analysed. Every run packs its bitstream and compares its shell cells with the committed placement.

    check_shell_placement: PASS, 2809 shell cells on the same sites and 1 routes on the same wires in 4 placements

![placement of variant B, seed 1](pnr_b_seed1_6b86249.png)

## Not checked

The sign-off of variant A with the committed flow, seed 2 of variant B, and the comparison of the
shell placement between the two variants in routed runs (only against the committed file, which
both variants load).
