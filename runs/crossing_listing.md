# Crossing listing on the synthesized netlist, at 432c442

The release 2.1 candidate at 0553d48 failed its place-and-route sign-off on the crossing list: the
second power-on flop of each side had been named by synthesis after the LUT that it feeds
(`output_started_LUT4_*_Z_TRELLIS_FF_Q`), and the list named cells. The list also named the gated
event toggles by the `sync_toggle` input that synthesis had given them
(`lane_events[*].*_sync.sync.d_*`). Such a name is found only by the routed check, after about two
hours of place and route.

Every synchronizer stage and every gated or held launch now carries `crossing = "capture"` or
`crossing = "launch"` on its `always_ff` block (e552146). Synthesis copies the attribute onto
each flip-flop of the block, including flops whose output nets lose every RTL name (`powered`,
the second stage of `shell_reset_sync`). `flow/crossings.yaml` names registers by their RTL nets,
and `scripts/crossing_netlist.py` checks the synthesized netlist in `make pack`. The routed check
accepts a capture cell only where the netlist check accepts it.

## Logic unchanged

Both variants were synthesized at e552146 (`make synth VARIANT=a` and `VARIANT=b`) and compared
with the release 2.1 netlists of 0575d7c, whose synthesis inputs hash the same as main at
965c1da apart from the marks. `scripts/netlist_diff.py` compares every cell, parameter, connection
and net name, leaving out source locations (each marked block's column moved) and the marks:

```
$ scripts/netlist_diff.py <release 2.1>/a/tpg_top.json build/pnr/a/tpg_top.json
marked cells: 0 before, 815 after
netlist_diff: identical apart from source locations and crossing marks
$ scripts/netlist_diff.py <release 2.1>/b/tpg_top.json build/pnr/b/tpg_top.json
marked cells: 0 before, 715 after
netlist_diff: identical apart from source locations and crossing marks
```

The shell netlists (`tpg_top_shell.json`, 165 marked cells) are identical in the same way, so
every shell cell keeps its name and `flow/shell_placement.json` still applies. `synth_stat.txt` is
byte for byte the same for both variants. `make pack VARIANT=a` and `VARIANT=b` passed, with the
listing check between the shell constant check and the packer.

## Listing check

```
        posedge clk_core -> posedge clk_word_left    28 register(s): 28 listed captures
   posedge clk_word_left -> posedge clk_core         159 register(s): 63 listed captures, 96 taking listed launches only
         posedge spi_sck -> posedge clk_core         72 register(s): 1 listed captures, 71 taking listed launches only
               block RAM    written on clk_word_left, read on clk_core: 14, by design
crossing_netlist: every crossing of build/pnr/a/tpg_top.json is listed and marked
```

| Netlist | Result | Time |
|---|---|---|
| A at e552146 | pass, 16 clock pairs, 44 block RAMs written and read on different clocks | 7.8 s |
| B at e552146 | pass, 16 clock pairs, 40 block RAMs | 6.5 s |
| A of release 2.1 (no marks) | fail, 527 problems | 8.2 s |
| shell with the test stub, `tests/cases/crossings/stub.yaml` | pass | 0.8 s |

The times include reading the 112 MB netlist of A and were taken beside two other engineers'
jobs. `tests/test_crossing_netlist.py` synthesizes a small design from the project's `sync_bit`
and `sync_toggle` in about a second, and the check fails on a copy with one core register taken
straight into the word clock, on a `sync_bit` copy without its mark, on the netlist with its
launch marks deleted, on a list with the pair moved to the other edge, and on a missing, cut or
untraceable netlist. The same design is routed by nextpnr in about 2 s, and the routed check
accepts all of its capture cells by mark, stops on the netlist with its capture marks turned into
launch marks, and stops on a routed flip-flop name that the netlist does not hold.

## Routed check on the release 2.1 runs

The routed reports and clock delays of all eight runs of `make release` at 0575d7c were checked
again with the new list and the marked netlists above, which have the same cell names. A script
run beside the check (not committed, it loads the released `check_crossings.py` and list from
965c1da) compared, for each clock pair, the routed capture cells that the released
list selected by cell name with those that the new check accepts by mark, the cells reached from
more than one launch clock, and every hold line including the count of gated inputs:

| Run | Released check | New check | Capture cells per pair | Hold and gated inputs |
|---|---|---|---|---|
| A seeds 1 to 4 | pass | pass | same on all 18 pairs | identical, 19 gated captures and 158 gated launch inputs a side |
| B seeds 1 to 4 | pass | pass | same on all 18 pairs | identical, 17 and 132 |

With the release netlist, which has no marks, the routed check stops (`cannot check: the netlist
check fails (527 problem(s))`).

## Not run

No place and route was run on the marked netlists. The top-level testbench was not rerun, because
the attribute has no meaning in simulation and the netlists are identical. `make pnr-seeds
SHELL_STUB=1` was not run, and its seed report now needs the stub netlist beside the runs (only
the listing check of that netlist was run). The gating that the marks claim is not checked on the
netlist, because the clock enable of a gated register can be merged into a LUT. The testbench
block `crossing_watch` asserts it for the registers of the hold table. The control inputs of
ECLKSYNCB, CLKDIVF and DELAYF are no registers and are listed only for the routed check.
