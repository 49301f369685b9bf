# IDDRX2F window from the speed 8 database

The input lane budget assumed a 200 ps sampling window for the IDDRX2F, and the simulation model
used 60 ps of setup and 60 ps of hold. The speed 8 timing database of Project Trellis gives the
IDDRX2F a DI setup of 284 ps and a hold of 98 ps against the rising ECLK edge (entry
`IOLOGIC:MODE=IDDRX2F`, the same in all three figures). The model now uses those figures
(cdaa60f) on both edges, and `doc/timing_budgets.rst` derives the input margin from them: 207 ps
on each side of the sampling point, against 298 ps with the assumed window. The sides are equal
because the scan centres the sampling edge in the range that setup and hold leave, which puts it
93 ps after the middle of the data eye.

| Budget margin | Before | After | Changed rows |
|---|---:|---:|---|
| input lanes, each side of the sampling point | 298 ps | 207 ps | IDDRX2F setup 284 ps and hold 98 ps in place of the 200 ps window |
| output lanes, skew | 4,533 ps | 4,527 ps | ODDRX2F (973 to 977 ps) and LVDS output buffer (957 to 959 ps) spreads, 300 ps of edge clock tree skew kept assumed |
| reference toggle to the core | 0.73 ns | 0.73 ns | slice flop setup 0 ps (`SLOGICB`), 0.5 ns of jitter kept assumed |
| SPI MOSI and CS_N setup | 6.5 ns | 5.5 ns | LVCMOS33 input buffer 0.970 ns |
| SPI MISO at the host | 7.7 ns | 4.5 ns | LVCMOS33 SCK input buffer 0.970 ns and MISO output buffer 2.193 ns |

nextpnr gives the I/O buffer cell no delay, so the SPI buffers had been in no figure. The database
has no entry for the DELAYF, the PLL, DCCA, ECLKSYNCB, CLKDIVF or any global or edge clock
routing (its cells are the I/O logic modes, I/O buffers by standard, slice, block RAM and
multiplier, and its interconnect is the general routing only), so the tap, the clock trees, the
clock jitter and the drift stay assumed.

In taps of 25 ps the window is 15.3 taps, from 11.4 taps below a closure to 3.9 above it, so an
eye is 68 taps (78 with the old model) and its middle lies 3.7 taps lower against the closure.
Every scenario that had been placed by hand against the old window moved:

- `eye_high` kept its lane phases from the old window, so its eyes no longer reached the top of
  the sweep and every expected tap was off. With the old expectations both variants failed
  (`lane 3: eye scan chose tap 83, expected 85 to 87`, `lane 5: eye scan chose tap 85, expected
  87 to 90`). The scenario now places each lane by its closure, and `tb/top/top_scenario.py`
  derives the expected tap from the model's `SETUP_PS` and `HOLD_PS` and the DELAYF `TAP_PS`,
  read from the model files (5ea5927). The closures were chosen so that the eyes again end at
  taps 121, 124, 125 and 127 or run past 127.
- `word_boundary` before failed on both variants (`reference lane arrival 57, the moved inputs
  should give 56`). Input shifts run by hand put the step from arrival 57 to 56 between 2,190
  and 2,210 ps on both variants (2,060 to 2,090 ps before), so the runs now use 2,160 and
  2,240 ps.
- The 0.6-bit steps that should leave the old tap in the eye put it less than a tap from the
  new closure's window, inside the lane's 60 ps of jitter, and every such run scanned again
  (4,622 to 5,102 words in place of 302 to 494). The steps are now 0.7 bit, about 9 taps clear,
  and those runs relock in HUNT at the old tap as before (c9ecbd5 and the table below).
- The gearing testbench expected an eye of 70 to 84 taps centred on the bit. It now takes the
  width and the centre from the model's parameters (68.1 taps, the next bit edge 949 ps after
  the sampling edge). A model copy whose hold check used the setup time failed it (`FAIL: eye
  width 60 taps, expected an eye with edges of about 68.1 taps`).

The model's `$random` inside the window was replaced first by a hash of a count of ECLK events
(cdaa60f). `test-iddr-window` (a sweep of data edges from 400 ps before to 200 ps after the
sampling edge, run in both simulators) showed that this still differed in 56 of 152 drawn bits,
because Icarus counts the initial value of ECLK as an event and Verilator does not. The drawn bit
is now a hash of the time of its sampling edge (dd615e6), and all 152 bits are the same in both
simulators. The `$random` model differs in 78 of them.

## Relock after a lane reset

The wider window covers both acquisition taps 0 and 8 when the closure lies between taps 4.1
and 11.4 (1.7 and 13.8 with 60 ps of jitter), so acquisition fails twice. The specification's
relock bounds assume one failed acquisition, which holds only for a closure under 8 taps. The
lane resets with their closure near tap 2.3 (with jitter) or 4.9 (without) now acquire at tap 16
(`lane 5 tap 0 judged`, `tap 8 judged`, `tap 16 judged`, then the sweep from tap 0). The extra attempt costs 4 frames, and the centre move is one frame shorter. Whether
a run ends inside the bound then depends on the frames in which the searches find the marker,
and those depend on the bits drawn inside the window:

| Run | Lane | A, count draw (95d396f) | A, time draw (dd615e6) | B, count draw | B, time draw | Bound |
|---|---|---:|---:|---:|---:|---:|
| `lane_reset_relock` | 5 | 5,471 | 5,279 | 5,567 | 5,375 | 5,391 |
| `lane_reset_relock_right` | 23 / 21 | 5,567 | 5,375 | 5,375 | 5,279 | 5,391 |
| `lane_reset_brackets_bracket_87` | 5 | 5,375 | 5,183 | 5,567 | 5,183 | 5,391 |

With the committed model every run is inside the bound, by 16 words at least. With the count
draw four runs were over it by up to 176 words and were listed as misses (95d396f); the misses
were taken out again when they passed (ae78fd2). The bound is therefore not shown to hold for the
database window. The lane reset, loss-of-lock and marginal-tap bounds must be derived again for a
closure wider than 8 taps (up to three failed acquisitions with 60 ps of jitter), or the
acquisition taps spaced beyond the closure, which is a change of `rtl/part/link_rx.sv` and was
not made. With a 68-tap eye `lane_reset_brackets` no longer reaches its 39-tap move to the chosen
tap or its 82-tap move of the scan (33 and 66 taps now).

## Runs

CI form, after: `tb/top/run_top.py --selftest --variants a b --length ci --build build/top_full
--jobs 2 --latency 1118` at dd615e6, every scenario of both variants. The stub self-test passed,
the latency was 1,118 bit times on all 130 latency runs, the four `half_move_rise` runs failed as
their listed miss, and every other run passed. The four lane-reset runs of the table above were
reported as "listed miss passes", because the misses of 95d396f were still listed; their own
verdicts were PASS, and ae78fd2 takes the misses out without changing any scenario file. Before:
the `make test-top` step of `.ci/run` on a clean clone of 8b4126d, whose models and RTL are those
of the branch point. Relock times are from each run's `RELOCK` line.

| Run | A before | A after | B before | B after |
|---|---|---|---|---|
| `drift` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `eye_high_ends` | pass, taps 82 86 88 82 85 88 | pass, taps 87 91 93 87 91 93 | pass, taps 82 86 88 82 85 88 | pass, taps 87 91 93 87 91 93 |
| `eye_high_high_centre` | pass, taps 86 86 | pass, taps 91 91 | pass, taps 86 86 | pass, taps 91 91 |
| `eye_high_top` | pass, taps 94 90 | pass, taps 95 94 | pass, taps 94 90 | pass, taps 95 94 |
| `lane_marginal_tap` | pass, 5,582 words | pass, 5,486 words | pass, 4,814 words | pass, 4,814 words |
| `lane_marker_relock_drift` | pass, 9,326 words | pass, 4,814 words | pass, 9,230 words | pass, 4,718 words |
| `lane_marker_relock_drift_eye` | pass, 5,390 words | pass, 5,390 words | pass, 5,390 words | pass, 5,390 words |
| `lane_marker_relock_fixed` | pass, 9,614 words | pass, 4,814 words | pass, 9,230 words | pass, 4,814 words |
| `lane_phase_jump_closure` | pass, 5,006 words | pass, 4,718 words | pass, 5,006 words | pass, 4,718 words |
| `lane_phase_jump_eye` | pass, 398 words | pass, 398 words | pass, 302 words | pass, 302 words |
| `lane_phase_jump_mid_frame_closure_left` | pass, 5,102 words | pass, 4,718 words | pass, 5,390 words | pass, 4,718 words |
| `lane_phase_jump_mid_frame_closure_right` | pass, 5,198 words | pass, 4,910 words | pass, 4,622 words | pass, 4,718 words |
| `lane_phase_jump_mid_frame_eye_left` | pass, 398 words | pass, 398 words | pass, 302 words | pass, 302 words |
| `lane_phase_jump_mid_frame_eye_right` | pass, 494 words | pass, 494 words | pass, 302 words | pass, 302 words |
| `lane_phase_jump_right_closure` | pass, 5,198 words | pass, 4,622 words | pass, 4,910 words | pass, 4,814 words |
| `lane_phase_jump_right_eye` | pass, 302 words | pass, 302 words | pass, 302 words | pass, 302 words |
| `lane_reset_brackets_bracket_39` | pass, 4,415 words | pass, 4,127 words | pass, 4,607 words | pass, 4,127 words |
| `lane_reset_brackets_bracket_87` | pass, 4,415 words | pass, 5,183 words | pass, 4,415 words | pass, 5,183 words |
| `lane_reset_first_word` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `lane_reset_first_word_right` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `lane_reset_relock` | pass, 4,703 words | pass, 5,279 words | pass, 4,703 words | pass, 5,375 words |
| `lane_reset_relock_right` | pass, 4,895 words | pass, 5,375 words | pass, 4,799 words | pass, 5,279 words |
| `lane_stop` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `lane_stop_right` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `window_edges` | pass, early edge 1138 | pass, early edge 1138 | pass, early edge 1138 | pass, early edge 1138 |
| `window_edges_half` | pass, early edge 1142 | pass, early edge 1142 | pass, early edge 1142 | pass, early edge 1142 |
| `word_boundary_after` | pass, arrival 57 | pass, arrival 57 | pass, arrival 57 | pass, arrival 57 |
| `word_boundary_before` | pass, arrival 56 | pass, arrival 56 | pass, arrival 56 | pass, arrival 56 |

The eye taps are those of lanes 3, 4, 5, 16, 17 and 18 (`ends`) or 3 and 16. Each lies within
1.5 taps of the middle that the scenario derives, on both variants. The marker-pattern relocks
fell from 9,230 to 9,614 words to 4,718 to 4,814, far inside their bound of 32,582; why the
search at the old tap ends so much sooner was not traced.

Long form, after: `tb/top/run_top.py --variants a b --length long --build build/top_long --jobs 2
--latency 1118 --tests` with the focused scenarios (`eye_high`, `lane_marginal_tap`,
`lane_phase_jump`, its `_mid_frame` and `_right` forms, `lane_reset_brackets`,
`lane_reset_first_word` and its right form, `lane_reset_relock` and its right form, `lane_stop`
and its right form, `lane_marker_relock`, `word_boundary`, `window_edges`, `window_edges_half`,
`drift`) at dd615e6. Every testbench verdict was PASS and the latency 1,118 bit times on all 56
latency runs; the same four lane-reset runs were reported as "listed miss passes" for the reason
above. Before: `make test-top-long` in `make release` at 0575d7c (runs/release_0575d7c.md).

| Run | A before | A after | B before | B after |
|---|---|---|---|---|
| `drift` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `eye_high_ends` | pass, taps 82 86 88 82 85 88 | pass, taps 87 91 93 87 91 93 | pass, taps 82 86 88 82 85 88 | pass, taps 87 91 93 87 91 93 |
| `eye_high_high_centre` | pass, taps 86 86 | pass, taps 91 91 | pass, taps 86 86 | pass, taps 91 91 |
| `eye_high_top` | pass, taps 94 90 | pass, taps 95 94 | pass, taps 94 90 | pass, taps 95 94 |
| `lane_marginal_tap` | pass, 4,814 words | pass, 4,910 words | pass, 5,102 words | pass, 4,910 words |
| `lane_marker_relock_drift` | pass, 9,422 words | pass, 4,814 words | pass, 9,230 words | pass, 4,814 words |
| `lane_marker_relock_drift_eye` | pass, 5,390 words | pass, 5,390 words | pass, 5,390 words | pass, 5,390 words |
| `lane_marker_relock_fixed` | pass, 9,038 words | pass, 4,814 words | pass, 9,038 words | pass, 4,814 words |
| `lane_phase_jump_closure` | pass, 5,006 words | pass, 4,814 words | pass, 5,006 words | pass, 4,814 words |
| `lane_phase_jump_eye` | pass, 398 words | pass, 398 words | pass, 302 words | pass, 302 words |
| `lane_phase_jump_mid_frame_closure_left` | pass, 5,390 words | pass, 4,718 words | pass, 5,102 words | pass, 4,718 words |
| `lane_phase_jump_mid_frame_closure_right` | pass, 5,294 words | pass, 4,910 words | pass, 5,486 words | pass, 4,718 words |
| `lane_phase_jump_mid_frame_eye_left` | pass, 494 words | pass, 494 words | pass, 494 words | pass, 494 words |
| `lane_phase_jump_mid_frame_eye_right` | pass, 302 words | pass, 302 words | pass, 398 words | pass, 398 words |
| `lane_phase_jump_right_closure` | pass, 5,198 words | pass, 4,622 words | pass, 5,294 words | pass, 4,814 words |
| `lane_phase_jump_right_eye` | pass, 302 words | pass, 302 words | pass, 302 words | pass, 302 words |
| `lane_reset_brackets_bracket_39` | pass, 4,415 words | pass, 4,127 words | pass, 4,415 words | pass, 4,127 words |
| `lane_reset_brackets_bracket_87` | pass, 4,415 words | pass, 5,183 words | pass, 4,415 words | pass, 5,183 words |
| `lane_reset_first_word` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `lane_reset_first_word_right` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `lane_reset_relock` | pass, 4,799 words | pass, 5,279 words | pass, 4,799 words | pass, 5,375 words |
| `lane_reset_relock_right` | pass, 4,895 words | pass, 5,375 words | pass, 4,895 words | pass, 5,279 words |
| `lane_stop` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `lane_stop_right` | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times | pass, 1118 bit times |
| `window_edges` | pass, early edge 1138 | pass, early edge 1138 | pass, early edge 1138 | pass, early edge 1138 |
| `window_edges_half` | pass, early edge 1142 | pass, early edge 1142 | pass, early edge 1142 | pass, early edge 1142 |
| `word_boundary_after` | pass, arrival 57 | pass, arrival 57 | pass, arrival 57 | pass, arrival 57 |
| `word_boundary_before` | pass, arrival 56 | pass, arrival 56 | pass, arrival 56 | pass, arrival 56 |

## Simulator agreement

`make sim-compare` (`tb/top/sim_compare.py --variants a b --tests basic word_boundary --jobs 4
--plant`) ran at dd615e6 on a machine at a load of 12 to 23. Each Icarus start-up took 38 to 55
min.

    PASS sim-compare/a/basic: arrival 57, half 0 (crossing phase 0, STATUS 0030) in both
    PASS sim-compare/a/word_boundary_after: arrival 57, half 0 (crossing phase 0, STATUS 0030) in both
    PASS sim-compare/a/word_boundary_before: arrival 56, half 0 (crossing phase 0, STATUS 0030) in both

    PASS sim-compare/b/basic: arrival 57, half 0 (crossing phase 0, STATUS 0030) in both
    PASS sim-compare/b/word_boundary_before: arrival 56, half 0 (crossing phase 0, STATUS 0030) in both
    PASS sim-compare/b/word_boundary_after: arrival 57, half 0 (crossing phase 0, STATUS 0030) in both
    PASS sim-compare/plant/a/basic: the vco started one reference edge early is caught, arrival 58, half 1 (crossing phase 1, STATUS 01b0) against arrival 57, half 0 (crossing phase 0, STATUS 0030)
    sim-compare: all passed

The target ended with exit status 0 after 98 min. It compares arrival and `half` only, not the
taps that each lane chose.

`make test-shell` passed at ae78fd2 (`test-iddr-window`, the gearing testbench with the eye of
68 taps from taps 24 to 91, `test-delayf`, the power-on cases and the PLL phase test).

## Not run

`make test` as a whole, the coverage, gate netlist and four-state runs, and the long forms of the
scenarios outside the focused set were not run with the new window. The relock bounds were not
derived again (see above). `half_move_rise` and its trim form stayed the listed misses that they
were. The sampling window of the falling ECLK edge is not in the database and is taken equal to
that of the rising edge.
