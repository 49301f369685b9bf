# Shell placement from variant B, seed 1

`flow/shell_placement.json` was written again after the register bridge change of eaa2e52 had
renamed shell cells, which made every locked run stop before placement:

    place_floorplan: shell differs from flow/shell_placement.json: 1205 cells without a site

That was the first `make pnr-seeds` attempt at a5656d5; all eight runs stopped there, and no
figure came from it. The new file comes from one run of variant B with the shell free inside its
three areas, from a clean clone of a5656d5 whose netlists are those of 2ddf73d:

    SHELL_PLACEMENT=regions VARIANT=b flow/nextpnr.sh build/pnr/b/tpg_top.json report.json \
      tpg_top.config -l pnr.log --post-route flow/clock_delays.py
    flow/shell_placement.py tpg_top_routed.json --source "variant B at a5656d5 ..."

The run used the 5-step trim of that commit. It met every clock, reported no hold violation, and
passed the timing and crossing checks:

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| clk_core | 60.00 | 75.96 |
| clk_word_left | 120.02 | 138.05 |
| clk_word_right | 120.02 | 133.33 |
| spi_sck | 25.00 | 126.33 |
| clk_ref | 40.00 | 670.69 |

    check_timing: every clock of build/regen_b/pnr.log meets its constraint, no hold violation reported
    check_crossings: every inter-clock path of build/regen_b/report.json is listed, captured by its synchronizers and within its bound

The file holds 2,809 shell cells and the route of the reference. The reference reaches the left
PLL in 0.250 ns and the DCCA of the right PLL in 3.457 ns. With the 5-step trim the right word
clock lagged the core clock by 0.592 ns and the left one by 0.250 ns (`check_crossings`, routed
clock offsets), so the trim was set to 4 steps, which puts the right edge clock 0.082 ns behind
its target.

A run of variant A in the same mode was started beside it and stopped unfinished, with 97,000
overused wires after 290,000 routing iterations, once the B run had given the file.

Placement and routing took 67 minutes at a load average of 5 to 48 on 15 cores.
