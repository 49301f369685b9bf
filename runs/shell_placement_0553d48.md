# Shell placed again with no constant-fed shell flip-flop (0553d48)

nextpnr's packer builds one constant driver for each of GND and VCC and ties it to a flip-flop
that takes the constant on DI, and the placer then moves that flip-flop with the driver. Until
release 2.0 the first flip-flop of each shell reset synchronizer and `shell.power_on_n` took a
constant 1, so which shell flip-flop the packer picked depended on the partition's netlist. On the
trial netlist of A with a registered reload it picked `shell.power_on_n`, whose LUT held another
shell cell, and the shell lock stopped every run of A.

The shell now takes no constant. Each `shell_reset_sync` feeds its first flip-flop from a kept
`LUT4` of its own (`tie_high`, INIT 16'hFFFF), which the packer pairs with that flip-flop, and
`power_on_n` is loaded from its own count. `scripts/check_shell_constants.py` (in `make pack`)
finds none of the 763 shell flip-flops of the synthesized netlist of A at fb2cf52 on a constant.
The lock hook lost its constant-driver cases: it locks the shell from the file, keeps both
constant drivers in the partition region and stops on a shell flip-flop that takes one. The same
commit moved the spy buffers' crossings to the falling word edge, which added a core copy of the
trigger to each buffer, so the shell had to be placed again anyway.

The shell-placing mode (`SHELL_PLACEMENT=regions`) now keeps the 100 I/O and clock cells of the
release 2.0 file on their sites and binds the reference route, so only the fabric moves:

    SHELL_PLACEMENT=regions NEXTPNR_SEED=N VARIANT=a CLOCK_DELAYS=clock_delays.json \
      flow/nextpnr.sh tpg_top.json report.json tpg_top.config -l pnr.log --post-route flow/clock_delays.py
    flow/shell_placement.py tpg_top_routed.json --source "variant A at 4cdee78 (netlist as at fb2cf52), SHELL_PLACEMENT=regions, seed 3"

The netlist is that of A at fb2cf52, before the partition's gated crossings. Four seeds ran side
by side on a machine loaded by simulations (load average 30 to 80), each about two hours.

A first run (ddb195d, seed 1) put every cell named after a spy buffer in that buffer's side strip.
Synthesis names the core read multiplexer of both buffers after `spy_left` signals, so the right
buffer's read data crossed the die to the left strip and back:

    clk-to-q  4.10  shell.spy_right.storage.block_storage.storage.0.0.DOA0
    routing   7.13  shell.spy_data[48] (118,70) -> (3,18)
    ...
    setup           shell.bridge.answer_rdata_TRELLIS_FF_Q_15.DI   16.22 ns, 11.22 routing

clk_core reached 61.66 MHz, against 76 to 78 MHz at release 2.0. Since 4cdee78 only the trigger copy
and the done synchronizer of each buffer go to its side, and the read path stays under the host
port. The four seeds of that flow:

| Seed | clk_core MHz | clk_word_left MHz | clk_word_right MHz | Probe nets (min) | Result |
|---|---|---|---|---|---|
| 1 | not finished | | | | stopped in routing once seed 3 was chosen |
| 2 | 77.15 | 133.07 | 128.30 | probe[0] 0.643, probe[1] 0.635 ns | refused: below the 0.7 ns floor |
| 3 | 78.02 | 135.23 | 137.04 | 0.802, 0.925, 0.770, 0.764 ns | written to flow/shell_placement.json |
| 4 | 76.91 | 134.59 | 126.37 | in bounds | not taken (word_right 126.37 MHz) |

Every seed met every clock and passed `check_timing`. `check_crossings` on seeds 3 and 4 failed
only on the new margin check at the far end of the accepted phase window, which the ungated
partition of fb2cf52 cannot meet (word to core -1.12 ns at an accepted lead of 1.52 ns, path
0.633 ns); the gated partition of the release removes those paths. The clk_ref crossing now also
reaches the sequencer's own reset synchronizer, which is listed since 0553d48. In seed 3 the worst
word paths are partition paths (a receiver's delay tap into the right gearing adapter, 7.30 ns,
and a receiver's scan logic, 7.39 ns), and the worst core path is the spy read path (12.82 ns).

| Shell placement | Cells | I/O and clock cells | Reference to left PLL | Reference to right PLL DCCA | Right PLL trim |
|---|---|---|---|---|---|
| release 2.0 (e8034f1, netlist of d62250b, seed 2) | 2,836 | 100 | 0.250 ns | 3.314 ns | 4 steps |
| 0553d48 (4cdee78, netlist of fb2cf52, seed 3) | 2,858 | the same 100 sites | 0.250 ns | 3.314 ns (the same 24 wires) | 4 steps |

The 22 new cells are the eight `tie_high` LUTs and the spy buffers' new flip-flops, less cells that
synthesis merged. `check_shell_placement` passes on the routed netlist of seed 3 against the file.
The same file then locked the shell of partition netlists other than the one placed here: the
sums layout of both variants at 0553d48 on four seeds each (runs/release_0553d48.md), and the
cells-only layout of release 1.0 for A and B, generated with `mapgen.build_map(..., "cells")` and
`gen/sortnet.py` into a copy of ddb195d and run on seed 1 with the flow of 0553d48:

| Layout | Variant | clk_core MHz | clk_word_left MHz | clk_word_right MHz | Shell check |
|---|---|---|---|---|---|
| cells only (ddb195d) | A | 78.47 | 138.12 | 135.61 | pass, 2,858 cells and 5 routes |
| cells only (ddb195d) | B | 79.17 | 130.19 | 139.30 | pass |

Both met every clock with no hold violation reported. Their crossing check fails only at the far
end of the accepted window, because the partition of ddb195d predates the gated crossings.
