# Shell placement from variant A, seed 1

`flow/shell_placement.json` was written again from a run of variant A, because every run of A
with the shell placement of variant B (`shell_placement_b.md`) had the same worst clk_word_right
path: the tap request of lane 15 from the receiver into the delay-line adapter of lane 15, whose
76 cells the B run had left on rows 50 to 67 of the two-column right strip, with 3.5 ns of routing
inside the adapter (`pnr_seeds_2301863.md`). Variant A uses all 24 input lanes (B leaves lanes 10,
11, 22 and 23 out), and its receivers are the ones that crowd the strip's neighbourhood, so its
run is the one whose timing the shell placement should follow.

The run placed the netlist of A as synthesized at 2301863 with the shell free inside its three
areas and the partition in A's regions, from a clone of a6d35cb, on seed 1:

    SHELL_PLACEMENT=regions NEXTPNR_SEED=1 VARIANT=a CLOCK_DELAYS=clock_delays.json \
      flow/nextpnr.sh tpg_top.json report.json tpg_top.config -l pnr.log --post-route flow/clock_delays.py
    flow/shell_placement.py tpg_top_routed.json --source "variant A at a6d35cb (netlist as at 2301863), SHELL_PLACEMENT=regions, seed 1"

It met every clock and passed the timing and crossing checks (right PLL trim 4 steps, as then):

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| clk_core | 60.00 | 79.75 |
| clk_word_left | 120.02 | 125.99 |
| clk_word_right | 120.02 | 125.83 |
| spi_sck | 25.00 | 134.92 |
| clk_ref | 40.00 | 592.77 |

    check_timing: every clock of run/seed1/pnr.log meets its constraint, no hold violation reported
    check_crossings: every inter-clock path of run/seed1/report.json is listed, captured by its synchronizers and within its bound

Placement took 1,376 s and routing 1,050 s, beside other runs at a load average of about 10 on 15
cores. The shell areas held the same cells as in the B run (`shell_left` 759 TRELLIS_COMB,
`shell_right` 748, `shell_top` 447).

The file holds 2,809 shell cells, the data input of every shell flip-flop, and five routes (the
reference and the four probe nets of the divider check). Lane 15's adapter now sits on rows 51
to 60; the adapters of other lanes still spread over up to 35 rows of the strip (lane 11: rows 59
to 93), since the strip is two columns wide.

The reference reaches the left PLL in 0.250 ns and the DCCA of the right PLL in 3.158 ns (3.457 ns
in the B placement). With 4 steps the right word clock lagged the core clock by 0.033 ns against
0.250 ns for the left one, 0.217 ns ahead of its target, so the trim is now 5 steps, which puts
the right edge clock 3.158 - 0.250 + 1.302 - 4.167 = 0.043 ns behind its target.

A second run of the same mode on seed 2 was stopped during routing once seed 1 had given the file;
it has no figure.
