# Release 2.1 candidate at 0553d48

`make release` was started at 00:14 from a clean clone of 0553d48 with an empty build folder, on
15 cores shared with one CI run and two place-and-route runs of the cells-only layout. It holds
the fixes of rows 27 to 35 of doc/design_review.rst: no constant-fed shell flip-flop and the shell
placed again (runs/shell_placement_0553d48.md), the registered reload, the partition's crossings
gated to the word edges between core edges, the block sort, the receiver's eye centering and
rescan, every cut frame marked and the spy and sums cases. It ended after 125 min with exit status 2: every target passed but
`pnr-seeds`, whose sign-off failed on the crossing list as below.

The crossing check of the release uses the list of 0553d48, which misses the name that synthesis
gives the second power-on flop of each side (`partition.side[s].output_started_LUT4_*_Z_TRELLIS_FF_Q`,
reset by the registered core power-on reset), so every run fails it with

    check_crossings: crossing posedge clk_core -> posedge clk_word_left: 1 capture cell(s) outside
    the listed synchronizers: partition.side[0].output_started_LUT4_C_Z_TRELLIS_FF_Q

and `make release` cannot end with exit status 0. The list was corrected at 5f7c395, and the
crossing check of that list was run on the same routed outputs (column Crossings).

## Place and route

| Variant | Seed | clk_core MHz | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | Hold | Crossings (list of 5f7c395) | Worst hold margin at the window's far end (ns) | Shell placement | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) | 78.83 | 121.86 (+0.126) | 141.92 (+1.286) | none reported | pass | +3.000 (spy), gated +7.212 | pass | packed |
| a | 2 | 77.92 | 130.84 (+0.689) | 134.63 (+0.904) | none reported | pass | +2.868 (core phase toggle), gated +7.212 | pass | packed |
| a | 3 | 76.42 | 126.39 (+0.420) | 130.99 (+0.698) | none reported | pass | +3.000 (spy), gated +7.212 | pass | packed |
| a | 4 | 78.37 | 136.22 (+0.991) | 136.05 (+0.982) | none reported | pass | +2.994 (core phase toggle), gated +7.212 | pass | packed |
| b | 1 (committed) | 74.60 | 133.01 (+0.814) | 133.80 (+0.858) | none reported | pass | +3.000 (spy), gated +7.220 | pass | packed |
| b | 2 | 78.11 | 133.80 (+0.858) | 130.02 (+0.641) | none reported | pass | +3.000, gated +7.216 | pass | packed |
| b | 3 | 79.45 | 134.32 (+0.887) | 129.02 (+0.581) | none reported | pass | +3.000, gated +7.219 | pass | packed |
| b | 4 | 76.58 | 128.22 (+0.533) | 132.31 (+0.774) | none reported | pass | +3.000, gated +7.212 | pass | packed |

Every run met every clock,
reported no hold violation, passed `check_timing` and the shell check (2,858 shell cells and 5
routes on the committed sites), and packed its bitstream. The accepted window is 1.574 ns lag and
1.522 ns lead on the left, 1.704 ns and 1.514 ns on the right (probe arrival, no setup figure,
0.3 ns assumed on each global tree). Every core and word hold margin at those extremes is positive:
the gated partition crossings +7.21 ns or more, the falling-edge crossings +2.86 ns or more. The
routed-offset margins are +0.320 ns or more. A packs into 71,081 logic cells (69,088 of 80,024 in
the partition region, 86.3%, against 92.5% at release 2.0) and B into 60,493 (73.1%, against 76.8%).
Placement of A (seeds 1 and 4) took 2,200 and 1,906 s (HeAP) and 833 and 890 s (SA), routing 887 and 1,007 s.

## Word clocks against release 2.0

| Variant | Seed | clk_word_left 2.0 MHz (slack ns) | clk_word_left 2.1 MHz (slack ns) | clk_word_right 2.0 MHz (slack ns) | clk_word_right 2.1 MHz (slack ns) | Worst word path at 0553d48 |
|---|---|---|---|---|---|---|
| a | 1 (committed) | 123.84 (+0.257) | 121.86 (+0.126) | 131.15 (+0.707) | 141.92 (+1.286) | left: `side[0].words.word_count` into `side[0].read_finishing`; right: a receiver |
| a | 2 | 133.28 (+0.829) | 130.84 (+0.689) | 131.44 (+0.724) | 134.63 (+0.904) | both: `side[s].words.word_count` |
| a | 3 | 133.00 (+0.813) | 126.39 (+0.420) | 132.50 (+0.785) | 130.99 (+0.698) | both: `side[s].words.word_count` |
| a | 4 | 128.82 (+0.569) | 136.22 (+0.991) | 135.30 (+0.941) | 136.05 (+0.982) | left: a receiver's delay tap; right: `side[1].words.word_count` |
| b | 1 (committed) | 138.64 (+1.119) | 133.01 (+0.814) | 140.79 (+1.229) | 133.80 (+0.858) | both: `side[s].words.word_count` |
| b | 2 | 136.65 (+1.014) | 133.80 (+0.858) | 135.85 (+0.971) | 130.02 (+0.641) | both: `side[s].words.word_count` |
| b | 3 | 133.60 (+0.847) | 134.32 (+0.887) | 141.30 (+1.255) | 129.02 (+0.581) | both: `side[s].words.word_count` |
| b | 4 | 137.51 (+1.060) | 128.22 (+0.533) | 136.11 (+0.985) | 132.31 (+0.774) | both: `side[s].words.word_count` |

The slot-zero pulse is no longer in any worst word path: the registered reload took it out. The
aim of +0.5 ns on every word clock is missed on seeds 1 and 3 of A (+0.126 and +0.420 ns). The limiting path is the grid-move
detection of the output read side that the fix of row 34 added, from the word counter through its
next count, the read target and its comparison with the continued read position into the clock
enable of `read_finishing`:

    clk-to-q  0.40  partition.side[0].words.word_count_TRELLIS_FF_Q.Q
    ...             word_count_next (carry), read target (carry), compare, 5 LUT levels
    setup           partition.side[0].read_finishing_TRELLIS_FF_Q.CE   8.21 ns, 2.81 logic, 5.40 routing

The same path now limits the word clocks of B (0.53 to 0.89 ns of slack, 0.97 to 1.26 ns at
release 2.0) and of A seeds 2 and 3. Registering the grid-move decision one word ahead, from the next count, would take
it out; that was not done.

## Other release targets

| Check | Result |
|---|---|
| `make sim-compare` | passed: arrival and `half` the same in Icarus and Verilator on `basic` and both runs of `word_boundary`, both variants |
| `make netlist-smoke-a`, `-b` | `basic` passes on the gate netlist of each variant, 1,118 bit times, 1.0000 events per 48 core cycles |
| `make fourstate-a`, `-b` | no unknown value on the output lanes or `spi_miso` over 100 events after power-on (9,874 checks on A, 9,872 on B); the run with an unknown planted on `spi_miso` fails as it must |
| `make coverage` | every scenario passed on both variants, 1,118 bit times on all 122 latency runs; 94.2% of 1,454 line points (96.2% after the 31 that no simulation counts), minimum 90%; 21 uncovered groups. The report of the release run found one group without a reason (the rescan on a second missing marker in probation, `link_rx.sv` 588 to 591); the reason was added afterwards and the report written again from the same coverage data (runs/coverage_0553d48.md) |
| `make test-top-long` | every scenario in its long form on both variants, 1,118 bit times on all 122 latency runs; `basic` compares 16,000 frames of 1,000 events on each variant with no difference and no partial frame passing the CRC, 47,952 core cycles for 999 event periods |

## Not checked

`make release` did not end with exit status 0, so this is not a clean release. The bitstreams were
not loaded on a board.

![variant A, seed 1](pnr_a_seed1_0553d48.png)

![variant B, seed 1](pnr_b_seed1_0553d48.png)
