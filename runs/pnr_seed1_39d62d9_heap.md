# Both variants with HeAP and no floorplan at 39d62d9, seed 1

Before the shell placement was locked, both variants were placed and routed from a clean clone
of 39d62d9 with `make pnr`, the flow of that commit changed only from the static to the HeAP
placer (no shell lock, no region). The RTL of 39d62d9 is the final RTL. The runs show what the
RTL changes of eaa2e52, 1598f6d, c9ff885 and 9251675 gained: no domain reset, host table read or
output buffer position is among the worst paths any more.

| Clock | Constraint (MHz) | A, d27c6c1 | A, 39d62d9 | B, d27c6c1 | B, 39d62d9 |
|---|---|---|---|---|---|
| clk_core | 60.00 | 75.54 | 86.68 | 76.10 | 84.88 |
| clk_word_left | 120.02 | 125.33 | 129.60 | 126.76 | 135.37 |
| clk_word_right | 120.02 | 132.22 | 141.10 | 120.71 | 136.93 |
| spi_sck | 25.00 | 127.52 | 122.28 | 125.22 | 137.02 |
| clk_ref | 40.00 | 581.06 | 556.17 | 641.03 | 583.09 |

    check_timing: every clock of pnr/a/pnr.log meets its constraint, no hold violation reported
    check_crossings: every inter-clock path of build/pnr/a/report.json is listed, captured by its synchronizers and within its bound
    check_crossings: every inter-clock path of build/pnr/b/report.json is listed, captured by its synchronizers and within its bound

Both bitstreams packed. A used 72,575 TRELLIS_COMB (86%), 45,376 TRELLIS_FF and 93 DP16KD, and B
59,806, 38,779 and 97. The worst core path of both starts at the slot counter and ends in the
crossbar. A run took 45 minutes with synthesis on a machine at a load average of 15 to 48.

This is not the committed flow, which locks the shell and places the partition in its regions, so
no README figure of the sign-off comes from these runs. Only seed 1 was run.
