# Rescan from probation in the model, at f3b6319

Since 236d640 the receiver sends a lane back to the scan from tap 0 on the second failed frame in
probation since the last scan or lock. The model did not. It restarted the good-frame count on
every failed frame in probation and went to HUNT on a lost marker, so it delivered the lane again
from the third frame after the second failure, while the receiver was still scanning. No earlier
scenario failed two frames in probation outside a relock window or quiet frames, so no run showed
the difference (`lane_marginal_tap` fails them inside its relock window).

The model now counts the failed frames in probation as the receiver does and, on the second, holds
the lane in SCAN for 19 frames, the fewest in which the scan can judge its 19 taps (derivation in
the specification, receiver in the model). HUNT then takes the next frame. The count is cleared by
a lock and by 8 frames of HUNT without a good frame, after which the receiver times out and scans.
The scan after a reset or a HUNT time-out is still folded into HUNT, as before.

The new top-level scenario `probation_rescan` ends the lock of lane 5 with a CRC error at event
180 and fails two frames in probation, by CRC at events 182 and 184 (`crc`) or by lost markers at
events 181 and 183 with a frame taken by HUNT between them (`marker`). Frames are compared in full
up to the model's relock at event 206 (`crc`) or 205 (`marker`) and in a relock window after it.
`MASKED_EVENTS` of lane 5 is read at event 190, during the scan, and `CRC_ERRORS` and
`LOCK_LOSSES` at event 260.

## Runs

| Run | Command | Result |
|---|---|---|
| model tests | `PYTHON=/usr/bin/python3 make test-model` at 5f1451e | 127 passed (116 unchanged, 11 new) |
| new model tests on the model of main | the same tests on a copy of main | 9 of 11 fail, the two without a rescan pass |
| scenario files of every other run | `top_scenario.py` of f3b6319 and of main, all 69 runs a variant, both variants, CI and long form | all 276 file sets byte for byte the same |
| top level, CI set | `tb/top/run_top.py --variants a b --length ci --jobs 2 --latency 1118`, started at ecc6d61 (top_scenario.py became that of f3b6319 while the scenarios were written, which gives the same files) | 134 runs pass, the 4 `half_move` runs from `half` 0 to 1 are their listed misses, 1,118 bit times on all 130 latency runs, exit 0 |
| `probation_rescan`, CI | `tb/top/run_top.py --variants a b --tests probation_rescan --length ci --jobs 2 --latency 1118` at 6a658dc (code of f3b6319) | all four runs pass, 1,118 bit times, 7 min with the builds |
| `probation_rescan`, long | the same with `--length long` | all four runs pass, 300 events each, 1,118 bit times |
| `probation_rescan`, line coverage of A | `tb/top/run_top.py --coverage --variants a --tests probation_rescan --length ci --jobs 2 --latency 1118`, `verilator_coverage --annotate` | both runs pass; `marker` counts the rescan on a second missed marker in `link_rx` (the `if (missed)` branch after a missed head, count 1), which the release coverage at 0575d7c left uncovered; `crc` counts the branch after a failed frame end |
| `probation_rescan` with the old model | the scenario and simulation steps of `run_top.py` on the default-parameter binaries of the CI set (same RTL and testbench), with `model/tpg_model.py` of main and the `SCAN_FRAMES` constant that places the window | all four CI runs fail |

Relock times from the first failed frame to the first delivered cell, in words (bound 7,130, the
specification's bound for a marginal old tap). The receiver judged 19 taps in every run and locked
at tap 36 in A and 38 in B.

| Run | A CI | B CI | A long | B long | First delivered event, CI (model) |
|---|---:|---:|---:|---:|---|
| `crc` | 4,526 | 4,526 | 4,334 | 4,430 | 227 (206) |
| `marker` | 4,334 | 4,334 | 4,142 | 4,238 | 225 (205) |

Before and after, CI form, both variants alike:

| Run | Old model | New model |
|---|---|---|
| `crc` | FAIL: events 187 to 205 differ, `MASKED_EVENTS` 8 against 6 | PASS, no event differs |
| `marker` | FAIL: events 186 to 204 differ, `MASKED_EVENTS` 8 against 5 | PASS, no event differs |

```
a/probation_rescan_crc, old model:
[155863 ns] ERROR register 00a5 = 8, expected 6 to 6
[219883 ns] ERROR event 187 differs: status 0100, expected 0000 on lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15; payload on lanes 3 (bit 182) 4 (bit 359) 5 (bit 17) 6 (bit 23);
events with differences: 187 188 189 190 191 192 193 194 195 196 197 198 199 200 201 202 203 204 205
PARTIAL 304 frames differ from the expected frame and pass the CRC
b/probation_rescan_marker, old model:
[155863 ns] ERROR register 00a5 = 8, expected 5 to 5
[219883 ns] ERROR event 186 differs: status 0100, expected 0000 on lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15; payload on lanes 6 (bit 193) 7 (bit 151) 8 (bit 16);
a/probation_rescan_crc, new model:
compared 1600 frames of 100 events (0 expected cut by a core reset), 0 events with differences
RELOCK events: 53 in the window, 21 with the lane masked, first delivered event 227
RELOCK lane 5: clean signal at 145112.7 ns, left LOCKED at 145970.8 ns, first delivered cell written at 182829.2 ns, 4526.0 words (47.15 events), bound 7130 words
```

The check that refuses a HUNT frame with a marker pattern was seen to fail: with the pattern put at
frame bit 20 of the zeroed frame, the scenario build stops with `lane 5 frame 181 carries a marker
pattern that HUNT would track`.

## Not checked

The 19 frames are a lower bound from the receiver's structure, not a measured minimum. In these
runs the lane was delivered 40 to 43 frames after the second failure, against 22 in the model. No run failed a frame in probation after a lane reset or after a HUNT
time-out, and no run cleared the count by the HUNT time-out in the receiver (the model tests cover
it). The new scenario was not run in Icarus or on the gate netlist, and the coverage of the whole
testbench was not measured again, so the release figure still counts the rescan on a second
missed marker as uncovered.
