# Icarus and Verilator disagreement on the reference lane arrival

The four-state run at cf5bd9c measured the reference lane of `basic` on variant A at arrival 58
with `half` 1 (STATUS 01b0, crossing phase 1) in Icarus, where every Verilator run of the same
stimulus gives arrival 57 with `half` 0 (STATUS 0030).

## Cause

Both simulators were traced on `basic`, variant A, with the clock edges, the reset sequencer, the
lane 0 receiver and the slot-zero pulse printed to the femtosecond. The first difference is the
first core clock edge, one reference period later in Verilator. The sequencer's events follow the
core clock, and the core clock rises on the other parity of reference edges:

| Event | Icarus | Verilator |
|---|---:|---:|
| PLL start flag set (edge 40) | 987,500.000 ps | 987,500.000 ps |
| first core clock edge | 987,500.000 ps | 1,012,500.000 ps |
| `stop_left` asserted | 1,654,166.672 ps | 1,662,500.000 ps |
| `rst_core_n` released | 3,154,166.672 ps | 3,162,500.000 ps |
| core rising edges after 6,062,500 ps | 6,070,833 and 6,087,500 ps | 6,062,500 and 6,079,166 ps |

`sim/ecp5/EHXPLLL.v` sets its `running` flag with a blocking assignment in the process that counts
reference edges, and a second process on the same reference edge starts the vco when it finds the
flag set. Icarus ran the counting process first and started the vco on edge 40. Verilator ran the
vco process first, found the flag still clear and started the vco on edge 41. One
reference period is one and a half core cycles, so the core clock met the other parity of
reference edges, which moved the crossing phase and with it the arrival and `half`. The delays,
the timescales and the clock periods were the same in both (every model and testbench file is
1ps/1fs, the RTL has none and inherits it from the models in Icarus and from `--timescale` in
Verilator).

## Fix

`running` and the measured `period` are assigned nonblocking, so the vco process reads the value
from before the edge in both simulators and the vco starts on the edge after edge
`LOCK_CYCLES + ALIGN_EDGE`, where Verilator started it before. No RTL changed. With the fix, the
Verilator trace is the same as before it, and the Icarus trace gives the same events at the same
femtosecond as Verilator over the first 11.7 µs (power-on, divider check, releases, the first lane
scan steps), apart from the X-to-0 changes at time zero that only a four-state simulator shows.

## Check

`make sim-compare` (`tb/top/sim_compare.py`, in `make release`) runs `basic` and both runs of
`word_boundary` with `+startup_only` in Verilator and in Icarus on both variants, stops each run
once the resync is done, and fails on any difference in arrival or `half`, on a missing line, a
build that leaves a source without a time unit in Icarus, a crash or a time-out. It also builds
Verilator with a copy of the PLL model that starts the vco one reference edge early and fails
unless that run of `basic` gives another arrival or `half`.

## Results

Reference lane 0, arrival and `half` after the resync. Verilator from `sim_compare.py` (and
`make test-top`), Icarus after the fix from `make fourstate-a`, `-b` and from the Icarus runs that
`sim_compare.py` started, all with the sources of e798f5f.

| Run | Verilator | Icarus before the fix | Icarus after the fix |
|---|---|---|---|
| `basic`, A | 57, half 0 (STATUS 0030) | 58, half 1 (STATUS 01b0, four-state run at cf5bd9c) | 57, half 0 (STATUS 0030) |
| `basic`, B | 57, half 0 | not recorded | 57, half 0 (STATUS 0030) |
| `word_boundary` after, A | 57, half 0 | not run | 57, half 0 |
| `word_boundary` before, A | 56, half 0 | not run | **57**, half 0, the run fails its expected arrival |
| `basic`, A, Verilator with the vco one reference edge early | 58, half 1 (STATUS 01b0, crossing phase 1) | | |

    [54280 ns] reference lane 0 arrival 56, crossing phase 2, XING_TRIM 0     (Verilator)
    [59000 ns] reference lane 0 arrival 57, crossing phase 2, XING_TRIM 0     (Icarus)
    [59000 ns] ERROR reference lane arrival 57, the moved inputs should give 56

`make test-top` (run as `tb/top/run_top.py --selftest --variants a b --length ci --latency 1118
--jobs 2`) passed every run on both variants, 1,118 bit times on all 54 latency runs, as before
the fix. `make test-shell` passed (Icarus power-on cases, the PLL phase test in both simulators, gearing
and host port); the core clock now rises on reference edges of parity 1 with `ALIGN_EDGE` 0 and
of parity 0 with `ALIGN_EDGE` 1, the reverse of Icarus before the fix, so both parities stay
covered. The planted `basic` run was built by the script's `build_planted` and run by hand with the
plusargs of the script. The four-state runs passed on both variants after the fix (no unknown output over 100 events,
the planted unknown on `spi_miso` caught). Their power-on ends at 3,162 ns, 8.3 ns later than at
cf5bd9c, because the vco now starts on the later edge in Icarus too.

## Open

`word_boundary` before still differs, and every Icarus run of variant A reports all lanes locked
one status poll (4.72 µs) later than Verilator, while variant B locks at the same time. The lane
scans step the delay line through taps 88 to 120, more than one bit of delay, and Verilator
leaves each of those taps 0.6 µs after it starts judging it, against 1.37 µs for the taps below. The DELAYF model
assigns its output with an intra-assignment delay, whose input Verilator takes at the end of the
delay and Icarus at its start, so above one bit the two simulators feed the receivers different
data. A different centre tap moves the sampling point of a lane placed near a bit edge, which
`word_boundary` before is. That is the likely cause; the Icarus taps were not traced. The check
stays in and fails on that run until the DELAYF model agrees in both simulators.

`make sim-compare` was not run end to end. Its first run was stopped after its Icarus run of
`basic` A reached the one-hour time-out of that version (an Icarus start-up took over an hour with
the machine at a load of 40 to 60), so the default time-out is now three hours. The Icarus runs of
`word_boundary` A were left to finish and are the figures above, and variant B `word_boundary` was
not run in Icarus. The script was then run on `word_boundary` of variant A with `--plant`, with
those two Icarus logs taken as they were in place of running vvp again (the Verilator runs and
the planted build ran). It failed as it should on the run that differs:

    FAIL sim-compare/a/word_boundary_before: Verilator arrival 56, half 0 (crossing phase 0, STATUS 0030), Icarus arrival 57, half 0 (crossing phase 0, STATUS 0030)
    PASS sim-compare/a/word_boundary_after: arrival 57, half 0 (crossing phase 0, STATUS 0030) in both
    PASS sim-compare/plant/a/word_boundary_before: the vco started one reference edge early is caught, arrival 57, half 1 (crossing phase 1, STATUS 01b0) against arrival 56, half 0 (crossing phase 0, STATUS 0030)
    sim-compare: 1 failed
IDDRX2F draws `$random` for an edge inside its setup or hold window, which the two simulators draw
differently. No run was seen to hit that window, but it is not excluded.
