# Release checks with the sums layout at e7796db

`make release` ran from a clean clone of e7796db with an empty build folder, on 15 cores: both
netlists synthesized first, then `pnr-seeds` and `sim-compare` side by side, then `coverage`,
`netlist-smoke-a`, `netlist-smoke-b`, `fourstate-a`, `fourstate-b` and `test-top-long`, four
targets at a time. It started at 14:37 and ended with exit status 2 after 137 min, because `pnr-seeds` failed; every
other target passed.

## Place and route

Seeds 2 and 3 of B failed in routing:

    Warning: Failed to find a route for arc 55 of net $PACKER_VCC_NET.
    ERROR: Routing design failed.

Arc 55 of the constant net is the M input of `shell.gearing_right_reset.meta`, the first flip-flop
of the right gearing reset synchronizer, whose data is a constant 1. In the run that placed the
shell, nextpnr had put `$PACKER_VCC` in that flip-flop's own slice (X123/Y7/SLICEA) and fed it on
DI, and `flow/shell_placement.json` recorded DI. The shell lock restores that input in every run
but keeps the constant drivers out of the shell areas, so no LUT could drive that DI. Every locked
run of either variant would have failed on it, so the other six runs were stopped at 15:57, in
placement or routing. The shell lock now leaves a flip-flop fed by a constant on M (a4af977,
doc/design_review.rst, row 26), and `make pnr-seeds` ran again at a4af977 on the netlists of this
run (the synthesis inputs are the same files, so the content stamp did not synthesize again):
the place-and-route figures below are from that run. Runs still placing or routing when the
runs were stopped at 17:17 are marked as not finished; they have no figure.

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | Hold | Crossings, hold included | Shell placement | Bitstream |
|---|---|---|---|---|---|---|---|---|
| b | 1 (committed) | 79.03 (+4.013) | 138.64 (+1.119) | 140.79 (+1.229) | none reported | pass | pass | pass |
| b | 2 | 78.18 (+3.876) | 136.65 (+1.014) | 135.85 (+0.971) | none reported | pass | pass | pass |
| b | 3 | 77.94 (+3.836) | 133.60 (+0.847) | 141.30 (+1.255) | none reported | pass | pass | pass |
| b | 4 | 77.10 (+3.696) | 137.51 (+1.060) | 136.11 (+0.985) | none reported | pass | pass | pass |
| a | 1 (committed) | not finished | | | | | | |
| a | 2 | not finished | | | | | | |
| a | 3 | 77.46 (+3.757) | 129.47 (+0.608) | 133.30 (+0.830) | none reported | pass | FAIL: `shell.gearing_right_reset.meta` at X122/Y8 instead of X123/Y7 | pass |
| a | 4 | not finished | | | | | | |

The figures come from `scripts/check_timing.py`, `scripts/check_crossings.py` and
`scripts/check_shell_placement.py` on each finished run, and the bitstream from `ecppack` in the
run. `make pnr-seeds` writes its seed report only when all eight runs have ended, so there is no
seed report of this run. In B the partition fills 76.8% of the TRELLIS_COMB of its region (61,498
of 80,024), in A 92.5% (73,985). The reference reaches the right PLL in 3.314 ns in every run, as
locked. Worst hold margins on seed 2 of B: +0.539 ns core to word_left, +0.430 ns core to
word_right, +4.469 and +4.579 ns for the slot-zero pulse on the falling word edges, +0.655 and
+0.597 ns word to core.

Placement of A took much longer than in release 1.0: the first legalisation of each run of A,
now without an attempt limit, ran 20 to 70 minutes at 92.5% fill.

![variant B, seed 2](pnr_b_seed2_a4af977.png)


## Other checks

| Check | Result |
|---|---|
| `sim-compare` | all passed: arrival and `half` the same in Icarus and Verilator on `basic` (57, 0), `word_boundary` before (56, 0) and after (57, 0), both variants; the Verilator build with the vco started one reference edge early gave arrival 58 and `half` 1 on `basic` of A and was caught |
| `coverage` | passed: 1,310 of 1,402 line points, 93.4% after the 31 that no simulation can count (91.4% with them), minimum 90%; the zeroed copy failed the report. Every scenario passed on both variants, 1,118 bit times on all 92 latency runs. One uncovered group had no recorded reason (the stop of the sort unit's input count, reached only with a gap between events; reason added after the run). Report in runs/coverage_e7796db.md |
| `netlist-smoke-a`, `netlist-smoke-b` | passed: `basic` on the synthesized netlist of both variants, 1,118 bit times |
| `fourstate-a` | passed: no unknown value on `tx_p` or `spi_miso` over 100 events after power-on (7,723 checks), and the run with an unknown planted on `spi_miso` failed |
| `fourstate-b` | passed, and the planted unknown failed |
| `test-top-long` | passed: every scenario in its long form on both variants, 1,118 bit times on all 92 latency runs; `basic` ran 1,000 events, 16,000 frames exact, 47,952 core cycles for 999 event periods (one event every 48 core cycles) |


Seed 3 of A met every clock and the crossing check, but one shell flip-flop left its committed
site: `shell.gearing_right_reset.meta`, the constant-fed flip-flop of the fix at a4af977, sat at
X122/Y8 instead of X123/Y7. Its site is set from the file, so nextpnr moved it during placement;
why was not found. Seeds 1, 2 and 4 of A were still routing when the runs were stopped.
