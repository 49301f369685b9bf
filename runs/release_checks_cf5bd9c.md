# Release checks at cf5bd9c

The RTL at cf5bd9c is that of ae04a3e. Four release checks were run on it: line coverage of the
RTL by the top-level testbench, the basic scenario on the synthesized netlist of each variant, a
four-state run of the whole design in Icarus, and the long top-level runs. The machine was shared
(load 5 to 42 on 15 cores), and the checks used at most four cores, so the times below are upper
figures.

| Check | Command | Result | Wall time |
|---|---|---|---|
| Line coverage | `make coverage RELEASE_JOBS=1` | 91.0% of 1,329 lines after 31 lines are left out, 89.0% of 1,360 before; every scenario passed | 26 min (five of ten builds found up to date), 67 min for a first run |
| Netlist smoke, A | `make netlist-smoke VARIANT=a` | basic passes, 640 frames, latency 1,118 bit times | 10.4 min after synthesis |
| Netlist smoke, B | `make netlist-smoke VARIANT=b` | basic passes, 640 frames, latency 1,118 bit times | 9.0 min after synthesis |
| Four-state, A | `make fourstate VARIANT=a` (run by hand, same commands) | no X or Z on `tx_p` or `spi_miso` over 100 events | 34 min at load 25 |
| Four-state, B | `make fourstate-b` | no X or Z over 100 events, planted X caught | 16 min |
| Long runs | `run_top.py --variants a b --length long --jobs 1` | 32 runs pass, 1,118 bit times on all 26 latency runs | 34 min |

Synthesis (`make synth`) took 8.3 min for A and 7.7 min for B.

## Line coverage

Every top-level scenario ran on both variants with Verilator `--coverage-line`, and the 32
coverage files were merged with `verilator_coverage --write-info`. The table of files and the list
of every uncovered group with its reason are in `coverage_cf5bd9c.md`, written by
`scripts/coverage_report.py` from the reasons in `scripts/coverage_reasons.yaml`.

| Figure | Lines | Covered | Percent |
|---|---:|---:|---:|
| All line points of rtl/ | 1,360 | 1,210 | 89.0 |
| Without constant functions and return-ended case items | 1,329 | 1,210 | 91.0 |

Two kinds of line point cannot be counted by any simulation, and the report leaves them out. The
constant functions of `bin_sort`, `packer` and `sort_network` (26 lines) run during elaboration
only. Case items that end in `return` inside a function (`mod3` of `event_timing`, `hold` of
`link_rx`, 5 lines) run, but Verilator 5.046 never counts them. A 30-line module with the same
case once as `return` items and once as assignments to the function name gave 0 against 100 calls
for the first form and 38, 31 and 31 for the second. The script leaves a group out only when every
line of it lies inside a function, or every line holds a `return`.

The remaining 119 uncovered lines come from scenarios that do not exist yet and from unreachable
encodings:

| Missing case | Lines |
|---|---:|
| Spy capture and readout, spy and unknown shell registers, partition acknowledge time-out | 28 |
| Right pll lock lost after power-on, or locked later than the left | 18 |
| Eye scan: best run at the top of the tap range, middle pass | 37 |
| Lane lost during the sweep, after the acquisition found its phase | 4 |
| Core reset while a partition access waits for its acknowledge | 4 |
| Register read-back: SLOT_OFFSET, XING_TRIM, LANE_RESET_HI, SLOT_XING, EVENT_COUNT, SWAP_EVENT, SHELL_ID, RESET; writes of SLOT_OFFSET, XING_TRIM, lanes 16 to 23 of LANE_RESET, GOOD_FRAMES = 1 | 16 |
| Resync asked during a measure, or with the reference lane lost before its measure | 2 |
| Two `bin_sort` starts more than 48 cycles apart | 2 |
| Unused state encodings (event timing, receiver, sequencer) and the empty crossbar stage loop | 8 |

Continuous assignments and instances carry no line point in Verilator, so combinational logic written with `assign` (the crossbar and the packer field selects, for example) is not in the figure. A line counts as covered when any of its points is hit, so an `if` whose `else` on the same line is never taken still counts.

By reading of `link_rx`, the middle pass needs a coarse sweep from tap 0 to the top in one run
without a failing tap, which 128 taps of 25 ps cannot give against a 2.08 ns bit. This was not
proved.

## Netlist smoke test

`tb/netlist/write_netlist.tcl` reads the json of `make synth` and writes it as Verilog (87 MB for
A). The right pll trim of the netlist is set back from 5 steps to 0, because the simulation has no
reference route to the right pll, and the top-level testbench runs the RTL at 0 steps as well. The
testbench gives its top a `RIGHT_PHASE_STEPS` parameter, which the netlist top has lost, so the
script declares it again, unused.

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C | `common_sim.vh` and `ccu2c_sim.vh` of the installed yosys (`yosys-config --datdir`/ecp5) |
| EHXPLLL, DCCA, ECLKSYNCB, CLKDIVF, DELAYF, IDDRX2F, ODDRX2F | sim/ecp5 |
| DP16KD | tb/netlist/DP16KD.v (the installed `cells_sim.v` has it as a black box) |

The DP16KD model covers the configurations that synth_ecp5 writes (widths 9 and 18 on both ports
with READBEFOREWRITE, and 36 as a pseudo dual port) and stops on any other. The expansion tables
are its only initialized instances, so the passing compare checks its init layout.

| Build | C++ optimization | Verilator build | Simulation of basic (172 us) |
|---|---|---|---|
| First try, variant A | -O2 | over 60 min (timed out, the binary linked after 69 min) | 18.8 s |
| `make netlist-smoke`, A | -O0 | 561 s (375 s conversion, 119 s C++, 5.8 GB) | 59 s |
| `make netlist-smoke`, B | -O0 | 485 s (5.0 GB) | 41 s |

A copy of the B netlist with bit 3 flipped in the first 16 words of one expansion table (both
banks) failed: "event 170 differs: payload on lanes 0 (bit 92) 1 (bit 100)".

The netlist is simulated without delays (no SDF, and synthesis only, not the routed design), and
only the basic scenario runs on it.

## Four-state run

`tb/fourstate/fourstate_monitor.sv` runs beside `tb_top` in Icarus with the basic scenario. The
power-on sequence ends when the sequencer reports done and `rst_por_core_n`, `rst_core_n`,
`rst_word_left_n` and `rst_word_right_n` are all high (3,154 ns). From then on, every change of
`tx_p` or `spi_miso` is checked for X and Z for 100 event periods (to 83,154 ns). The pll lock time
of the models was not shortened, because the full power-on takes under a minute in Icarus.

    [3154 ns] power-on sequence over, outputs watched for 100 events
    [47200 ns] lanes locked 3ff3ff
    [70800 ns] resync done: STATUS 01b0, half 1, crossing phase 1
    fourstate: 9886 checks from 3154 ns to 83154 ns, 29 SPI transfers, 0 of 16 output lanes without an edge
    PASS fourstate: no unknown value on tx_p or spi_miso over 100 events after power-on

Both variants passed. With `+fourstate_fault` an X is forced on `spi_miso` for 10 ns, and the run
failed ("ERROR unknown output after a change"). The run covers lock and resync and about 12 events
of aligned traffic. It has no host reset in it, and frames are not compared in Icarus.

Icarus measures the reference lane one word later than Verilator (arrival 58 against 57, half 1
against 0, on variant A), so the two simulators do not agree on the same RTL and stimulus. The
cause was not found.

## Long runs

The long basic run went from 400 to 1,000 compared events, and the testbench now counts core cycles
between the ends of the first and the last compared frame and fails unless every event takes 48.

    compared 16000 frames of 1000 events, 0 events with differences
    RATE 1000 events, 1000 without a difference on any lane, 47952 core cycles for 999 event periods, 1.0000 events per 48 core cycles

| Run | Events | Simulation |
|---|---:|---:|
| basic, A | 1,000 | 26 s |
| basic, B | 1,000 | 28 s |
| longest of the others | 600 (drift) | 18 s |

All 32 long runs passed at 1.0000 events per 48 core cycles. The whole set took 34 min with the ten
builds one after another, which is most of the time. A copy of the testbench that counted the
120 MHz word clock instead of the core clock failed ("3744 core cycles for 39 event periods,
expected 48 each").

`make test-top-long` passes no `--jobs` to `run_top.py`, which then uses every core of the machine.
The runs above used the same command with `--jobs 1`.
