# Release checks with the sums layout at e7796db

`make release` ran from a clean clone of e7796db with an empty build folder, on 15 cores: both
netlists synthesized first, then `pnr-seeds` and `sim-compare` side by side, then `coverage`,
`netlist-smoke-a`, `netlist-smoke-b`, `fourstate-a`, `fourstate-b` and `test-top-long`, four
targets at a time. It started at 14:37.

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
@@PNR@@

## Other checks

| Check | Result |
|---|---|
| `sim-compare` | all passed: arrival and `half` the same in Icarus and Verilator on `basic` (57, 0), `word_boundary` before (56, 0) and after (57, 0), both variants; the Verilator build with the vco started one reference edge early gave arrival 58 and `half` 1 on `basic` of A and was caught |
| `coverage` | passed: 1,310 of 1,402 line points, 93.4% after the 31 that no simulation can count (91.4% with them), minimum 90%; the zeroed copy failed the report. Every scenario passed on both variants, 1,118 bit times on all 92 latency runs. One uncovered group had no recorded reason (the stop of the sort unit's input count, reached only with a gap between events; reason added after the run). Report in runs/coverage_e7796db.md |
| `netlist-smoke-a`, `netlist-smoke-b` | passed: `basic` on the synthesized netlist of both variants, 1,118 bit times |
| `fourstate-a` | passed: no unknown value on `tx_p` or `spi_miso` over 100 events after power-on (7,723 checks), and the run with an unknown planted on `spi_miso` failed |
| `fourstate-b` | passed, and the planted unknown failed |
| `test-top-long` | @@LONG@@ |

