# seafloor-tpg

FPGA prototype of the binning-and-sorting partition of a calorimeter trigger ASIC, on an
LFE5U-85F (speed grade 8, CABGA554). Per event (800 ns), 24 module links at 480 Mb/s bring 48
seven-bit cell energies each. Every cell is routed through a fixed map into a projective bin, each
bin is ranked by a truncating Batcher odd-even merge network down to its budget, the kept cells'
local identifiers are expanded into 13-bit global addresses through double-banked tables, and up
to 280 cells go out on 16 lanes at a fixed latency. Two variants (A: 24 modules into 24 bins of 8
to 120 cells; B: 20 modules into 28 bins of 4 to 96 cells) are built from one parameterized source
over one fixed shell.

The reference documents are [doc/specification.rst](doc/specification.rst) (formats, timing,
receiver rules, resets, derived sizes, clock plan), [doc/interface.rst](doc/interface.rst) (pins,
boundary ports, SPI protocol, register map, concurrent requests) and
[doc/design_review.rst](doc/design_review.rst) (review table). The generator report is
[doc/generator_report.rst](doc/generator_report.rst), and runs/ holds the records of the runs that
decided something.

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
| tb/unit/, tb/top/ | unit testbenches and the top-level testbench |
| tests/ | pytest suites, test cases written by the project (tests/cases/) and the planted-fault table |
| flow/, scripts/ | synthesis, place and route, constraint and crossing checks |
| runs/ | run records, report excerpts and placement pictures |

## Build and test

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 0.11.1 and ecppack (Project Trellis), Verilator
5.046, Icarus Verilog 13, Python 3 with PyYAML, NumPy and pytest. `.ci/run` installs the
distribution packages and checks that the FPGA tools are present.

    make test                 # every CI check, side by side, logs in build/ci/
    make maps                 # regenerate maps and packages (only if the inputs' content changed)
    make pnr VARIANT=a        # full synthesis, place and route, bitstream and crossing check (not in CI)
    make test-top-long        # longer top-level runs (not in CI)

`make test` runs the lint of every unit in Verilator, Icarus and yosys, the generator, model,
constraint and fault-runner tests, every unit testbench, the top-level testbench on both variants,
synthesis and nextpnr packing of both variants, and the planted faults. It ends with a line
`ci: N passed, M failed`.

## Status

Figures name the commit and the run that made them. "CI run" means `make test` on a clean clone.

| Deliverable | State | Evidence |
|---|---|---|
| Specification, interface, design review | written, in step with the RTL at the commits they name | doc/*.rst |
| Geometry, map generator, maps, generator report | done for both variants; bad geometry gives a clear error (10 cases) | `make test-map`; doc/generator_report.rst |
| Bit-exact model | done, 78 tests (CRC check value, brute-force sort with ties, 14-bit fields, lock sequences) | `make test-model` |
| Bin sort unit | done; largest variant-A units 128.7 to 138.9 MHz out of context on four seeds (aim 80 MHz) | runs/sort_ooc.md |
| Link receiver | done; 186.7 to 195.5 MHz out of context on four seeds at 10f0f4c (aim 160 MHz) | runs/link_rx_ooc.md |
| Core clock units | event timing 137 to 156 MHz, back end 97 to 120 MHz out of context | runs/core_timing_ooc.md |
| Shell, pins, primitive models | done; every port has its pin and I/O standard, checked against the pin plan, the package database and the documents' tables | `make check-constraints` |
| Top-level testbench | every scenario passes on both variants in the CI run at d27c6c1 (32 runs, 16 a variant, with the stub self-test and the planted-cell check; 26 runs measured the latency) | `make test-top` |
| Fixed latency | 1,118 output bit times from the first bit of the reference lane to the last output bit, the same on every run, both variants, both PLL edges, every resync and reset; 1,138 (or 1,142 with `half`) from a lane at the early window edge, against the 1,152 limit; from simulation with the primitive models | `make test-top`, doc/specification.rst |
| Lane-to-lane skew | 0 ps in phase, 260 ps with the right side 260 ps behind, 521 ps ahead (limit one word, 8.33 ns); simulation | `make test-top` |
| Planted faults | 4 rows (one in the constraints), all caught | tests/faults/table.csv, `make faults` |
| CI | `.ci/run` on a clean clone of c5c56d9 with an empty HOME: 18 targets passed, 0 failed, about 15 min while a place-and-route run shared the machine | `.ci/run` |
| Place and route, variant B | every clock met on seed 1 at d27c6c1 (core 76.10 MHz, word_left 126.76 MHz, word_right 120.71 MHz), every crossing inside its bound, bitstream packed, 71% of the logic cells | runs/pnr_b_seed1_d27c6c1.md |
| Place and route, variant A | every clock met on seed 1 at d27c6c1 (core 75.54 MHz, word_left 125.33 MHz, word_right 132.22 MHz), every crossing inside its bound, bitstream packed, 86% of the logic cells; placed with HeAP by hand because the static placer of the committed flow did not converge | runs/pnr_a_seed1_d27c6c1.md |

## Known issues

Each item is a missed target, an unchecked figure, a part not built or a weakness, with its reason.

1. **Place and route of variant A.** The static placer that `flow/nextpnr.sh` names did not converge on variant A at 86% of the logic cells (overlap stuck at COMB 7.5% and RAM 15.1% for 45 minutes), so the run that met every clock used the HeAP placer by hand and `make pnr VARIANT=a` does not reproduce it. Both variants closed on seed 1 only; seeds 2 to 4 are not run, and word_right of B passed by 0.05 ns. The reduction of A's logic (receivers, expansion, packer) or a floorplan are the ways to give the static placer room.
2. **Hold and clock skew are unchecked.** nextpnr-ecp5 prints no hold analysis, and its report leaves out the skew between the core and word clocks. The crossing bounds assume 2.0 ns of skew, the largest offset the divider check can accept. nextpnr reports only the worst path of each clock pair, so that is all `scripts/check_crossings.py` sees.
3. **No floorplan and no locked shell.** The shell is not yet placed once and locked for both variants, and no placement region is used, so the right PLL trim (5 steps) holds only as long as the reference route to the right PLL stays as routed (3.14 to 3.46 ns over the runs so far).
4. **Resources above the customer's estimate.** Variant A synthesizes at d27c6c1 to 49,902 LUT4 and 8,244 CCU2C, about 66,400 LUT4 positions (carry cells counted twice) and 86% of the device's logic cells after packing, against the 48,420 LUTs of the estimate: the sort networks about 34,500 (estimate 21,600), the receivers with their eye scan 732 each (estimate 320), the expansion units about 6,400 (estimate 1,440). Nothing was cut to fit. The sort units keep their lists in registers, so they use no block RAM.
5. **Release runs not done.** Seeds 2 to 4, line coverage, the netlist smoke test, the Icarus four-state run of the whole design (a run reached 7 µs of simulated time in 20 minutes) and the full-length Verilator runs have not been run.
6. **Primitive models.** *G_in* (2 words) and *G_out* (2.25 words) in the latency come from the behavioural models, not the device. `ALIGNWD` slipping CLKDIVF by one edge cycle per rising edge is taken from the model. The DELAYF model loses edges under Verilator for delays longer than one bit (about 83 taps); the eye scan works around it by finding the eye below that, but a lane whose eye lies beyond it is not tested.
7. **Register access right after a host core reset.** The SPI port cannot carry a request sooner than 740 ns after the write that releases the core datapath, so after a host release the first partition read is taken 42 core cycles after the release cycle (arithmetic in doc/interface.rst). The release cycle and the cycle after it are reached only at the power-on release, where the testbench times the read from the start of the divider phase check, which a host cannot see. The power-on releases of the SPI slave and of the bridge are not tested at their first cycle.
8. **Core reset during a frame.** A frame cut by a core datapath reset keeps `blank` = 0 and is marked only by its complemented CRC, so the downstream board must discard frames that fail the check. The marking is shown in simulation only, and a frame cut by a word domain reset or a resync jump carries no such marking.
9. **Receiver after a reset** assumes the delay line is at tap 127; after a lane reset it may not be, and up to about 264 words can be lost before the scan is right. Edge refinement is skipped at the ends of the tap range.
10. **Expansion read margin.** Variant A has no cycle to spare between the expansion reads and the packer; B has one. The expansion table output is the worst core path out of context.
11. **Later change not built.** The packer and the model carry 14-bit discarded-energy fields (tested with the `--sums` layouts), but the accumulators in the sort units are not built and neither variant has been closed with them.
12. **CI time.** `.ci/run` took about 15 min at c5c56d9 while a place-and-route run shared the machine, inside the 20-minute aim but with little room; synthesis of the two variants (about 14 min each under that load) is the longest step.
