# Half move cases, at 674a22a

Three scenarios extend `half_move` to the cases that it left out. Each moves `half` in traffic
with a resync whose load comes at slot 47 of event 179, so the frame on the wire is that of event
178. Every output lane is checked as one stream from the start of event 178 on the old grid to the
end of event 180 on the new one, every later frame is compared with the model at the new position,
and frames that differ from the expected one and pass the CRC are counted and must be zero. The
testbench also asserts the slot counter's load, the slot-zero pulse of the jump's slot 47 and
`half` on both sides of the load.

| Scenario | Runs | What changes beside `half` |
|---|---|---|
| `half_move_regrid` | `rise_later`, `rise_earlier`, `fall_later`, `fall_earlier` | slot zero moves one core cycle, so the counter loads slot 47 or slot 1 |
| `half_move_word_reset` | `left_rise`, `left_fall`, `right_rise`, `right_fall`, `right_fall_after_measure` | the host holds one word domain in reset from 22 events before the jump to 12 after it |
| `half_move_side_phase` | `rise`, `fall` | the right edge clock is 2 steps (521 ps) behind, the largest lag the divider check accepts |

## Slot zero and half at once

| Run | Setting | `SLOT_OFFSET` | Load | half | Output |
|---|---|---:|---:|---|---:|
| `rise_later` | `REF_LANE` 1, three words after lane 0 | 0 | 47 | 0 to 1 | +3 words |
| `rise_earlier` | `REF_LANE` 1 | 0 to 2 | 1 | 0 to 1 | -1 word |
| `fall_later` | `XING_TRIM` 0 to 3 | 0 to -2 | 47 | 1 to 0 | +1 word |
| `fall_earlier` | `XING_TRIM` 0 to 3 | 0 | 1 | 1 to 0 | -3 words |

The specification gives no output stream for this case, so it was derived from the Resync rules.
The frame on the wire at the jump is cut and sent to its end on the old position with its CRC
complemented. The read side takes the change as a grid move and resumes at the first frame start
after it sees `regrid` low, which is cleared at the first slot 0 after the cut frame ends. After a
load of slot 47 that is the second slot 0 of the new grid, after a load of slot 1 the first. Both
give the frame of event 180 on the new grid, and that frame is blank. After the load of slot 47
the crossing number of event 180 is seeded in its own read. After the load of slot 1 the frame
at that position belongs to the stretched last event of the old grid, which reads the frame of
event 180 and seeds the crossing number but was in the pipeline at the jump. The expected stream
is therefore 178 marked on the old grid, zeros, and 180 whole on the new grid.

A first version of the scenario read the sentence "the first event of the new grid is sent with
its data" as applying to that frame and expected event 180 with its data after the load of slot 1.
Both `earlier` runs then failed on both variants with a blank frame of the right crossing number
(first wrong bit 12, the status nibble) on all 16 lanes. The rule that the events in the pipeline
at the jump are sent blank covers that frame, so the scenario was corrected, not the RTL. The
specification would be clearer if it named the first frame sent after a load of slot 1 to 8.

All eight runs pass with the derived stream. The move from 0 to 1 passes here although the move of
`half` alone from 0 to 1 resumes a frame late, because a grid move holds the read side on `regrid`
and not on the read target.

```
[152396 ns] resync load 5.2 words from its nominal slot 47: slot 47 to 47, slot-zero pulse 0, half 0 to 1
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 marked on the old grid, 396 zero bits, 180 whole on the new grid
[152396 ns] resync load 4.2 words from its nominal slot 47: slot 47 to 1, slot-zero pulse 0, half 1 to 0
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 marked on the old grid, 372 zero bits, 180 whole on the new grid
```

## Word domain in reset

The reference lane and the lane that `REF_LANE` moves to lie in the other domain (lanes 12 and 13
for a left reset, lane 0 and the trim for a right reset). The domain in reset does not answer the
measure of the resync, so the resync waits for the 255-cycle time-out and arms the jump 6 cycles
after it. The command therefore lands at slot 0 of event 174, and the load check confirms that the
jump still came at slot 47 of event 179. The read side of the domain in reset keeps its counter,
so every output lane must make the move of `half_move`. The moves from 1 to 0 pass on both sides
and both variants, and the moves from 0 to 1 fail with exactly the error line of `half_move_rise`.

The run `right_fall_after_measure` makes one more measure before the reset, and its resync landed
five events early on both variants:

```
[148063 ns] resync load -475.8 words from its nominal slot 47: slot 47 to 0, slot-zero pulse 1, half 1 to 0
[148063 ns] ERROR half move: no resync load within 8 words of 144986 ns
```

The start-up makes one measure and one resync, so the request level of the arrival handshake is
even when the other runs assert the reset. `sync_snapshot` clears its acknowledge in reset. With
an odd level the acknowledge is cleared away from the request, and the next request toggles back
to the cleared level, so the core reads the domain as answered at once, with every lane invalid,
and the measure ends without its time-out. The arrivals are the same as after a time-out, but the
jump lands in another event, depending on how many measures and resyncs came before the reset.
The run stays as a listed miss fixed by its first error line (`miss_first_error`), because every
later error follows from the early move. The RTL was not changed.

## Right word clock behind

With the right edge clock 521 ps behind, both runs keep the lanes 520.8 ps apart and the latency at
1,118 bit times. The move from 1 to 0 passes on both variants and the move from 0 to 1 fails with
the error line of `half_move_rise`, on all 16 lanes, so both word domains move in the same frame.

## Results

Commands, run at 674a22a on both variants in one call each:

    tb/top/run_top.py --variants a b --length ci --tests half_move half_move_regrid \
      half_move_word_reset half_move_side_phase --jobs 2 --latency 1118 --build build/top/ci
    tb/top/run_top.py --variants a b --length long --tests half_move half_move_regrid \
      half_move_word_reset half_move_side_phase --jobs 2 --latency 1118 --build build/top/long

| Runs | A, CI | B, CI | A, long | B, long |
|---|---|---|---|---|
| `half_move_regrid` (4) | pass | pass | pass | pass |
| `half_move_word_reset_left_fall`, `_right_fall` | pass | pass | pass | pass |
| `half_move_word_reset_left_rise`, `_right_rise` | listed miss | listed miss | listed miss | listed miss |
| `half_move_word_reset_right_fall_after_measure` | listed miss | listed miss | listed miss | listed miss |
| `half_move_side_phase_fall` | pass | pass | pass | pass |
| `half_move_side_phase_rise` | listed miss | listed miss | listed miss | listed miss |
| `half_move` (4, as in runs/half_move.md) | 2 pass, 2 listed misses | 2 pass, 2 listed misses | 2 pass, 2 listed misses | 2 pass, 2 listed misses |

Every run that measures the latency gave 1,118 bit times (30 runs in each form). No frame that
differs from the expected one passed the CRC, except in the `after_measure` runs (32 frames on
each variant, because the move came five events early). The long forms compare 60 events (100 in
`half_move_word_reset`) and end exactly as the CI forms, each listed miss on its own error line.
`make test-top-long` runs every scenario of `tests/cases/top`, so the long forms above are part of
it without a change to the makefile.

The eleven new runs took 84 s of simulation on A and 98 s on B in the CI form, each between 7 and
11 s, with the machine at a load of about 20. They need no build of their own, because
`half_move_side_phase` uses the build of `side_phase` with `RIGHT_PHASE_STEPS` = 2. Spread over the
15 jobs of `make test`, that is about 12 s more wall time for `test-top`. `make test` itself was
not run.

## Planted faults

Two copies were built in place of the committed files for one run of variant A at 8288200
(`tb/top/run_top.py --variants a --length ci --tests half_move_regrid half_move_word_reset --jobs
2 --latency 1118 --build build/scratch/planted/top --replace build/scratch/planted/tx_frame.sv
build/scratch/planted/tpg_partition.sv`):

| Copy | Change | Outcome |
|---|---|---|
| `tx_frame.sv` | `regrid` cleared at the first slot 0 even while the cut frame is still sent | `rise_later` fails, the other three regrid runs pass |
| `tpg_partition.sv` | the arrival snapshot never reset | all four word reset runs fail, the two listed misses beyond their miss |

```
FAIL top/a/half_move_regrid_rise_later (... half move on lanes 0 ... 15 (178 marked on the old grid, 12 zero bits, 179 whole on the new grid, 180 whole on the new grid, where the specification gives 178 marked on the old grid, 396 zero bits, 180 whole on the new grid);
FAIL top/a/half_move_word_reset_right_fall (... half move: no resync load within 8 words of 144986 ns | event 174 differs: ...
```

The early `regrid` changes nothing after a load of slot 1, whose first slot 0 already follows the
cut frame. `fall_later` passed with it as well, and why the read side still resumed at event 180
there was not traced, so only `rise_later` catches this copy.

The guard of the new listed miss was checked the same way. With `miss_first_error` set to end in
144987 ns instead of 144986 ns in a working copy of `half_move_word_reset.yaml`, the
`after_measure` run of variant A was reported as failing beyond its listed miss, and the stub
self-test passed with the changed testbench (`tb/top/run_top.py --selftest --variants a --length
ci --tests half_move_word_reset --jobs 2 --latency 1118 --build build/scratch/firsterror`, at
9538f7f with that edit).

```
FAIL top/a/half_move_word_reset_right_fall_after_measure (fails beyond its listed miss; 13 s; half move: no resync load within 8 words of 144986 ns | ...
```

## Not checked

Loads of slot 9 to 24 resume a frame later and were not made, and neither was a half move with the
right clock ahead, a release of the word domain reset during the move, or any of these runs in
Icarus or on the gate netlist. The reason for the early resync after an odd number of handshakes
was read from the RTL and shown only by the run above, and `make test` and `make release` were not
run.

## Arrival handshake in a word domain reset, at c4ed01c

The early resync of `right_fall_after_measure` had two causes in the handshake. `sync_snapshot`
cleared its acknowledge in the domain reset, so after an odd number of requests the next one read
as answered. And the core toggled its request on every command, so a request that the time-out
had left unanswered was toggled back and also read as answered, at either level, by the second
measure in one reset.

Both are fixed in registers. The snapshot now takes the counter-side reset flop of its domain
(`rst_timing_n`, low only up to the first release after a core power-on reset) as its reset, and
the status reset flop only holds it, so in a host reset it answers nothing and keeps its level. The
word side gains one input on the load enable of the snapshot's 97 flops and no new flop. The
acknowledge and data stay in the block marked `launch` and change only on enabled edges. In
`event_timing` a side's request toggles only when that side has answered its last one, so the next
command waits on a pending request. Every measure and resync in a word domain reset now ends at the
time-out, which the Measure section of the specification states (4deb2ad).

| Run, variant A and B | Before (674a22a) | After (c4ed01c) |
|---|---|---|
| `half_move_word_reset_right_fall_after_measure` | load 475.8 words early, slot 47 of event 174, listed miss | load 4.2 words from nominal slot 47 of event 179, pass |
| the other four `half_move_word_reset` runs | 2 pass, 2 listed misses | unchanged |

```
[152783 ns] resync load 4.2 words from its nominal slot 47: slot 47 to 0, slot-zero pulse 1, half 1 to 0
PASS top/a/half_move_word_reset_right_fall_after_measure (11 s; 1.0000 events per 48 core cycles, latency 1118 bit times, skew 0 ps)
PASS top/b/half_move_word_reset_right_fall_after_measure (7 s; 1.0000 events per 48 core cycles, latency 1118 bit times, skew 0 ps)
```

Its listed-miss entry was taken out of `half_move_word_reset.yaml`.

### Unit bench and proof

`tb_event_timing` now drives its snapshots as the partition does (power-on reset, domain reset as
hold) and measures with the right side in reset at both request levels, twice in one reset, and
with the reset asserted one word after the core takes the command. Each must end after at least
256 core cycles with lane 20 not valid, and the first measure after the release within 16. With
the old snapshot the measure at the odd level ended after 4 cycles, with the old request toggle
both second measures did, and with both the reset after the command as well.

`make prove-snapshot` proves the handshake by k-induction in yosys (induction length 3) with a
model of the core as requester (`tests/cases/sync_snapshot/handshake.sv`). Power-on resets, domain
resets, time-outs and commands come at any cycle, and the two clocks at any ratio. Every answer
that the requester takes must carry the number of its latest request, with one level change in
flight around the loop as the invariant. A copy of the snapshot that clears the acknowledge in a
domain reset gives a stale answer 11 steps from power-on, and a requester that toggles on every
command one at 8 steps. The model is of the requester, not `event_timing` itself, and the proof
ignores the clock relation that the crossing enable keeps.

### Planted copies

The old files, `sync_snapshot.sv`, `event_timing.sv` and `tpg_partition.sv` as on main at cfa4eea,
were put in place with `--replace` for the same scenario on variant A, and the run fails again
with its old first error line:

```
FAIL top/a/half_move_word_reset_right_fall_after_measure (7 s; half move: no resync load within 8 words of 144986 ns | event 174 differs: ...
```

Each half alone was put back in the same way and the run passes with either, because the other
half keeps the request pending through the reset. Only the unit bench and the proof tell each half
apart (`build/planted_snapshot`, old `sync_snapshot.sv` and `tpg_partition.sv`, and
`build/planted_core`, old `event_timing.sv`, both `top: all passed, 2 listed misses`).

### Results

Commands, at c4ed01c:

    tb/top/run_top.py --variants a b --length ci --tests half_move_word_reset --jobs 2 --latency 1118 --build build/top/ci
    tb/top/run_top.py --variants a b --length ci --jobs 3 --latency 1118 --build build/top/ci
    tb/top/run_top.py --variants a --length ci --tests half_move_word_reset --jobs 1 --latency 1118 \
      --build build/planted_old/top --replace build/planted_old/sync_snapshot.sv \
      build/planted_old/event_timing.sv build/planted_old/tpg_partition.sv
    make test-rx lint-rx lint-partition prove-snapshot
    make pack VARIANT=a

| Check | Result |
|---|---|
| top-level CI set, A and B | `top: all passed, 10 listed misses`: 77 pass and 5 listed misses a variant (`half_move_rise`, `half_move_rise_trim`, `half_move_side_phase_rise`, `half_move_word_reset_left_rise`, `_right_rise`), 1,118 bit times on all 156 latency runs, the `crossing_watch` block passing in every run |
| old files in place, A | `right_fall_after_measure` fails on its old first error line |
| `make test-rx` | every bench passes and fails with `+fault` |
| `make prove-snapshot` | proven, both planted copies give a stale answer |
| `make lint-rx`, `make lint-partition` | clean in Verilator, Icarus and yosys, both variants |
| `make pack VARIANT=a` | crossing listing passes with the same counts as in runs/crossing_listing.md (word to core 159 registers a side, 63 listed captures and 96 taking listed launches only); 46,556 TRELLIS_FF and 71,186 TRELLIS_COMB after packing |

The CI set took about 32 minutes with the machine at a load of 12 to 15. Variant B was not packed,
the long forms and `make test` were not run, and no place and route was made, so the word clock
timing of the changed load enable is not measured. The race of a reset that meets a request in
flight is covered by the unit bench and the proof only.

## Every half move at 8e805c9

With the read side of 51d8c0a and the handshake of c4ed01c on main, the listed misses of
`half_move_word_reset` and `half_move_side_phase` were taken out (8e805c9). Every half-move
scenario was then run in the CI form on both variants:

    tb/top/run_top.py --variants a b --length ci --tests half_move half_move_regrid \
      half_move_word_reset half_move_side_phase --jobs 2 --latency 1118 --build build/top/ci

All 30 runs passed with no listed miss (`top: all passed`), with 1,118 bit times on all 30 latency
runs and 521 ps of skew in the `side_phase` runs. Every move from `half` 0 to 1 (`half_move_rise`,
`_rise_trim`, `half_move_word_reset_left_rise`, `_right_rise`, `half_move_side_phase_rise`, each
on A and B) gave the stream of the specification:

```
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 whole on the old grid, 4 zero bits, 179 whole on the new grid, 180 whole on the new grid
```

The long forms, `make test` and the planted copies were not run again at this commit.
