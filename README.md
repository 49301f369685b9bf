# seafloor-tpg

FPGA prototype of the binning-and-sorting partition of a calorimeter trigger ASIC, on an
LFE5U-85F (speed grade 8, CABGA554). Per event (800 ns), 24 module links at 480 Mb/s bring 48
seven-bit cell energies each. Every cell is routed through a fixed map into a projective bin, each
bin is ranked by a truncating Batcher odd-even merge network down to its budget, the kept cells'
local identifiers are expanded into 13-bit global addresses through double-banked tables, and the
kept cells go out on 16 lanes at a fixed latency. Since release 2.0 the output carries 260 cells
and the discarded energy of every bin (the total energy of its cells less that of its kept cells,
14 bits) in place of the 20 lowest-ranked cells of the 280 of release 1.0, whose cells-only
layout stays a generator option. Two variants (A: 24 modules into 24 bins of 8 to 120 cells; B:
20 modules into 28 bins of 4 to 96 cells) are built from one parameterized source over one fixed
shell.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | formats, sorting, receiver rules, event timing, latency, derived sizes, resets |
| [doc/interface.rst](doc/interface.rst) | top-level and boundary ports, SPI protocol, register map, concurrent requests, access around resets |
| [doc/pin_plan.rst](doc/pin_plan.rst) | pin and bank plan: every port with its pin, pair, bank, VCCIO, standard and termination |
| [doc/clock_reset_plan.rst](doc/clock_reset_plan.rst) | clock and reset distribution, PLLs, power-on sequence, timing analysis, clock crossings |
| [doc/timing_budgets.rst](doc/timing_budgets.rst) | timing budget of every external interface |
| [doc/floorplan.rst](doc/floorplan.rst) | shell areas, partition regions, locked shell, placement pictures |
| [doc/design_review.rst](doc/design_review.rst) | review table: failing case, severity, fix, test or run |
| [doc/generator_report.rst](doc/generator_report.rst) | per-bin sizes and cost estimates of the map and sort network generator |
| [doc/test_kit.rst](doc/test_kit.rst) | board test kit: event description, stream, expected frame, register writes, manifest, compare report and spy file formats (version 1), bring-up sequence from power-on to the first compared event |

runs/ holds the records of the runs that decided something, failed ones included.

## Layout

| Path | Contents |
|---|---|
| geometry/ | synthetic geometry of both variants |
| gen/ | map generator (`mapgen.py`) and sort network generator (`sortnet.py`) |
| rtl/gen/a, rtl/gen/b, maps/ | generated map and network packages, JSON maps (committed with their generators) |
| rtl/part/ | the partition, ASIC style (no FPGA primitives) |
| rtl/mem/ | behavioural memory wrappers |
| rtl/shell/, constraints/ | the shell (PLLs, gearing, reset sequencing, SPI bridge, spy buffers) and the pin plan |
| sim/ecp5/ | behavioural models of EHXPLLL, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F and ODDRX2F |
| model/ | bit-exact Python model |
| kit/ | board test kit on the model: vector writer, capture comparer, spy decoder |
| tb/unit/, tb/top/, tb/netlist/, tb/fourstate/ | unit testbenches, the top-level testbench, the gate netlist and four-state harnesses |
| tests/ | pytest suites, test cases written by the project (tests/cases/) and the planted-fault table |
| flow/ | synthesis, place and route, floorplan and shell placement, crossing list |
| scripts/ | constraint, timing, crossing, shell placement, coverage and seed checks |
| runs/ | run records, report excerpts and placement pictures |

## Build and test

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 and ecppack (Project Trellis), Verilator
5.046, Icarus Verilog 13, Python 3 with PyYAML, NumPy and pytest. `.ci/run` installs the
distribution packages and checks that the FPGA tools are present.

    make test                 # every CI check, side by side, logs in build/ci/
    make release              # every full-size check (below), from a clean checkout
    make pnr VARIANT=a        # synthesis, place and route, timing, crossing and shell checks, bitstream
    make pnr-seeds            # both variants on the committed seed and three others, one report
    make coverage             # line coverage of the RTL by the top-level testbench, both variants
    make netlist-smoke-a      # basic scenario on the synthesized netlist of A (and -b)
    make fourstate-a          # four-state run of the whole design in Icarus (and -b)
    make sim-compare          # basic and word_boundary start-up in Verilator and Icarus, compared
    make test-top-long        # long top-level runs, the longest 1,000 events
    make maps                 # regenerate maps and packages (only if the inputs' content changed)
    make sort-cost            # every bin sort configuration out of context, split into networks, control, registers and sum
    make equiv-sort           # bin sort proven equal to the release 2.0 unit in yosys, with planted differences
    make prove-read-pointer   # output read pointer and one output buffer proven equal to a reference that takes the next count (prove-word-timing likewise)
    make prove-read-side-released  # the same pair against the read side of release 2.1, outside the two changed cases
    make prove-snapshot       # arrival handshake proven against a model of the core as requester, with two planted copies
    make test-kit             # unit and black-box tests of the board test kit
    make test-kit-top         # the kit on the RTL, both variants: vectors, testbench, comparer with planted captures, spy decoder
    make test-kit-top-long    # the same with 1,000 events and lost lanes (run by test-top-long)

`make test` runs the lint of every unit in Verilator, Icarus and yosys, the generator, model,
constraint, timing, shell placement and fault-runner tests, every unit testbench, the top-level
testbench on both variants, the board test kit on its own and on the RTL of both variants,
synthesis, the crossing listing of the synthesized netlist and nextpnr packing of both variants,
the induction proofs of the word timing, the read side and the arrival handshake, and the planted
faults. It ends with a line `ci: N passed, M failed`. `make release` synthesizes both variants,
then runs `pnr-seeds`, `coverage`, `netlist-smoke-a`, `netlist-smoke-b`, `fourstate-a`,
`fourstate-b`, `test-top-long` and `sim-compare`, four at a time (`RELEASE_PARALLEL`), and fails
if any of them fails. Synthesis reruns only when the content of its inputs or the yosys version
changes.

## Board test kit

The board test kit (`kit/`, doc/test_kit.rst) takes an event description to the serial streams of
the 24 input lanes for the detector-module emulators, the expected frames of the 16 output lanes,
the register writes and a manifest with the pin pairs, and gives a verdict on a capture of the
output lanes. Commands run from the repository root.

| Command | Result |
|---|---|
| `python3 -m kit vectors --variant a\|b EVENTS.yaml -o DIR` | input streams (`DIR/in/lane_NN.bits`), expected frames, `register_writes.txt`, `manifest.yaml` |
| `python3 -m kit compare DIR CAPTURE_DIR [--report FILE]` | per lane exact, different, marked and missing frames, skew and latency; exit 1 on any miss, 2 on an unreadable input |
| `python3 -m kit spy --variant a\|b SPYWORDS.txt -o DIR [--model]` | received bits, frames and a diagnosis per input lane from SPY_DATA reads; with `--model` the expected output of the captured events |

## Status

Figures name the commit and the run that made them. "CI run" means `.ci/run` on a clean clone
with an empty HOME. The design is built, tested and closed with the sums layout since release 2.0.

| Deliverable | State | Evidence |
|---|---|---|
| Specification, interface, pin and bank plan, clock and reset plan, timing budgets, floorplan, design review | written as a reference manual, in step with the RTL at the commits they name; the review table has 60 rows, rows 21 to 26 for the later change and the findings of its closure, rows 27 to 36 for the fixes of release 2.1, rows 37 to 54 for those of release 2.2, rows 55 to 59 for those of release 2.3, row 60 for the SPI port testbench after it | doc/*.rst |
| Geometry, map generator, maps, generator report | sums layout by default (260 kept ranks, 24 or 28 sum fields, A 5,536 and B 5,592 of 5,632 bits), cells-only layout of release 1.0 with `--layout cells`; a layout that puts a sum bit in a payload byte read before the sum is valid, or a sum across a lane boundary, is refused (tested); bad geometry gives a clear error (11 cases) | `make test-map`; doc/generator_report.rst |
| Bit-exact model | done, 127 tests, the receiver's rescan from probation modelled as the receiver does it, the sums computed from the cells of every event (masked and absent lanes, blank and cut frames, full-budget bins) | `make test-model` |
| Bin sort unit with its sum | each cycle's keys sorted once by a block sort ahead of the delay chain since 0b39294, proven equal to the release 2.0 unit (`make equiv-sort`); largest unit of each variant out of context at 80 MHz: A 140.71 and 142.39 MHz, B 144.61 and 142.27 MHz on seeds 1 and 2; the sum checked over its whole window on 7 bins (`tb_bin_sum`) | runs/sort_network_cost.md, runs/sort_sums_ooc.md, `make test-sum` |
| Link receiver | eye centred within 1.5 taps for eyes ending at taps 120 to 127, no halfway pass, rescan after the second failed frame in probation (relock within 7,130 words from a marginal old tap, a bound not shown to hold with the database IDDRX2F window, known issue 6); 207.0 to 222.6 MHz out of context on four seeds at 236d640 (aim 160 MHz), 649 LUT4 positions | runs/link_rx_ooc.md, runs/lost_lanes.md, `make test-rx` |
| Shell, pins, primitive models | SPI port of `tpg_top` tested with full transfers and transfers cut short in the header, the data and the response, MISO compared with zero outside the read data and the response and while CS_N is high (`make test-host-port`, runs/spi_shift_clear.md); shell synthesized on its own, one netlist for both variants, with no flip-flop on a constant (checked on both netlists by `make pack`); every port has its pin, pair, bank, VCCIO, I/O standard and termination, checked against the pin plan, the LPF and the package database; DELAYF model keeps every edge at all 128 taps | `make test-host-port`, `make check-constraints`, `make test-delayf`, doc/pin_plan.rst |
| Top-level testbench | 47 scenarios, 98 runs a variant; in `make release` at 4f692cb every one passed on both variants in `make coverage` and in its long form, the 15 half-move runs, `latency_phase` and `counter_clear` included, with 1,118 bit times on all 168 latency runs (runs/release_719cb4a.md). Error counters read exactly after a clear (`counter_clear`), Eyes ending at taps 121 to 127, a marginal old tap, the relock brackets, word domain resets and grid moves with partial frames counted, half moves with a resync, a domain reset and a lagging word clock, spy reads and starts that meet a capture, sums cases, two failed frames in probation against the model, SPI accesses in the first cycle after each power-on release, a word clock 521 ps behind released and 781 ps behind refused, and a planted crossing enable caught; sums that change in every bin from event to event, lanes with their eye at the top of the delay range on both sides, lost lanes on both sides with steps inside a frame, marker patterns in the cell data, spy captures in a word_right reset and re-armed during a capture | `make test-top`, `make test-top-long` |
| Fixed latency | 1,118 output bit times from the first bit of the reference lane to the last output bit on all 168 latency runs of `make test-top-long` and of `make coverage` in `make release` at 4f692cb (both variants, both PLL edges, every resync and reset), with that bit 7.25 bit times after a reference rising edge; 1,106 bit times on the same crossing grid with it 0.25 to 5.25 bit times after the edge, below the receiver's sampling step (`latency_phase`, runs/latency_phase.md); 1,138 (1,142 with `half`) from a lane at the early window edge at bbd8a96, against the 1,152 limit; from simulation with the primitive models | `make test-top`, doc/specification.rst |
| Lane-to-lane skew | 0 ps in phase, 260 ps with the right side 260 ps behind, 521 ps ahead (limit one word, 8.33 ns); simulation | `make test-top` |
| Relock of a lost lane | every lost-lane run inside the specification's bound on lane 5 and lane 23 (21 in B) with the database IDDRX2F window at dd615e6 and in `make release` at b5a7561 and at 4f692cb; lane resets relock in 5,183 to 5,375 words against the bound of 5,391, which is not shown to hold for that window (known issue 6) | runs/lost_lanes.md, runs/iddr_window.md |
| Simulator agreement | the PLL model's vco start no longer depends on process order, and the IDDRX2F model draws a bit inside its window from the time of the sampling edge; `make sim-compare` found the same arrival and `half` in Icarus and Verilator on `basic` and both runs of `word_boundary`, both variants, and caught the planted early vco | `make sim-compare` in `make release` at b5a7561 and at 4f692cb |
| Rates, coverage, gate netlist, four-state | passed in `make release` at 4f692cb (coverage 94.8% of 1,534 line points, 96.7% without the 31 uncountable ones); see the release 2.3 section | runs/release_719cb4a.md |
| Planted faults | 5 rows (one in the constraints, one the dropped CS_N clear of the SPI shift register), all caught by `make faults` at a6f9d91 | tests/faults/table.csv, `make faults` |
| CI | `.ci/run` on a clean clone of fe9bddd with an empty HOME on an otherwise idle machine: 26 passed, 0 failed, 11.7 min (699 s) wall, package installation included, within the 20-minute aim; at 719cb4a the same run took 23.8 min (1,427 s) and the landing run of e5a03f0 1,125 s, so the time moves with the machine; known issue 14 | `.ci/run` |
| Place and route | at 719cb4a with the shell locked: all four seeds of both variants met every clock, every word clock by +0.707 ns or more (A core 77.15 to 79.19 MHz, word 131.15 to 147.06 MHz; B core 75.56 to 78.40 MHz, word 131.35 to 147.93 MHz), `ref_toggle` 0.927 ns (bound 1.667) and MISO 1.512 to 1.777 ns (bound 7.837) on every run; both variants met on all four seeds at b5a7561 (release 2.2), 0575d7c (release 2.1) and bbd8a96 (release 2.0) | runs/release_719cb4a.md, runs/release_b5a7561.md, runs/release_0575d7c.md, runs/release_bbd8a96.md |
| Board test kit | vector writer, capture comparer and spy decoder (doc/test_kit.rst); 202 tests in `make test-kit`; on the RTL of both variants in `make test` (16 events) and in `make release` at 4f692cb (1,000 events with lost lanes): every frame exact, latency 1,118 bit times as the manifest states, skew 0, five planted captures failing with their reasons, the spy capture decoded bit for bit | runs/test_kit.md, runs/release_719cb4a.md |

## Release 2.3

Release 2.3 is commit 719cb4a. Its place and route ran as `make pnr-seeds` from a clean clone of
719cb4a and passed (exit status 0, 101 min); every other release target ran in `make release` from a
clean clone of 4f692cb and passed, and that run's own seed runs were stopped (the placer made no
progress with a ten-tile region for one flop, which 719cb4a replaced by a fixed site; 719cb4a changes
only the floorplan files). Both runs had an empty build folder and an empty HOME
(runs/release_719cb4a.md). Later commits changed only documents, run records and this file.

| Target | Figure | Run |
|---|---|---|
| every error report after a counter clear counts (interface, counter clear against increment) | met: the pending count of each counter saturates at 7, so at most 5 reports are held after a clear; `counter_clear` reads `WINDOW_ERRORS` and `MASKED_EVENTS` of six lanes exactly after a clear and passes on both variants, and fails 12 of 12 reads with the former `control_regs.sv` | runs/counter_clear.md; `make coverage` and `make test-top-long` at 4f692cb |
| `ref_toggle` to the first core flop within its budget (1.667 ns) | met: 0.927 ns on all eight runs, the first `ref_sync` flop bound to X60/Y11 under the toggle flop; the bound in `flow/crossings.yaml` is 1.667 ns and the seed report gives the path for every run | `make pnr-seeds` at 719cb4a |
| MISO within its budget, SCK insertion allowed for | met: 1.512 to 1.777 ns against the bound of 7.837 ns (half period less board, buffers, host setup and 2.0 ns of assumed SCK insertion); 6.060 ns left at the host | the same |
| lint waivers no wider than their reasons | met: `SYNCASYNCNET` waived for `spi_cs_n` and for `tpg_shell.word_release` only, each with its reason; `make lint-shell` fails on exactly these two nets without them | `make test` |
| 60 MHz core, 120 MHz word clocks, hold too, committed seed and one of three others, both variants, all four reported | met on all four seeds of both variants, no hold violation reported; A core 77.15 to 79.19 MHz, B 75.56 to 78.40 MHz; every word clock +0.707 ns or more (A 131.15 to 147.06 MHz, B 131.35 to 147.93 MHz) | `make pnr-seeds` at 719cb4a |
| every clock crossing listed, synchronized and bounded in the routed delays; hold over the whole accepted phase | every crossing inside its bound in all eight runs; every core and word hold margin positive at the far end of the accepted window (falling-edge crossings +2.864 ns or more, gated +7.161 ns or more) | the same |
| identical shell placement, bitstream | 2,858 shell cells and 5 routes on the committed sites in all eight runs; every bitstream packs | the same |
| last output bit within 96 crossings (1,152 bit times), one event every 48 core cycles, every frame exact | 1,118 bit times on all 168 latency runs, and 1,106 below the sampling step (`latency_phase`); `basic` 16,000 frames of 1,000 events exact on each variant, 47,952 core cycles for 999 event periods; every scenario in its long form | `make test-top-long` and `make coverage` at 4f692cb |
| testbench covers 90% of the RTL lines | 94.8% of 1,534 line points (96.7% of 1,503 without the 31 that no simulation counts), 18 uncovered groups, each with its reason | runs/coverage_4f692cb.md |
| the same start-up in Icarus and Verilator; gate netlist; four-state | all passed on both variants, the planted early vco and the planted unknown caught | `make release` at 4f692cb |
| board test kit on the RTL | 1,000 events with lost lanes, both variants: 16,000 of 16,000 frames exact, latency 1,118 bit times as the manifest states, skew 0; five planted captures fail with their reasons; all 24 spy lanes decoded | the same |
| resources (estimates) | A 71,529 logic cells after packing (86%), 93 DP16KD; B 60,831 and 97 | runs/release_719cb4a.md, known issue 4 |

The documents now also state: that SPI answers are defined only while the reference runs (doc/interface.rst, SPI port; doc/test_kit.rst, symptoms), the latency row at 4.25 bit times, the status bits of a blank frame, which receiver states read as locked, that a new `GOOD_FRAMES` applies at once, and when a counter shows a report (97 core cycles, 225 after a clear command, one more for each counter read in between).

## Release 2.2

Release 2.2 is commit b5a7561: `make release` ran from a clean clone of b5a7561 with an empty build
folder and an empty HOME and passed (exit status 0, 124 min on 15 cores), with every check below
(runs/release_b5a7561.md). Later commits changed the specification (the latency's input phase),
the kit chapter, the review table, run records and this file, and added the scenario
`latency_phase`; the RTL, models and kit are those of b5a7561.

| Target | Figure | Run |
|---|---|---|
| a move of `half` from 0 to 1 resumes at the next frame start of the new position | every lane resumes after 4 zero bits from 0 to 1 and 380 from 1 to 0, at the frame start that the specification names; the 15 half-move runs a variant (`half_move`, `half_move_regrid`, `half_move_word_reset`, `half_move_side_phase`) pass in `make coverage` and in their long form on both variants, compared with the model, 0 partial frames passing the CRC; the read pointer and one output buffer proven against a reference that takes the next count (`make prove-read-pointer`) and against release 2.1 outside the two changed cases (`make prove-read-side-released`), each failing on its planted copy | `make release` at b5a7561; `make test` in the CI run; runs/half_move.md, runs/half_move_cases.md |
| every word clock +0.5 ns or more | met: +0.715 ns or more on every word clock of the eight runs (A clk_word_left 138.06 to 145.35 MHz, clk_word_right 131.29 to 136.63; B 139.08 to 144.80 and 144.78 to 150.69); the read pointer's position input is in no worst path of B | runs/release_b5a7561.md |
| 60 MHz core, 120 MHz word clocks, hold too, committed seed and one of three others, both variants, all four reported | met on all four seeds of both variants, no hold violation reported; A core 78.24 to 79.33 MHz, B 72.14 to 78.54 MHz | `make pnr-seeds` in `make release` at b5a7561 |
| every clock crossing listed, synchronized and bounded in the routed delays; hold over the whole accepted phase | every crossing listed with its synchronizer and inside its bound in all eight runs; every core and word hold margin positive at the far end of the accepted window (falling-edge crossings +2.864 ns or more, gated +7.030 ns or more) | the same |
| crossings found from the RTL before place and route | every synchronizer stage and gated launch carries a `crossing` attribute in the RTL; `make pack` lists every crossing of both synthesized netlists against `flow/crossings.yaml` in about 8 s and fails on a planted unlisted crossing; the routed check, keyed by the same marks, passed on all eight runs | runs/crossing_listing.md, `make test` |
| identical shell placement, bitstream | 2,858 shell cells and 5 routes on the committed sites in all eight runs; every bitstream packs | runs/release_b5a7561.md |
| input budget on the device's IDDRX2F figures | setup 284 ps and hold 98 ps from the speed 8 database in doc/timing_budgets.rst and in the IDDRX2F model; 207 ps of margin on each side of the sampling point; every eye, centering, lost-lane and `word_boundary` scenario passes on both variants with that window; the relock bound after a lane reset is not shown to hold (known issue 6) | runs/iddr_window.md, `make release` at b5a7561 |
| the same start-up in Icarus and Verilator with the window's draw | arrival and `half` equal on `basic` and both runs of `word_boundary`, both variants; the planted early vco caught; 152 drawn bits equal (`make test-iddr-window`) | `make sim-compare` at b5a7561 |
| the model follows the receiver's rescan from probation | `probation_rescan` (CRC and marker) passes on both variants frame by frame and fails on the former model | runs/probation_rescan.md |
| first cycle after the SPI resets | `power_on_port` (7 runs a variant, 2 planted) reaches the SPI slave and the bridge in their first cycle after power-on; outcome in doc/interface.rst; one fault found and listed (known issue 7) | runs/spi_first_cycle.md |
| last output bit within 96 crossings (1,152 bit times), one event every 48 core cycles, every frame exact | 1,118 bit times on all 166 latency runs; `basic` 16,000 frames of 1,000 events exact on each variant, 47,952 core cycles for 999 event periods; every scenario in its long form | `make test-top-long` and `make coverage` at b5a7561 |
| testbench covers 90% of the RTL lines | 94.8% of 1,506 line points (96.7% without the 31 that no simulation counts), 18 uncovered groups, each with its reason | runs/coverage_b5a7561.md |
| smoke test on the gate netlist, four-state | `basic` passes on the gate netlist of both variants at 1,118 bit times; no unknown value on any output lane or `spi_miso` over 100 events, both variants, the planted unknown fails | `make release` at b5a7561 |
| board test kit on the RTL | 1,000 events with lost lanes, both variants: 16,000 of 16,000 frames exact, latency 1,118 bit times as the manifest states, skew 0; five planted captures fail with their reasons; all 24 spy lanes decoded, one match each | `make test-kit-top-long` in `make release` at b5a7561; runs/test_kit.md |
| sort networks, resources (estimates) | A 71,060 logic cells after packing (86.3% of the partition region), 93 DP16KD; B 60,451 and 97 | runs/release_b5a7561.md, known issue 4 |

## Release 2.1

Release 2.1 is commit 0575d7c: `make release` ran from a clean clone of 0575d7c with an empty build
folder and passed (exit status 0, 105 min on 15 cores), with every check below
(runs/release_0575d7c.md). Later commits added the `half_move` scenario and its testbench checks,
a coverage reason, the proof recipe and documents; the RTL is that of 0575d7c. A release run of the
candidate at 0553d48, before the read pointer, had passed every target but its place-and-route
sign-off, which failed on a crossing-list name (runs/release_0553d48.md).

| Target | Figure | Run |
|---|---|---|
| shell placement that no partition change can break | no shell flip-flop takes a constant (`make pack` on both netlists, none of 763); the shell placed again with its pins, I/O cells, clock sites and reference route kept (0.250 and 3.314 ns, trim 4 steps before and after); the one committed placement locked the shell of the sums layout of both variants on all four seeds at 0553d48 and again at 0575d7c, and of the cells-only layout of A and B at ddb195d (seed 1), every shell cell on its site and every clock met | runs/shell_placement_0553d48.md, runs/release_0575d7c.md, runs/release_0553d48.md |
| every word clock +0.5 ns or more | met: +0.653 ns or more on every word clock of the eight runs (A clk_word_left 130.23 to 137.84 MHz, clk_word_right 135.59 to 145.14; B 143.29 to 148.99 and 137.48 to 152.46); on the committed seed of A +1.042 and +1.302 ns (+0.257 and +0.707 at release 2.0). The read pointer keeps the next count out of the grid-move decision, proven equal to the released read side (`make prove-read-pointer`) | runs/release_0575d7c.md |
| hold over the whole accepted phase | every core and word hold margin positive at the far end of the accepted window in all eight runs (gated crossings +7.212 ns or more, falling-edge crossings +2.868 ns or more, 0.3 ns assumed on each global tree); a word clock 521 ps behind released and exact, 781 ps behind refused | runs/release_0575d7c.md, doc/clock_reset_plan.rst |
| sort networks against their estimate | 34,701 LUT4 positions in A (36,552 at release 2.0) against 21,600, every output bit unchanged and proven in yosys; A's partition region 86.4% full (92.5%) | runs/sort_network_cost.md, runs/release_0575d7c.md |
| 60 MHz core, 120 MHz word clocks, hold too, committed seed and one of three others, both variants, all four reported | met on all four seeds of both variants, no hold violation reported; A core 77.38 to 79.45 MHz, B 76.83 to 79.16 MHz | `make pnr-seeds` in `make release` at 0575d7c |
| every clock crossing listed, synchronized and bounded in the routed delays | every crossing listed with its synchronizer and inside its bound in all eight runs | the same |
| bitstream packs | all eight runs | the same |
| last output bit within 96 crossings (1,152 bit times), one event every 48 core cycles, every frame exact | 1,118 bit times on all 122 latency runs; `basic` 16,000 frames of 1,000 events exact on each variant, 47,952 core cycles for 999 event periods; every scenario in its long form | `make test-top-long` and `make coverage` at 0575d7c |
| testbench covers 90% of the RTL lines | 94.1% of 1,490 line points (96.1% without the 31 that no simulation counts), every group with its reason after one was added | runs/coverage_0575d7c.md |
| smoke test on the gate netlist, simulator agreement | `basic` passes on the gate netlist of both variants at 1,118 bit times; arrival and `half` equal in Icarus and Verilator | `make release` at 0575d7c |
| no unknown control output after reset (four-state) | none on any output lane or `spi_miso` over 100 events, both variants; the planted unknown fails | the same |
| eye centering, relock liveness, cut frames, spy requests, sums cases | passed in `make test` and in the long runs (`eye_high`, `lane_marginal_tap`, `lane_reset_brackets`, `word_reset_partial`, `grid_move`, `spy_during`, `spy_rearm`, `spy_capture`, `sums_cases`, both variants); a move of `half` alone from 1 to 0 passes, from 0 to 1 resumes one frame late (listed miss, known issue 8) | `make test-top-long` at 0575d7c; runs/half_move.md |

## Release 2.0

Release 2.0 is commit bbd8a96: `make release` ran from a clean clone of bbd8a96 with the sums
layout and passed (exit status 0, 122 min on 15 cores), with every check below
(runs/release_bbd8a96.md). The RTL, testbench and models are those of e7796db; later commits
changed the shell lock of the flow (a4af977, bbd8a96), documents and run records. Every check but
place and route had also passed in `make release` at e7796db (runs/release_checks_e7796db.md).

| Target of the requirements | Figure with the sums layout | Run |
|---|---|---|
| 60 MHz core, 120 MHz word clocks, hold too, committed seed and one of three others, both variants, all four reported, no allow-fail option | met on all four seeds of both variants, no hold violation reported. A: core 76.65 to 78.26 MHz, word_left 123.84 to 133.28, word_right 131.15 to 135.30 MHz; on seed 1 (committed) 76.68, 123.84 (+0.257 ns) and 131.15 MHz. B: core 77.10 to 79.03, word_left 133.60 to 138.64, word_right 135.85 to 141.30 MHz; on seed 1 79.03, 138.64 and 140.79 MHz | `make pnr-seeds` in `make release` at bbd8a96 |
| every clock crossing listed, synchronized and bounded in the routed delays | every crossing listed with its synchronizer and inside its bound in all eight runs, skew from each run's routed clock offsets (word_left +0.250 ns, word_right +0.189 ns); hold across the crossings positive everywhere, worst +0.299 ns (core to word_left, B seed 3) | the same |
| identical shell placement in both variants | 2,836 shell cells and 5 kept routes on the committed sites in the eight routed runs; one shell netlist for both variants. The placement of release 1.0 could not be kept (known issue 15) | the same |
| bitstream packs | all eight runs | the same |
| last output bit within 96 crossings (1,152 bit times), same count in both variants and on every run | 1,118 bit times from the reference lane on all 92 latency runs of both variants, 1,138 or 1,142 from a lane at the early window edge | `make test-top-long` and `make coverage` at bbd8a96 |
| at most one word of skew between output lanes | 0 ps in phase, at most 521 ps with the right side offset | the same |
| one event every 48 core cycles on all lanes, every frame exact, 1,000 events | 1,000 events of `basic` a variant, 16,000 frames exact, 47,952 core cycles for 999 event periods; every other scenario in its long form | `make test-top-long` at bbd8a96 |
| a lost lane is masked and relocks without disturbing the others or the latency | every lost-lane run inside its bound on lanes 5 and 23 (21 in B), with steps inside frames and marker patterns in the cells | runs/lost_lanes.md (CI run at 1fb6258); the same scenarios in `make test-top-long` at bbd8a96 |
| discarded-energy sums | every frame of every scenario compared with the model on both variants, `sums_energies` changing every bin's sum from event to event, with events at full scale on every lane that put each bin at its largest sum; sort units with accumulator and tree out of context at 80 MHz, A 140.3 to 145.6, B 139.9 to 143.8 MHz on four seeds | `make test-top-long` at bbd8a96, runs/sort_sums_ooc.md |
| testbench covers 90% of the RTL lines | 91.4% (93.4% without the 31 line points that no simulation counts), 25 uncovered groups, each with its reason | `make coverage` at bbd8a96, runs/coverage_bbd8a96.md |
| smoke test passes on the synthesized netlist | `basic` passes on both variants at 1,118 bit times | `make netlist-smoke-a`, `-b` at bbd8a96 |
| no unknown control output after reset (four-state) | none on any output lane or `spi_miso` over 100 events, both variants; the planted unknown fails | `make fourstate-a`, `-b` at bbd8a96 |
| the same start-up in Icarus and Verilator | arrival and `half` equal on `basic` and both runs of `word_boundary`, both variants; the planted early vco caught | `make sim-compare` at bbd8a96 |
| every port has its pin and I/O standard | 45 ports, with pair, bank, VCCIO and termination | `make check-constraints` in the CI run at 3ab6974 |
| a timing budget for each external interface, assumed figures marked | input lanes, output lanes, reference, SPI port | doc/timing_budgets.rst |
| about 48,000 LUTs a variant (estimate) | A: 75,963 logic cells of 83,640 after packing (92.5% of the partition region), 93 DP16KD; B: 63,476 (76.8%), 97 DP16KD; per unit against release 1.0 in runs/partition_synth_sums.md | `make release` at bbd8a96, known issue 4 |

## Release 1.0

Release 1.0 is commit f059461 with its documents and run records: `make release` ran once from a
clean clone of f059461 and passed (exit status 0, 68 min on 15 cores), with every check below
(runs/release_f059461.md). The RTL, testbench and models are those of 2ddf73d. Later commits
changed documents and run records, and f9b02ec two flow details: the synthesis stamp now fails
when it cannot hash its inputs, and a redundant port test left the shell lock's input restore
(the hook gave the same 6 moved flip-flops on the netlist of B; the release was not run again).

| Target of the requirements | Figure | Run |
|---|---|---|
| 60 MHz core, 120 MHz word clocks, hold too, committed seed and one of three others, both variants, all four reported, no allow-fail option | met. A: seeds 1 (committed), 2, 3; core 79.80 MHz, word 132.82 / 130.11 MHz on seed 1; seed 4 fails clk_word_left at 117.48 MHz (-0.180 ns, slot-zero pulse route). B: all four seeds; core 79.33 MHz, word 126.90 / 132.12 MHz on seed 1. No hold violation reported in any run | `make pnr-seeds` in `make release` at f059461 |
| every clock crossing listed, synchronized and bounded in the routed delays | every crossing listed with its synchronizer and inside its bound in all eight runs, skew from each run's routed clock offsets (word_left +0.250 ns, word_right +0.293 ns) | the same |
| identical shell placement in both variants | 2,809 shell cells and 5 kept routes on the committed sites in the eight routed runs of both variants | the same |
| bitstream packs | all eight runs | the same |
| last output bit within 96 crossings (1,152 bit times) of the first input bit, same count in both variants and on every run | 1,118 bit times from the reference lane, 1,138 or 1,142 from a lane at the early window edge, on all 54 latency runs of both variants | `make test-top-long` at f059461 |
| at most one word of skew between output lanes | 0 ps in phase, at most 521 ps with the right side offset | the same |
| one event every 48 core cycles on all lanes, every frame exact | 1,000 events a variant, 16,000 frames exact, 47,952 core cycles for 999 event periods | the same |
| a lost lane is masked and relocks without disturbing the others or the latency | half-bit phase steps and a lane reset in traffic: lane masked, delivered again within the bound, every other lane exact, 1,118 bit times | `lane_phase_jump`, `lane_reset_relock` in the same run |
| testbench covers 90% of the RTL lines | 90.9% (93.0% without uncountable points), 26 uncovered groups with their reasons | `make coverage` at f059461, runs/coverage_2ddf73d.md |
| smoke test passes on the synthesized netlist | basic passes on both variants | `make netlist-smoke-a`, `-b` at f059461 |
| no unknown control output after reset (four-state) | none on any output lane or `spi_miso`, both variants | `make fourstate-a`, `-b` at f059461 |
| every port has its pin and I/O standard | 45 ports, with pair, bank, VCCIO and termination | `make check-constraints` in the CI run |
| a timing budget for each external interface, assumed figures marked | input lanes, output lanes, reference, SPI port | doc/timing_budgets.rst |
| about 48,000 LUTs a variant (estimate) | A: 72,575 logic cells of 83,640 after packing, 93 DP16KD; B: 59,806 and 97 | runs/release_f059461.md, known issue 4 |

Not in release 1.0: the later change (discarded-energy sums, known issue 13).

## Known issues

Each item is a missed target, an unchecked figure, a part not built or a weakness, with its reason.

1. **Word clock margin.** At 719cb4a every word clock of the eight release runs passes with +0.707 ns or more (+0.715 ns at b5a7561; runs/release_719cb4a.md). The worst word paths are almost all routing inside the receivers (a tracking, head or sequence state into the delay tap's enable, the timer or the shell's tap adapter, 6.8 to 7.6 ns, 1.5 to 2.0 ns of it logic); an output buffer's block RAM read into `tx_word` is the worst on three clocks and the read pointer's position input on both clocks of B seed 1. A's partition fills 86% of its region, and the placement of A (HeAP and SA) took 56 to 60 minutes per seed beside seven other runs (legaliser attempt limit off, known issue 16). The core of B seed 2 reached 75.56 MHz, the only run whose worst core path is in the partition: the counter scan's lane index into the pending count that release 2.3 widened to three bits (10.86 ns of routing), +3.432 ns against 60 MHz.
2. **Static placer and side regions.** nextpnr's static placer never legalised variant A's block RAM (14 pairs of expansion banks stacked on one site, RAM overlap stuck at 15.1% against its 15% gate) and, after the reset and read-path changes, did not converge on B either; the flow uses HeAP (runs/placer_static_stall.md). HeAP's first legalisation of A did not end with its bins on their sides and the shell locked, so A keeps only its receivers and word timing on their sides and its bins are free in the partition region (doc/floorplan.rst). Why that legalisation does not end was not found. Likewise, with the first `ref_sync` flop alone in a region of ten tiles (X58 to X62, Y10 and Y11) HeAP printed no iteration in 65 minutes on any seed of either variant at 4f692cb, so the flop is bound to a site instead (719cb4a); the cause inside HeAP was not looked for.
3. **Timing model of nextpnr.** nextpnr-ecp5 0.11.1 gives the global clock network no delay and relates no two clocks of this design, so clock insertion and skew are in no reported path, and every crossing is bounded by `scripts/check_crossings.py` with the skew taken from the divider probe arrivals of the run. Hold across the crossings is bounded from the shortest routed path that the post-route hook traces (fast pip delays, clock-to-out 0.329 ns and hold 0.232 ns from the speed 8 database), once at the routed clock offset and once with the word clock at the far end of the window that the phase check accepts. That window adds an assumed 0.3 ns spread for each global clock tree, because the speed 8 database has no figure for DCCA, ECLKSYNCB, CLKDIVF, the PLL or any global, spine or branch pip; the figure is not from a data sheet. The partition's crossings with the core are captured and launched only on the word edges between core edges (8.333 ns of hold separation), which the top-level testbench asserts. Every synchronizer stage and every gated or held launch is marked in the RTL (`crossing = "capture"` or `"launch"` on its `always_ff` block), and `make pack` checks every crossing of each synthesized netlist against `flow/crossings.yaml` by those marks and the RTL net names in about 8 s, before any placement, so no synthesized cell name is listed (doc/design_review.rst, row 46; runs/crossing_listing.md). The gating that a mark claims is asserted by `crossing_watch` in the top-level testbench and not checked on the netlist, because synthesis can merge a clock enable into a LUT. A mark covers every register of its block, so for the SPI bridge's one state block the list, not the mark, says which register may launch into `spi_sck`. The control inputs of ECLKSYNCB, CLKDIVF and DELAYF are not registers and are bounded only in the routed check. The marked netlists were placed and routed in `make pnr-seeds` at 719cb4a, and the routed check passed on all eight runs. The phase probes keep no separation by design. Asynchronous reset inputs, block RAM and I/O launches, the clk_ref crossings and clock jitter are not in the hold check. Block RAM crossings (lane, output and spy buffers) have no timing arc and rest on the design's write-ahead margins. The SPI pin paths are bounded from the SPI budget (MOSI and CS_N at 10 ns, MISO at 7.837 ns), which assumes 2.0 ns of SCK insertion delay, the board delays and the host's timing; the `ref_toggle` bound of 1.667 ns assumes 2.0 ns of core clock insertion and 0.5 ns of jitter, and the first `ref_sync` flop has a fixed site so that the path does not depend on the placement.
4. **Resources above the customer's estimate.** With the sums, variant A packed into 75,963 logic cells of 83,640 (92.5% of the partition region) at release 2.0 and B into 63,476 (76.8%), against 48,420 LUTs estimated. The sort networks take 34,701 LUT4 positions in A (36,552 at release 2.0) and 27,901 in B (28,408) in synthesis, against 21,600 estimated. Their compare and multiplexer logic follows the generator's model of 42 LUT4 per full and 28 per single-output compare-exchange to the LUT, the sum logic adds about 4,400 and the event counters about 800 (runs/sort_network_cost.md). Sorting each cycle's keys once, instead of once in each group window, saved 1,851 LUT4 positions in A and 507 in B without changing any output bit (doc/design_review.rst, row 30). The receivers take about 650 LUT4 positions each out of context (estimate 320) after the halfway pass of the eye scan was removed (runs/link_rx_ooc.md). Nothing was cut to fit. After the block sort and the receiver change A packs into 71,156 logic cells (86.4% of the partition region) and B into 60,537 (73.2%) at 0575d7c (runs/release_0575d7c.md).
5. **Primitive models and the eye scan.** *G_in* (2 words) and *G_out* (2.25 words) in the latency come from the behavioural models, not the device. `ALIGNWD` slipping CLKDIVF by one edge cycle per rising edge is taken from the model. The DELAYF model keeps every edge at all 128 taps (`make test-delayf`). The IDDRX2F model and the input lane budget use the DI setup of 284 ps and hold of 98 ps against ECLK from the speed 8 Trellis database (`IOLOGIC:MODE=IDDRX2F`), which gives them for the rising edge only, and they are applied to both edges. An eye is then 68 taps, and the margin is 207 ps on each side of the sampling point, against 298 ps with the 200 ps window assumed before (doc/design_review.rst, row 41). The eye scan has no halfway pass, because it needs taps below 17.4 ps and the input budget needs at least 23.3 ps. The tap length itself is assumed (25 ps), since neither the project's references nor the database give one. `eye_high` derives each eye and its middle from the lane's closure, the model's setup and hold and the DELAYF tap, through a calibration of lane phase to closure found from chosen taps, so a side's eye can differ from it by up to a tap (runs/iddr_window.md).
6. **Receiver relock.** The relock bound of the specification (5,391 words after a lane reset, 6,170 after a loss of lock and 7,130 when the old tap passes only some frames, when every search covers the frame within its time-out; 23,255, 32,582 and 42,090 for any cell data) is derived for an eye closure under 8 taps, and for the marginal case only when the taps that pass only some frames at each end of the eye are no more than those that pass every frame. With the IDDRX2F window of known issue 5 the closure is 15.3 taps wide, so that condition holds for no lane, and acquisition can fail at taps 0 and 8 (and at 16 with 60 ps of jitter). Lane resets then relock in 5,183 to 5,375 words against 5,391 at dd615e6, and in up to 5,567 words with the model's earlier draw inside the window, so the bounds are not shown to hold with the database window and must be derived again (doc/design_review.rst, row 42). With a 68-tap eye `lane_reset_brackets` no longer reaches its 39-tap and 82-tap moves. Cell data that carries a whole false frame in every event has no bound. A tap that fails one frame in GOOD_FRAMES + 1 or more is kept, with a CRC error for each failed frame. After every lane or domain reset the receiver assumes the delay line is at tap 127 and waits 265 words. The model follows the rescan from probation, with the lane masked for 19 frames, a lower bound of the scan, and folds the scan after a reset or a HUNT time-out into HUNT. It therefore relocks a lane no later than the receiver, and every relock after such a scan is compared in a relock window (`probation_rescan`, runs/probation_rescan.md). Every lost-lane scenario ran in its long form with this receiver and the database window in `make release` at b5a7561 and at 4f692cb, all passing, as in both forms at dd615e6 (runs/iddr_window.md).
7. **Register access after a host core reset and at power-on.** The SPI port cannot carry a request sooner than 740 ns after the write that releases the core datapath, so after a host release the first partition read is taken 42 core cycles after the release cycle (arithmetic in doc/interface.rst). The release cycle and the cycle after it are reached at the power-on release, timed in the testbench from the start of the divider phase check, which a host cannot see. The power-on releases of the SPI slave and the bridge are tested at their first cycle (`power_on_port`, both variants, runs/spi_first_cycle.md), timed from the reference edges and the first core edges with SCK held low before the issuing edge. In simulation the bridge leaves reset 725 ns after the SPI slave, so a read started in the SPI slave's first cycle at 25 MHz is answered 8'h00. On the device the lock time of the left PLL sets that gap, and it was not measured. A read whose cycle 15 comes before `power_on_n` rises and whose cycle 39 comes after it is issued as a write of its data field to address 0x0000, because only CS_N clears the SPI slave's bit counter, and with the bridge out of reset it is answered 8'h02 with zero data (doc/design_review.rst, row 49). With the reference running from configuration no transfer can reach this case. A fix needs a change of the locked shell, so the shell RTL is unchanged. With the reference stopped after power-on the SPI answers are undefined (an `8'h01` can carry stale data, a write can take effect when the reference returns; doc/interface.rst, row 59), a stated limit that no scenario runs.
8. **Cut frames.** A frame cut by a core datapath reset or by a resync jump that moves slot zero is marked by its complemented CRC, so the downstream board must discard frames that fail the check. A host reset of a word domain no longer cuts frames: it resets the domain's receivers only, and the output lanes keep sending whole frames (`word_reset_partial`). Across a grid move each output lane finishes the frame on the wire on the old grid, sends zeros and starts again at a frame start of the new grid, so every frame that leaves is whole, marked or all zero (`grid_move`, loads of slot 10 and 46). A move of `half` alone resumes at the next frame start of the new position, after 4 zero bits from `half` 0 to 1 and after 380 from 1 to 0 (`half_move`, doc/design_review.rst, rows 37 and 38). The moves behave the same with either word domain held in reset (`half_move_word_reset`) and with the right word clock 521 ps behind (`half_move_side_phase`). A resync that moves slot zero by one core cycle and changes `half` at once (`half_move_regrid`, loads of slot 47 and 1) sends the frame on the wire marked, then zeros, and resumes with the blank frame of the second event after it. Every half-move run passes on both variants in the CI form at 8e805c9 and in `make coverage` and the long runs of `make release` at b5a7561 and at 4f692cb (runs/half_move.md, runs/half_move_cases.md, runs/release_719cb4a.md). The half change always reaches the read side about 16 words into the frame on the wire. Loads of slot 9 to 24 with a half change, half moves with the right clock ahead or with a domain reset released during the move, and half moves in Icarus or on the gate netlist are not simulated. No scenario lands a reload or half change in the last held word, which the proofs alone cover. The marking is shown in simulation only.
9. **Spy buffer tests.** CI compares 32 of the 256 words of each group (the long runs compare all). A SPY_DATA read during a capture (`spy_during`), a start command reaching a side in the word that stores word 255 and one core cycle later (`spy_rearm_last_word`, `spy_rearm_after_end`) and a capture while the left delay lines walk toward tap 0 (`spy_capture_moving_taps`) are tested; the first three read back no capture in the short form. In the moving-tap case a word after the first tap move is only required to lie in the sent stream no earlier than the word before it and at most as many bits later as the delay shrank, not at the exact bit that each tap gives. The case where a start command reaches a side in the word after word 255 cannot be produced from the SPI port, because every start reaches a side on the same word parity.
10. **Scenarios tuned to the models.** `word_boundary` depends on where the receiver and the DELAYF and IDDRX2F models put the sampling point. With the 284/98 ps window the receiver moves its sampling by one bit between input shifts of 2,190 and 2,210 ps on both variants, and the runs use 2,160 and 2,240 ps. The 0.7-bit steps of the lost-lane scenarios that relock in HUNT at the old tap are chosen for the same window, because 0.6 bit left the old tap less than a tap from the new closure's window (doc/design_review.rst, row 44). Icarus gave a different reference-lane arrival than Verilator (58 against 57) and another `half` on `basic` until the PLL model's vco start no longer depended on the simulator's process order (row 25). The IDDRX2F model draws the bit for a data edge inside its setup or hold window from a hash of the time of the sampling edge, so both simulators draw the same bit whichever process runs first (`make test-iddr-window`, 152 drawn bits, row 43). `make sim-compare` compares only arrival and `half` of `basic` and `word_boundary` in both simulators, and it passed on both variants at dd615e6 with the planted early vco caught (runs/iddr_window.md).
11. **Gate netlist and four-state runs.** The netlist run is after synthesis only, without routing or delays, uses the project's own DP16KD model, and runs `basic` only. The four-state run checks the output pins over 100 events and compares no frames and makes no host reset. Icarus takes the RTL's time unit from the models that are compiled first; `make sim-compare` fails when a source is left without one, the four-state target does not check it.
12. **Coverage.** 94.8% of 1,534 RTL line points at 4f692cb (96.7% of 1,503 without the 31 that no simulation counts), 18 uncovered groups, each with its reason (runs/coverage_4f692cb.md), against 94.8% of 1,537 and 18 groups at b5a7561. The receiver's rescan from probation on a second missing marker is counted since `probation_rescan_marker`. Verilator gives continuous assignments no line point, so logic written with `assign` is not in the figure.
13. **Later change.** The sums are built, simulated and closed with the figures of the release 2.0 section. The sum logic costs about 326 LUT4 and 139 flip-flops in the largest sort unit, about twice the plan's per-unit estimate, and the receivers' marker search 33 LUT4 each, so the partition of A grew by about 2,600 LUT4 positions in synthesis (runs/partition_synth_sums.md). Idle gaps between events, the sums of the events after a core datapath reset and bins that keep all their nonzero cells are compared with the model in `sums_cases` (three runs a variant). After power-on the output starts one word later in its frame (frame bit 60, 56 with `half`) because of the slot-zero pulse register; a later word domain reset no longer stops the output.
14. **CI time.** `.ci/run` on a clean clone of 719cb4a took 23.8 min (1,427 s, 26 passed) on an otherwise idle machine, 3.8 min over the 20-minute aim, against 20.0 min (1,201 s) at b783963; the landing run of e5a03f0 took 1,125 s and the same run on a clean clone of fe9bddd 699 s (longest steps `pack-a` 679 s, `pack-b` 654 s, `test-top` 649 s, `faults` 648 s), so the figure moves with the machine and the aim is not met on every machine. The longest steps run side by side, 15 at a time on 15 cores: the top-level testbench (1,321 s, 98 runs a variant, `counter_clear` new), synthesis and packing of each variant (`pack-a` 1,319 s, `pack-b` 1,227 s), the backend's unit testbenches (1,134 s) and the board test kit on the RTL (`test-kit-top`, 862 s, two Verilator builds of its own). Sharing the testbench builds of `test-top` with `test-kit-top` would take most of the kit's time off; it was not done, and the aim is missed.
15. **Shell placement of earlier releases not kept.** The release 1.0 file belonged to a shell netlist that yosys gave only beside the release 1.0 partitions (runs/shell_placement_sums.md), and the release 2.0 file to a shell with constant-fed flip-flops and spy crossings on the rising word edge. The committed placement is that of a run of A at 4cdee78 on the netlist of fb2cf52, seed 3 (runs/shell_placement_0553d48.md). The pins, I/O cells, areas and clock sites and the reference route are those of release 2.0 (0.250 ns to the left PLL, 3.314 ns to the right one, trim 4 steps). From this placement on the file changes only with a shell source change.
16. **nextpnr's legaliser limit.** The attempt limit of HeAP's legaliser wraps in a 32-bit integer and fell to 10,000 for both sums netlists, so `flow/nextpnr.sh` switches it off; a run that cannot legalise then ends only at the 4-hour run time-out of `make pnr-seeds`.
17. **Shell lock evidence.** No shell flip-flop takes a constant, which `make pack` checks on both netlists, so the packer's constant drivers serve the partition only. The committed placement locked the shell of the sums layout of both variants on all four seeds at 0553d48 and at 0575d7c, whose partitions differ in the read side, and of the cells-only layout of A and B at ddb195d (seed 1), each with every shell cell on its committed site and every clock met; A with the release 2.0 word timing was not run on it. A partition netlist that nextpnr packs into a shell cell's slice, or a change of nextpnr's packer, could still stop the lock; the hook then stops with the cell named.
18. **Sort savings not made.** In bins of 32 cells or fewer the upper identifier bits of a key are copies of one valid bit (about 255 LUT4 positions in A and 480 in B, estimated), but carrying one copy would make the sort unit rely on a rule of the crossbar's identifiers that it cannot check. One merge compare-exchange in the configurations 1,12,3 and 1,14,3 never swaps on sorted lists, but the loop phases that are never read carry unsorted lists after a power-up, so its removal cannot be proven on the unit by induction. The event counters are the same in every sort unit (32 LUT4 each, 768 in A) and can be shared only by a change of the partition top level. The width-3 sort units are proven equal to the released ones on 0/1 keys only (the 14-bit proof did not end in 19 minutes); by the 0-1 principle this covers every key, but it is not a direct proof.
19. **Board test kit.** The kit's formats are version 1 (doc/test_kit.rst). It has run on the RTL in simulation with the primitive models (`make test-kit-top` in `make test`, `make test-kit-top-long` in `make release` at 4f692cb; runs/test_kit.md, runs/release_719cb4a.md), not on a board. In `make test` the spy check reads one group a variant (lanes 4 to 7 in A, 20 to 23 in B), because each SPY_DATA read costs 2.36 µs of simulated time; all six groups are read in the long form. In the events that follow a lost alignment the expected frames leave `lane_masked`, `crc_error` and the CRC free (143 of the 1,000 long events), so the relock is seen in the captured status bits but not compared. The settle after a lost alignment is 12 + `GOOD_FRAMES` frames (doc/design_review.rst, row 52), run on the RTL at `GOOD_FRAMES` 2 only. The comparer follows at most 8 lost frames in one place (row 53). `latency_bits` holds with the reference lane's first bit 7.25 bit times after a rising edge of the crossing reference, as in every top-level run (row 54). At another phase the latency from that bit is 1,125 - *t* bit times above the receiver's sampling step and 12 less below it (doc/specification.rst, Latency against input phase; runs/latency_phase.md); the vector writer takes no phase, so the comparer then reports a latency difference on every event. The step is placed by the IDDRX2F and DELAYF models at 6.2 bit times; the device's step was not measured. Host actions during the compared events (table writes, bank swaps, mask changes, resets, resyncs) are not in format version 1.
