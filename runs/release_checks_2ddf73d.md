# Release checks at 2ddf73d

Every simulation check of the release was run from a clean clone of commit 2ddf73d, each as its
own make target, side by side (`make coverage`, `make netlist-smoke-a`, `make netlist-smoke-b`,
`make fourstate-a`, `make fourstate-b`, `make test-top-long`, with `RELEASE_JOBS=3 JOBS=2`). A
first attempt at a5656d5 failed in every target at the build of the top-level testbench, because
two merged branches declared the same core-edge counter; 2ddf73d renamed one and left the
hierarchy probes out of the gate netlist build. The machine also ran `.ci/run` and two place and
route runs, with a load average of 15 to 48 on 15 cores, so the times are upper figures.

| Check | Result | Wall time |
|---|---|---|
| `make coverage` | 1,255 of 1,381 line points covered (90.9%); 93.0% of 1,350 after the 31 points that no simulation counts are left out; every scenario passed on both variants | 46 min |
| `make netlist-smoke-a` | basic passes on the gate netlist, latency 1,118 bit times, 1.0000 events per 48 core cycles | 30 min with synthesis |
| `make netlist-smoke-b` | the same | 29 min with synthesis |
| `make fourstate-a` | no X or Z on `tx_p` or `spi_miso` from the end of power-on (3,154 ns) to 83,154 ns, 9,888 checks, 29 SPI transfers, every output lane toggling; the run with an X planted on `spi_miso` fails as it must | 44 min |
| `make fourstate-b` | the same, 9,886 checks | 39 min |
| `make test-top-long` | 60 runs pass, latency 1,118 bit times on all 54 latency runs; basic compares 16,000 frames of 1,000 events on each variant with no difference, 47,952 core cycles for 999 event periods (1.0000 events per 48 core cycles) | 47 min |

The coverage table, the uncovered groups with their reasons and the left-out groups are in
`coverage_2ddf73d.md`. Two groups of `reg_bridge` (an unknown shell address written or read) had
no recorded reason at 2ddf73d and got one afterwards; the report in `coverage_2ddf73d.md` was
written again from the same merged coverage with the new reasons.

The gate netlist runs on the installed LUT4, flip-flop and carry cell models, the project's models
of the clock and I/O primitives and the project's DP16KD model (`tb/netlist/DP16KD.v`). It is the
synthesized netlist without routing or delays, and only `basic` runs on it. The four-state run
checks the output pins only and compares no frames.

## Not run

Place and route is not part of this record; see the floorplan and seed records.
