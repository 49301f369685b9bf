# Release 2.1 at 0575d7c

`make release` was started at 02:51 from a clean clone of 0575d7c with an empty build folder, on
15 cores shared with `make test` of the same commit and the top-level runs of `half_move`. The
commit holds every fix of the candidate at 0553d48 (runs/release_0553d48.md) with the crossing
list of 5f7c395, and the read pointer of doc/design_review.rst, row 36, which takes the next word
count out of the output read side's grid-move decision. It ended after 105 min with exit status 0, every target passed.

## Place and route

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | Hold | Crossings | Worst hold margin at the window's far end (ns) | Shell placement | Bitstream |
|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) | 79.15 (+4.032) | 137.17 (+1.042) | 142.25 (+1.302) | none reported | pass | +3.000 (spy), gated +7.212 | pass | packed |
| a | 2 | 77.50 (+3.763) | 130.23 (+0.653) | 142.31 (+1.305) | none reported | pass | +3.000 (spy), gated +7.214 | pass | packed |
| a | 3 | 79.45 (+4.080) | 134.39 (+0.891) | 145.14 (+1.442) | none reported | pass | +3.000 (spy), gated +7.212 | pass | packed |
| a | 4 | 77.38 (+3.743) | 137.84 (+1.077) | 135.59 (+0.957) | none reported | pass | +3.000 (slot-zero pulse), gated +7.212 | pass | packed |
| b | 1 (committed) | 76.83 (+3.651) | 148.99 (+1.620) | 145.22 (+1.446) | none reported | pass | +3.000 (spy), gated +7.212 | pass | packed |
| b | 2 | 79.16 (+4.034) | 146.80 (+1.520) | 146.61 (+1.511) | none reported | pass | +2.868 (core phase toggle), gated +7.216 | pass | packed |
| b | 3 | 78.57 (+3.939) | 143.29 (+1.353) | 152.46 (+1.773) | none reported | pass | +3.000 (spy), gated +7.212 | pass | packed |
| b | 4 | 78.60 (+3.944) | 146.01 (+1.483) | 137.48 (+1.058) | none reported | pass | +3.000 (spy), gated +7.216 | pass | packed |

`scripts/seed_report.py` gave "Sign-off (...): met." Every run met every clock, reported no hold
violation, passed `check_timing`, the crossing check with the committed list and the shell check
(`check_shell_placement: PASS, 2858 shell cells on the same sites and 5 routes on the same wires in
9 placements`), and packed its bitstream. The accepted window is 1.574 ns lag and 1.522 ns lead on
the left, 1.704 ns and 1.514 ns on the right (probe arrival, no setup figure, 0.3 ns assumed on
each global tree), the same as at 0553d48. Every core and word hold margin at those extremes is
positive. A packs into 71,156 logic cells (69,163 of 80,024 in the partition region, 86.4%) and B
into 60,537 (58,544, 73.2%). Placement of A (seeds 1 and 4) took 2,290 and 2,662 s (HeAP) and 778
and 612 s (SA).

## Word clocks against release 2.0 and the candidate

| Variant | Seed | clk_word_left 2.0 MHz (slack ns) | 0553d48 | 0575d7c | clk_word_right 2.0 MHz (slack ns) | 0553d48 | 0575d7c |
|---|---|---|---|---|---|---|---|
| a | 1 (committed) | 123.84 (+0.257) | 121.86 (+0.126) | 137.17 (+1.042) | 131.15 (+0.707) | 141.92 (+1.286) | 142.25 (+1.302) |
| a | 2 | 133.28 (+0.829) | 130.84 (+0.689) | 130.23 (+0.653) | 131.44 (+0.724) | 134.63 (+0.904) | 142.31 (+1.305) |
| a | 3 | 133.00 (+0.813) | 126.39 (+0.420) | 134.39 (+0.891) | 132.50 (+0.785) | 130.99 (+0.698) | 145.14 (+1.442) |
| a | 4 | 128.82 (+0.569) | 136.22 (+0.991) | 137.84 (+1.077) | 135.30 (+0.941) | 136.05 (+0.982) | 135.59 (+0.957) |
| b | 1 (committed) | 138.64 (+1.119) | 133.01 (+0.814) | 148.99 (+1.620) | 140.79 (+1.229) | 133.80 (+0.858) | 145.22 (+1.446) |
| b | 2 | 136.65 (+1.014) | 133.80 (+0.858) | 146.80 (+1.520) | 135.85 (+0.971) | 130.02 (+0.641) | 146.61 (+1.511) |
| b | 3 | 133.60 (+0.847) | 134.32 (+0.887) | 143.29 (+1.353) | 141.30 (+1.255) | 129.02 (+0.581) | 152.46 (+1.773) |
| b | 4 | 137.51 (+1.060) | 128.22 (+0.533) | 146.01 (+1.483) | 136.11 (+0.985) | 132.31 (+0.774) | 137.48 (+1.058) |

Every word clock of the eight runs now has +0.653 ns or more, against the aim of +0.5 ns. The
read side's grid-move path (8.21 ns on A seed 1 at 0553d48) is in no worst path of A. Every
worst word path of A is in a receiver (its delay tap into the shell's tap adapter, or its tracking
state into the delay tap), except on the right side of seeds 3 and 4, where it is an output
buffer's block RAM read into `tx_word`:

    a seed 2, clk_word_left: partition.lane[11].receiver.rx.delay_tap -> shell.rx_lane[11].gearing.adapter.state   7.679 ns, 2.034 logic
    a seed 4, clk_word_right: partition.out_lane[13].buffer.frame_memory (DP16KD) -> out_lane[13].buffer.tx_word   7.375 ns, 4.443 logic
    b seed 4, clk_word_left: partition.side[0].words.word_count -> partition.side[0].reads.position                6.849 ns, 2.015 logic

In B the read pointer's position input remains the worst path of one clock on seeds 2 and 4, at
6.82 and 6.85 ns.

## Other release targets

| Check | Result |
|---|---|
| `make sim-compare` | passed: arrival and `half` the same in Icarus and Verilator on `basic` and both runs of `word_boundary`, both variants; the planted early vco caught |
| `make netlist-smoke-a`, `-b` | `basic` passes on the gate netlist of each variant, 1,118 bit times, 1.0000 events per 48 core cycles |
| `make fourstate-a`, `-b` | no unknown value on the output lanes or `spi_miso` over 100 events after power-on (9,874 checks on A, 9,872 on B); the run with an unknown planted on `spi_miso` fails as it must |
| `make coverage` | every scenario passed on both variants, 1,118 bit times on all 122 latency runs; 94.1% of 1,490 line points (96.1% after the 31 that no simulation counts), minimum 90%; 22 uncovered groups. The report of the release run found one group without a reason, the counts of `read_pointer` for a word in which `half` has just gone from 1 to 0, which no scenario of the release run makes; the reason was added afterwards and the report written again from the same coverage data (runs/coverage_0575d7c.md). The later `half_move` runs make that change |
| `make test-top-long` | every scenario in its long form on both variants, 1,118 bit times on all 122 latency runs; `basic` compares 16,000 frames of 1,000 events on each variant with no difference and no partial frame passing the CRC, 47,952 core cycles for 999 event periods |

`half_move` (doc/design_review.rst, row 37) was added after this commit, so it is in none of these
runs. It ran in the CI set and its long form on both variants at a76b3dd (runs/half_move.md).
