# seafloor-tpg

FPGA prototype of the binning-and-sorting partition of a calorimeter trigger ASIC, on an
LFE5U-85F (speed grade 8, CABGA554). Per event (800 ns), 24 module links at 480 Mb/s bring 48
seven-bit cell energies each. Every cell is routed through a fixed map into a projective bin, each
bin is ranked by a truncating Batcher odd-even merge network down to its budget, the kept cells'
local identifiers are expanded into 13-bit global addresses through double-banked tables, and up
to 280 cells go out on 16 lanes at a fixed latency. Two variants (A: 24 modules into 24 bins of 8
to 120 cells; B: 20 modules into 28 bins of 4 to 96 cells) are built from one parameterized source
over one fixed shell.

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
    make test-top-long        # long top-level runs, the longest 1,000 events
    make maps                 # regenerate maps and packages (only if the inputs' content changed)

`make test` runs the lint of every unit in Verilator, Icarus and yosys, the generator, model,
constraint, timing, shell placement and fault-runner tests, every unit testbench, the top-level
testbench on both variants, synthesis and nextpnr packing of both variants, and the planted
faults. It ends with a line `ci: N passed, M failed`. `make release` runs `pnr-seeds`,
`coverage`, `netlist-smoke-a`, `netlist-smoke-b`, `fourstate-a`, `fourstate-b` and
`test-top-long`.

@@STATUS@@

@@RELEASE@@

## Known issues

Each item is a missed target, an unchecked figure, a part not built or a weakness, with its reason.

@@KNOWN@@
