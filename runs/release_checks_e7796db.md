# Release checks with the sums layout at e7796db

`make release` ran from a clean clone of e7796db with an empty build folder, on 15 cores: both
netlists synthesized first, then `pnr-seeds` and `sim-compare` side by side, then `coverage`,
`netlist-smoke-a`, `netlist-smoke-b`, `fourstate-a`, `fourstate-b` and `test-top-long`, four
targets at a time. It started at 14:37.

## Place and route

Every locked run reached routing. Seeds 2 and 3 of B failed there:

    Warning: Failed to find a route for arc 55 of net $PACKER_VCC_NET.
    ERROR: Routing design failed.

Arc 55 of the constant net is the M input of `shell.gearing_right_reset.meta`, the first flip-flop
of the right gearing reset synchronizer, whose data is a constant 1. In the run that placed the
shell, nextpnr had put `$PACKER_VCC` in that flip-flop's own slice (X123/Y7/SLICEA) and fed it on
DI, and `flow/shell_placement.json` recorded DI. The shell lock restores that input in every run
but keeps the constant drivers out of the shell areas, so no LUT could drive that DI. Every locked
run of either variant would have failed on it, so the other six runs were stopped at 15:57, in
routing or placement. The shell lock now leaves a flip-flop fed by a constant on M (a4af977,
doc/design_review.rst, row 26), and `make pnr-seeds` ran again at a4af977 on the netlists of this
run (the synthesis inputs are the same files, so the content stamp did not synthesize again):
@@PNR@@

## Other checks

@@OTHER@@
