# Lost lanes on both sides, at ee4f133

The relock scenarios `lane_phase_jump` and `lane_reset_relock` measure lane 5, on the left side.
From commit ee4f133 they also run on the last lane of the right side, lane 23 in variant A and
lane 21 in variant B (which has no receiver on lanes 22 and 23), and a phase step can land inside
a frame. The timed lane reset and the lane stop have right-side forms on the same lanes. The figures below are from the full
top-level run at ee4f133,
`tb/top/run_top.py --selftest --variants a b --length ci --build build/top --latency 1118 --jobs 4`
(the command of `make test-top` with four jobs), with the receiver `rtl/part/link_rx.sv` of that
commit. The relock bound is the specification's at that commit (`RELOCK_BOUND_WORDS` in
`tb/top/top_scenario.py`), 5,391 words after a lane reset and 6,170 after a loss of lock. A
change of the receiver's acquisition will move both the times and the bound, so they must be
measured again with it.

The run took 58 min with the machine shared (load average about 45 on 15 cores), most of it in
the ten Verilator builds. All 29 scenarios, 42 runs a variant, ended as follows: the stub
self-test passed, 80 runs passed, the 4 runs of `spy_rearm` failed as their listed miss
(`runs/spy_rearm.md`), and the latency was 1,118 bit times on all 78 runs that measure it.

Every run in the table passed: the lane was masked until its first delivered event and exact from then
on, every other lane was exact in every event, and the latency was 1,118 bit times with 0 ps of
skew between output lanes. Each lane carries 60 ps of edge jitter. The relock time is the
testbench's `RELOCK` line, from the release of the receiver reset (lane reset) or from the first
bit of the frame whose marker the receiver misses (phase step) to the write of the first
delivered cell into the elastic buffer.

| Scenario and run | Case | Lane A / B | A (words) | B (words) | Bound (words) |
|---|---|---|---:|---:|---:|
| `lane_reset_relock` | lane reset, closure at tap 0 | 5 / 5 | 4,607 | 4,511 | 5,391 |
| `lane_reset_relock_right` | the same | 23 / 21 | 4,511 | 4,703 | 5,391 |
| `lane_phase_jump_closure` | step of 0.5 bit between frames, rescan | 5 / 5 | 4,334 | 4,430 | 6,170 |
| `lane_phase_jump_right_closure` | the same | 23 / 21 | 4,334 | 4,334 | 6,170 |
| `lane_phase_jump_eye` | step of 0.6 bit between frames, HUNT at the old tap | 5 / 5 | 398 | 302 | 6,170 |
| `lane_phase_jump_right_eye` | the same | 23 / 21 | 302 | 302 | 6,170 |
| `lane_phase_jump_mid_frame_closure_left` | step of 0.5 bit at frame bit 200, rescan | 5 / 5 | 4,430 | 4,814 | 6,170 |
| `lane_phase_jump_mid_frame_closure_right` | the same | 23 / 21 | 4,526 | 4,430 | 6,170 |
| `lane_phase_jump_mid_frame_eye_left` | step of 0.6 bit at frame bit 200, HUNT | 5 / 5 | 398 | 302 | 6,170 |
| `lane_phase_jump_mid_frame_eye_right` | the same | 23 / 21 | 494 | 302 | 6,170 |

The longest lane reset took 4,703 words (87% of its bound) and the longest loss of lock 4,814
words (78%). The times differ by whole frames between lanes and variants, because each lane's
jitter and cell data differ and a judged tap costs two or three frames. The specification's
table at 7baa39d gives 4,416 words for the lane reset of lane 5 in B, one frame less than
today's 4,511.

```
b/lane_phase_jump_mid_frame_closure_left:
RELOCK lane 5: clean signal at 145928.1 ns, left LOCKED at 145987.5 ns, first delivered cell written at 186045.8 ns, 4814.1 words (50.15 events), bound 6170 words
b/lane_reset_relock_right:
RELOCK lane 21: clean signal at 147637.5 ns, left LOCKED at 147645.8 ns, first delivered cell written at 186829.2 ns, 4703.0 words (48.99 events), bound 5391 words
```

A step inside a frame leaves the marker of that frame good, so the lane stays LOCKED through it.
The cells before the step are delivered as sent, the cells after it are sampled at the new phase,
and the CRC fails at the frame end. With a step of 0.6 bit the sampling point stays in the eye
and slips by one bit, and the next marker is found one bit later in HUNT. With half a bit it lies
in the closure, HUNT gives no good frame for 8 frames, and the lane scans again. In the event of
the stepped frame the testbench leaves free the fields of every bin that takes a cell of the
lane from the step on, and the status flags, and compares everything else. Compared in full,
that event of `lane_phase_jump_mid_frame_closure_left` in A (event 180, the same binary with the
care mask of that event set to the whole frame) fails in the status (`crc_error`) and in the
payload of output lanes 5 and 6 only, which shows that the step does reach the bins of that event
and that the rest of the compare is live:

```
ERROR event 180 differs: status 0010, expected 0000 on lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15; payload on lanes 5 (bit 80) 6 (bit 16);
```
 The relock counts from
the next frame, as the specification defines it. From the step itself it is 46 words longer.

The right-side forms of the other lost-lane scenarios passed too: `lane_reset_first_word_right`
(a timed `LANE_RESET_HI` release of lanes 22 and 23 in A, 20 and 21 in B, with the first word of
a frame sampled in the first word cycle after the receiver leaves reset) and `lane_stop_right`
(lane 23 or 21 stops inside a cell for four events and later sends a frame cut inside its CRC,
with its CRC error and lock loss counted on that lane only).

Not tested: the 39 and 87 tap brackets of the bound, a lane with its eye above tap 83 (the DELAYF
model loses edges there), steps inside the marker or the crossing number, and lanes other than 5,
21 and 23 (each side runs its lanes from one word clock and one receiver design).

## Again with the final receiver and delay-line model, at 1fb6258

The figures above were taken before the marker search resumed after a false candidate and before
the DELAYF model kept every edge above one bit of delay. The CI run at 1fb6258 (`.ci/run` on a
clean clone, `make test-top`) ran every lost-lane scenario again on both variants, and all passed
with every other lane exact and 1,118 bit times. Relock time in words, from the clean signal (the
next frame for a step inside a frame) to the first delivered cell, as each run's `RELOCK` line
gives it:

| Case | Lane A / B | A | B | Bound |
|---|---|---:|---:|---:|
| lane reset, left | 5 / 5 | 4,895 | 4,703 | 5,391 |
| lane reset, right | 23 / 21 | 4,895 | 4,991 | 5,391 |
| half-bit step between frames, left | 5 / 5 | 4,622 | 4,814 | 6,170 |
| half-bit step between frames, right | 23 / 21 | 4,622 | 4,718 | 6,170 |
| 0.6-bit step between frames, left | 5 / 5 | 398 | 302 | 6,170 |
| 0.6-bit step between frames, right | 23 / 21 | 302 | 302 | 6,170 |
| half-bit step inside a frame, left | 5 / 5 | 4,814 | 5,198 | 6,170 |
| half-bit step inside a frame, right | 23 / 21 | 4,718 | 4,910 | 6,170 |
| 0.6-bit step inside a frame, left | 5 / 5 | 398 | 302 | 6,170 |
| 0.6-bit step inside a frame, right | 23 / 21 | 494 | 302 | 6,170 |
| marker pattern in every cell byte, half-bit step | 5 / 5 | 8,654 | 8,654 | 32,582 |
| marker pattern drifting a word per frame, half-bit step | 5 / 5 | 8,942 | 8,942 | 32,582 |
| marker pattern drifting, 0.6-bit step | 5 / 5 | 5,390 | 5,390 | 32,582 |

The marker cases use the bound for any cell data. Every figure is inside its bound.

## Marginal old tap, eye brackets and the top of the sweep, at 236d640

Two receiver changes move the relock. The upper edge of a best run that reaches tap 120 is now
refined at taps 124 and 122 or 126 like any other edge (a6831d6), which adds up to two judged
taps to a scan whose best run reaches the top of the sweep. And the second failed frame in
probation since the scan or the last lock now sends the lane back to the scan (236d640). Before
that, an old tap that passed only some frames could keep the lane in HUNT and probation without
end. The specification's bound for that case is 7,130 words with `GOOD_FRAMES` = 2, and 288 words
more for each further good frame (7,418 with 3).

The testbench can now fail one frame in *N* of a lane while its delay line is inside a tap range
(`marginal` action of `tb/top/top_scenario.py`, a flipped cell bit, so the marker stays and the
CRC fails). `lane_marginal_tap` steps lane 5 by 0.6 bit, which leaves the old tap 42 in the eye,
and fails every third frame at taps 34 to 48 with `GOOD_FRAMES` = 3, so the old tap never gives
three good frames in a row. `lane_reset_brackets` resets lane 5 without jitter, with the closure
near tap 48.6 (`bracket_39`, a 39-tap move to the chosen tap 89, the longest that a tap judged in
two frames allows) and near tap 4.9 (`bracket_87`, the scan's longest move of 82 taps, from tap 86
to tap 4, and a 40-tap move to tap 46). No scan moves the delay line more than 82 taps to a
judged tap, so the 87-tap bracket itself is out of reach (derivation in the specification).

Command: `tb/top/run_top.py --variants a b --length ci --build build/top_new --jobs 4 --latency 1118
--tests eye_high lane_marginal_tap lane_reset_brackets lane_phase_jump lane_reset_relock
lane_phase_jump_right lane_reset_relock_right lane_phase_jump_mid_frame lane_marker_relock crc_errors`,
with the receiver of 236d640. All 40 runs passed and the latency was 1,118 bit times on all of
them. The column "before" is the same command on the receiver of cd06d69 (`build/top_old`, only
`eye_high`, `lane_marginal_tap` and `lane_phase_jump`) or, where that was not run, the record at
1fb6258 above. Relock times in words, from the clean signal to the first delivered cell:

| Case | Lane A / B | A before | A | B before | B | Bound |
|---|---|---:|---:|---:|---:|---:|
| lane reset, left | 5 / 5 | 4,895 | 4,703 | 4,703 | 4,703 | 5,391 |
| lane reset, right | 23 / 21 | 4,895 | 4,895 | 4,991 | 4,799 | 5,391 |
| half-bit step between frames, left | 5 / 5 | 4,622 | 5,006 | 4,814 | 5,006 | 6,170 |
| half-bit step between frames, right | 23 / 21 | 4,622 | 5,198 | 4,718 | 4,910 | 6,170 |
| 0.6-bit step between frames, left | 5 / 5 | 398 | 398 | 302 | 302 | 6,170 |
| 0.6-bit step between frames, right | 23 / 21 | 302 | 302 | 302 | 302 | 6,170 |
| half-bit step inside a frame, left | 5 / 5 | 4,814 | 5,102 | 5,198 | 5,390 | 6,170 |
| half-bit step inside a frame, right | 23 / 21 | 4,718 | 5,198 | 4,910 | 4,622 | 6,170 |
| 0.6-bit step inside a frame, left | 5 / 5 | 398 | 398 | 302 | 302 | 6,170 |
| 0.6-bit step inside a frame, right | 23 / 21 | 494 | 494 | 302 | 302 | 6,170 |
| marker pattern in every cell byte, half-bit step | 5 / 5 | 8,654 | 9,614 | 8,654 | 9,230 | 32,582 |
| marker pattern drifting, half-bit step | 5 / 5 | 8,942 | 9,326 | 8,942 | 9,230 | 32,582 |
| marker pattern drifting, 0.6-bit step | 5 / 5 | 5,390 | 5,390 | 5,390 | 5,390 | 32,582 |
| marginal old tap, `GOOD_FRAMES` = 3 | 5 / 5 | never | 5,582 | never | 4,814 | 7,418 |
| lane reset, 39-tap move to the chosen tap | 5 / 5 | | 4,415 | | 4,607 | 5,391 |
| lane reset, 82-tap move to an edge tap | 5 / 5 | | 4,415 | | 4,415 | 5,391 |

The half-bit steps now relock two to six frames later, except the right step inside a frame in B,
three frames earlier. Their best run goes from tap 48 to the top of the sweep, so taps 124 and 122
are now judged before the lower edge, and each run's jitter and cell data change which other taps
pass. The longest loss of lock is 5,390 words (87% of 6,170), the longest lane reset 4,895
words (91% of 5,391).

With the receiver of cd06d69, `lane_marginal_tap` failed on both variants: lane 5 went from HUNT
to probation at tap 42 and stayed there for the rest of the run.

```
[145196 ns] lane 5 receiver HUNT tap 42
[151579 ns] lane 5 receiver PROBATION tap 42
RELOCK events: 82 in the window, 82 with the lane masked, first delivered event -1
[219883 ns] ERROR relocking lane not delivered again within its window
```

With 236d640 the lane judged tap 42 bad twice in probation, scanned from tap 0 and relocked at tap
81 (A), outside the marginal taps:

```
[151579 ns] lane 5 receiver PROBATION tap 42
[157179 ns] lane 5 tap 0 judged
[188388 ns] lane 5 receiver SCAN_CENTER tap 50
[191579 ns] lane 5 receiver LOCKED tap 81
RELOCK lane 5: clean signal at 145128.3 ns, left LOCKED at 145204.2 ns, first delivered cell written at 191645.8 ns, 5582.1 words (58.15 events), bound 7418 words
```

In `bracket_39` (A) tap 50 was judged at 181,996 ns and the lane entered probation at the chosen
tap 89 at 183,562 ns, two frames on. In `bracket_87` tap 86 was judged at 178,796 ns, tap 4 at
180,396 ns (two frames, because tap 86 failed where the phase window passed, early in its frame)
and probation at tap 46 began at 183,562 ns, three frames after tap 6. The relock check is live:
the `bracket_39` run of A, given a bound of 4,414 words (`+relock_bound=4414` ahead of the
scenario's arguments), fails with `relock of lane 5 took 4415.0 words, over the bound of 4414`.

The CI form of the whole top-level testbench also passed at 236d640 (`tb/top/run_top.py
--selftest --variants a b --length ci --build build/top --latency 1118 --jobs 4`, the command of
`make test-top` with four jobs): the stub self-test, all 106 runs (53 a variant) and a latency of
1,118 bit times on all 100 runs that measure it. `make test-rx`, `make lint` and `make ooc-rx`
passed at the same commit.

Not tested: a marginal tap range that covers the middle of the new eye (the bound then does not
hold, as the specification states), a marginal tap with one failed frame in `GOOD_FRAMES` + 1 or
more (the lane then stays locked with CRC errors), and the marginal case after a lane reset. The
long forms of the other lost-lane scenarios were not run with this receiver.

The long forms of the new scenarios (`--length long`, 300 events, other cell data; the same
command with `--length long --tests eye_high lane_marginal_tap lane_reset_brackets`) passed at
236d640 on both variants, all 12 runs at 1,118 bit times, with the same taps in `eye_high` and
these relock times (A / B, words): `lane_marginal_tap` 4,814 / 5,102 against 7,418, and both
`lane_reset_brackets` runs 4,415 / 4,415 against 5,391.
