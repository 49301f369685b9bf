# Shell place and route with a register stub, seed 1

This run places and routes the shell alone, with the partition replaced by the shell unit-test
stub (a 256-word register target and a lane loopback, `tb/unit/shell/partition_stub.sv`). It is
not a run of the design. It was made to find out whether the gearing, delay, divider and PLL cells
can be placed on the pins of `constraints/tpg.lpf`, which the architecture lists as the first risk.

Commands, from commit 578747c with `flow/nextpnr.sh` writing the routed netlist:

    make synth SHELL_STUB=1
    flow/nextpnr.sh build/pnr/a/tpg_top.json report.json tpg_top.config
    ecppack --input tpg_top.config --bit tpg_top.bit
    scripts/check_crossings.py report.json
    scripts/placement_picture.py tpg_top_routed.json runs/pnr_shell_stub_seed1.png

Tools: yosys 0.69, nextpnr-ecp5 0.11.1 (`--placer static --seed 1`, no allow-fail option).

## Result

All 24 inputs took DELAYF and IDDRX2F on the C/D pairs of banks 6 and 3, and all 16 outputs took
ODDRX2F on the A/B pairs of banks 7 and 2. The left PLL was placed at `EHXPLL_UL` on the dedicated
input A2, and the right PLL at `EHXPLL_UR`, fed over the primary clock network. One ECLKSYNCB per
side drives both banks of its side: nextpnr promoted each edge clock to the ECLK0 of both banks
(`Promoted 'shell.clk_edge_left' to bank 6 ECLK0`, the same for bank 7, 2 and 3), so the edge
clock bridge was not needed. The bitstream packed.

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 1,956 | 83,640 |
| TRELLIS_FF | 872 | 83,640 |
| DP16KD | 5 (4 spy, 1 stub) | 208 |
| TRELLIS_IO | 45 | 365 |
| IOLOGIC | 40 | 224 |
| EHXPLLL, ECLKSYNCB, CLKDIVF | 2, 2, 2 | 4, 10, 4 |

| Clock | Constraint (MHz) | Achieved after routing (MHz) |
|---|---|---|
| clk_core | 60.00 | 122.87 |
| clk_word_left | 120.02 | 207.17 |
| clk_word_right | 120.02 | 180.02 |
| spi_sck | 25.00 | 121.60 |
| clk_ref | 40.00 | 504.29 |

The edge clocks (240 MHz) only clock IOLOGIC and are not timed by nextpnr. nextpnr-ecp5 prints no
hold analysis, so hold is unchecked. Before routing, clk_word_right estimated 117.81 MHz (fail);
after routing it met 120 MHz.

Worst routed path of each clock pair, as `check_crossings.py` reads it (clock skew not included):

| From | To | Delay (ns) | Bound (ns) |
|---|---|---|---|
| clk_core | clk_word_left | 5.239 | 6.8 |
| clk_core | clk_word_right | 5.020 | 6.3 |
| clk_word_left | clk_core | 0.941 | 6.8 |
| clk_word_right | clk_core | 1.056 | 6.3 |
| spi_sck (rise) | clk_core | 5.406 | 15.0 |
| clk_core | spi_sck (fall) | 1.977 | 20.0 |
| clk_ref | clk_core | 1.683 | 15.0 |
| phase probe nets (routing) | | 0.91 to 0.94 | 2.0 to 2.5 |

The worst core to word path is the gearing reset into the IOLOGIC reset pin, which is quasi-static.

## What failed or was not checked

`check_crossings.py` passed against the list of this commit. With the `negedge clk_ref` to
`clk_core` crossing added to the list afterwards (the partition resynchronizes `ref_toggle`, the
stub does not), the same report fails on that listed crossing being absent, as it must for a
netlist without the partition. The shell lane logic (tap adapters, spy capture) was placed about
20 columns in from the pins; no placement constraint was used. The skew between clk_core and the
two word clocks is not in the report, and the bounds assume 1.5 ns (left) and 2.0 ns (right).

![placement](pnr_shell_stub_seed1.png)

Grey is the shell, black the I/O cells, green and blue the stub. Red marks carry chains, which
nextpnr renames without their hierarchy (318 cells), so they cannot be given to a unit.

## Correction

The statement above that nextpnr-ecp5 prints no hold analysis does not hold. nextpnr-ecp5
0.11.1 analyses hold inside each clock edge and between related clocks, and prints a hold line
only when it finds a violation (`timing_checks_c45c760.md`). The log of this run was not searched
for that line. Hold across the crossings is not analysed, because no pair of clocks of
this design is related.
