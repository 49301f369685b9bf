# Shell placement for the discarded-energy sums, from variant A, seed 2

The first place-and-route of the sums layout (`make pnr-seeds` on the netlists of 0628724, both
variants, four seeds each) stopped in every run before placement. The locked shell no longer
matched its netlist:

    place_floorplan: shell differs from flow/shell_placement.json: 1165 cells without a site
    (first ['shell.bridge.answer_code_LUT4_B_Z_LUT4_D_Z_LUT4_Z_10_D_LUT4_Z', ...]), 1154 sites
    without a cell

The shell sources had not changed. The shell was synthesized in one yosys process with the
partition and kept as one module, and its mapping still moved with the partition: the synthesized
shell of B had 1,068 LUT4s at release 1.0 (8e17ca8, synthesized again here) and 1,079 at 0628724,
with 906 of its 2,192 cells named differently. yosys orders cells by a hash state that the names
of the partition change, so the sums and the receiver change remapped the shell. Release 1.0 used
one placement for both variants only because its two partitions happened to leave that state
alike. The synthesized shell of release 1.0 on the same tools matched the committed placement
(its 351 unmatched names are the carry, I/O and clock cells that nextpnr renames when packing).

The shell is now synthesized in a yosys process of its own (`flow/synth_shell.tcl`), and the
design's synthesis reads that netlist back, keeps the shell a box while it synthesizes the rest,
and puts the netlist back unchanged. The shell netlists of A and B at d62250b are byte-identical.
The spy buffer's finished flag was fixed at the same commit (runs/spy_rearm.md), since the shell
had to be placed again anyway.

The placement was then written again from a run of A with the shell free in its three areas, as
for release 1.0. The first runs with the shell free failed in the legaliser of HeAP, on the
constant driver and then on expansion flip-flops, after 10,001 attempts:

    ERROR: Unable to find legal placement for cell 'partition.bin[17].expand.cells_TRELLIS_FF_Q_97'
    of type 'TRELLIS_FF' after 10001 attempts

nextpnr computes its attempt limit as the square of the cell count over 8 in a 32-bit integer. Past
46,341 cells the product wraps, and where it wraps negative the limit falls back to 10,000. The
netlist of B at release 1.0 gets 145,993,616 attempts per cell on the same tools, the sums netlists
of both variants 10,000, and a run of B at 77% fill failed like A. `flow/nextpnr.sh` now switches
the limit off (`--placer-heap-cell-placement-timeout 0`), and a run that cannot legalise ends at the
run time-out instead. The constant drivers were left free in a run that placed the shell (since
bbd8a96 they stay in the partition region unless the packer ties one to a shell flip-flop, doc/floorplan.rst).

The run that wrote the file placed the netlist of A as synthesized at d62250b, with the flow of
e8034f1, on seed 2 (seed 1 of the same mode was stopped in routing once seed 2 had given the file):

    SHELL_PLACEMENT=regions NEXTPNR_SEED=2 VARIANT=a CLOCK_DELAYS=clock_delays.json \
      flow/nextpnr.sh tpg_top.json report.json tpg_top.config -l pnr.log --post-route flow/clock_delays.py
    flow/shell_placement.py tpg_top_routed.json --source "variant A at e8034f1 (netlist as at d62250b), SHELL_PLACEMENT=regions, seed 2"

It met every clock and passed the timing and crossing checks, hold across the crossings included
(right PLL trim 5 steps, as then):

| Clock | Constraint (MHz) | Achieved (MHz) | Setup slack (ns) |
|---|---|---|---|
| clk_core | 60.00 | 78.02 | +3.849 |
| clk_word_left | 120.02 | 132.63 | +0.792 |
| clk_word_right | 120.02 | 134.57 | +0.901 |
| spi_sck | 25.00 | 131.16 | +32.376 |
| clk_ref | 40.00 | 558.04 | +23.208 |

    check_timing: every clock of .../seed2/pnr.log meets its constraint, no hold violation reported
    check_crossings: every inter-clock path of .../seed2/report.json is listed, captured by its
    synchronizers and within its bound, and holds across the related clocks

The partition of A fills 92.5% of the TRELLIS_COMB of its region (73,985 of 80,024) against 88.2%
at release 1.0. The shell areas hold 761, 761 and 454 TRELLIS_COMB (`shell_left`, `shell_right`,
`shell_top`). Placement took 2,051 s and routing 2,103 s, beside the CI run and other simulations
at a load average of 30 to 45 on 15 cores. The file holds 2,836 shell cells, the data input of
every shell flip-flop and the five kept routes.

The reference reaches the left PLL in 0.250 ns and the DCCA of the right PLL in 3.314 ns (3.158 ns
in the placement of release 1.0). With 5 steps the right edge clock would end 3.314 - 0.250 +
1.302 - 4.167 = 0.199 ns behind its target, with 4 steps 0.061 ns ahead, so the trim is now
4 steps.

`ecppack --input tpg_top.config --bit tpg_top.bit` packed the routed design of this run (exit 0,
2,143,299 bytes, 7 s).

![variant A, shell free in its areas, seed 2](pnr_a_regions_seed2_e8034f1.png)

Red is the sort and expansion units, green the receivers, orange the frame builder and packer,
cyan the crossbar, magenta the event timing, purple the control registers and grey the shell
(`scripts/placement_picture.py` prints the whole legend).
