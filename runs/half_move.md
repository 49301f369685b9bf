# Move of half alone, at a76b3dd

The scenario `half_move` moves `half` alone in traffic. After the start-up resync on lane 0, the
host changes one setting that moves the rounded arrival *b* by 3 words, moves `SLOT_OFFSET` with
it, and resyncs at slot 20 of event 177. The new slot zero word then lies one word after the old
one (half 0 to 1) or one word before it (half 1 to 0). The runs that go from 1 to 0 start the
reference one period later, so that the start-up resync takes half 1. Every lane keeps its
arrival inside the window, because slot zero does not move.

| Run | Setting | `SLOT_OFFSET` | *b* | half |
|---|---|---:|---:|---|
| `rise` | `REF_LANE` 1, three words after lane 0 | 0 to 1 | +3 | 0 to 1 |
| `fall` | `REF_LANE` 1 | 0 to 2 | +3 | 1 to 0 |
| `rise_trim` | `XING_TRIM` 0 to 3 | 0 to -2 | -3 | 0 to 1 |
| `fall_trim` | `XING_TRIM` 0 to 3 | 0 to -1 | -3 | 1 to 0 |

The testbench reads `half` in `STATUS` before and after the resync and asserts on the event timing
unit that the load came after slot 47 with its slot-zero pulse kept and loaded slot 0. On every
output lane the stream from the start of the frame of event 178 on the old grid to the end of
event 180 on the new grid must consist of whole frames at the old or new position of their own
event, frames with their CRC complemented, and zeros. Its order is then compared with the
specification's: event 178 whole on the old grid, zeros, and every frame from the next frame start
of the new grid whole. Events 179 and 180 are blank, and from event 181 on every frame must
match the model one word later (0 to 1) or earlier (1 to 0).

Commands, each variant on its own (`--variants b` likewise):

    tb/top/run_top.py --selftest --variants a --length ci --jobs 3 --latency 1118        (309b99b)
    tb/top/run_top.py --variants a --length long --tests half_move grid_move word_reset_partial \
      --jobs 2 --latency 1118 --build build/top/long                                     (309b99b)
    tb/top/run_top.py --variants a --length ci --tests half_move --jobs 2 --latency 1118  (a76b3dd)
    tb/top/run_top.py --variants a --length long --tests half_move --jobs 2 --latency 1118 \
      --build build/top/long                                                             (a76b3dd)

| Run | A, 16 events | B, 16 events | A, 60 events | B, 60 events |
|---|---|---|---|---|
| `half_move_rise`, `half_move_rise_trim` | listed miss | listed miss | listed miss | listed miss |
| `half_move_fall`, `half_move_fall_trim` | pass | pass | pass | pass |
| `grid_move` (2 runs) | pass | pass | pass | pass |
| `word_reset_partial` (2 runs) | pass | pass | pass | pass |
| every other CI run (309b99b) | pass | pass | | |

At 309b99b, without the trim runs, the CI set passed on both variants with 1,118 bit times on all
63 runs that measure the latency, and the stub self-test passed. The slot counter went from 47 to
0 with its pulse in every half move, and both routes gave the same output:

```
[152396 ns] resync load 5.2 words from its nominal slot 47: slot 47 to 0, slot-zero pulse 1, half 0 to 1
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 whole on the old grid, 388 zero bits, 180 whole on the new grid
[152396 ns] resync load 4.2 words from its nominal slot 47: slot 47 to 0, slot-zero pulse 1, half 1 to 0
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 whole on the old grid, 380 zero bits, 180 whole on the new grid
```

The moves from 1 to 0 match the specification. In the moves from 0 to 1 every frame is whole or
zero and every frame after the move is exact one word later, but all 16 output lanes of both
variants send 388 zero bits after event 178 and start again with event 180. The specification
has them start again at the next frame start of the new position, 4 bits later, with the blank
frame of event 179. `read_pointer` sets its hold in the word that ends the old frame (position
0) without testing the next read target. With half going from 0 to 1 that target is already
position 0 of the new grid, and the hold is released only when the target next reaches 0, a
frame later. The released read side (`tests/cases/read_pointer/released.sv`) has the same hold
logic. No frame with data is lost, but the downstream board sees one more all-zero frame than
specified. Both runs stay in as listed misses, whose `miss_error` accepts only this error line:

```
ERROR event 178 differs: half move on lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 (178 whole on the old grid, 388 zero bits, 180 whole on the new grid, where the specification gives 178 whole on the old grid, 4 zero bits, 179 whole on the new grid, 180 whole on the new grid);
```

## Planted fault

A copy of `rtl/part/read_pointer.sv` with `step_moved = half != half_previous;` replaced by
`step_moved = 1'b0;` ignores the change of `half` while counting. It was built in place of the
committed file for one run of each variant (`tb/top/run_top.py --variants a --length ci --tests
half_move --jobs 2 --latency 1118 --build build/scratch/planted/top --replace
build/scratch/planted/read_pointer.sv`, at a76b3dd). All four runs failed on both variants, the
0 to 1 runs as failures beyond their listed miss. `grid_move` passed with the same copy at
309b99b, because no move of slot zero changes `half`.

```
FAIL top/a/half_move_rise (fails beyond its listed miss; ... half move on lanes 0 2 4 5 8 9 13 15 (the frame of event 178 on the old grid is neither whole nor marked (first wrong bit 64)) ...
FAIL top/a/half_move_fall (... half move on lanes 0 2 3 4 6 7 10 11 13 15 (the frame of event 178 on the old grid is neither whole nor marked (first wrong bit 60)) ...
FAIL top/b/half_move_rise (fails beyond its listed miss; ... half move on lanes 0 (the frame of event 178 on the old grid is neither whole nor marked (first wrong bit 73)) ...
FAIL top/b/half_move_fall (... half move on lanes 0 (the frame of event 178 on the old grid is neither whole nor marked (first wrong bit 69)) ...
```

The trim runs failed with the same lines.

## Not checked

The half change always reaches the read side about 16 words into the frame on the wire, because
the load is always at slot 47. A resync that moves slot zero and changes `half` at once, a half
move during a word domain reset or with the right word clock behind, and runs in Icarus or on
the gate netlist were not made. The testbench compiles in Icarus (fourstate build) but the
scenario was run in Verilator only. The resync watch reads the event timing unit, so the
scenario fails on a build without the design hierarchy.

# Resume at the next frame start, at 51d8c0a

## Cause and fix

From `half` 0 to 1 the new position 0 is the word right after the last nibble of the old frame.
`read_pointer` set its hold in that last nibble and ended it only in a word whose next target was
0, so the hold, which began on the new position 0, ran for a whole frame. Ending the hold one word
later was not enough on its own, because `out_buffer` registered `count_valid` with the hold
folded in as its read-valid flag, so a blank word also threw away the byte read for the next one.

The hold now lasts up to and including the first word at position 0 in which `regrid` is low and
the target steps on by one (71e5b27, 51d8c0a), so it ends on the position register and not on the
next target. The buffers take the hold as a separate `blank` input that zeros the word but keeps
the read, and `read_valid` follows `count_valid` alone. After a long hold (a grid move, or `half`
1 to 0) the output is the same as before, since the position 0 word that the old read-valid flag
blanked is now blanked by the hold. The hold looks at `regrid` one word later than before, which no
scenario can see, because `regrid` changes within a few words of slot 0 and a frame of the output
grid starts in word 83 or 84 of the count.

The first version (71e5b27) ended the hold at position 0 without looking for a move in that word.
A reload or half change landing there would have resumed in mid-frame, where the released read side
held again. No scenario makes that, and the top-level runs passed with it, but the check against
the released read side below found it, and 51d8c0a keeps holding on a move in that word.

The count values 94, 95, 0 and 1 that the move decision compares the count with in a reset or
reload word are now flags loaded from the next count, like the two targets, so the decision no
longer starts at `word_count`.

## Top level

Commands, each on an export of the commit:

    tb/top/run_top.py --variants a b --length ci --jobs 2 --latency 1118
    tb/top/run_top.py --variants a b --length long --tests half_move grid_move word_reset_partial \
      --jobs 2 --latency 1118

| Run | a76b3dd, A and B | 71e5b27, A and B, 16 and 60 events | 51d8c0a, A and B, 16 events | 51d8c0a, A and B, 60 events |
|---|---|---|---|---|
| `half_move_rise`, `half_move_rise_trim` | listed miss | pass | pass | pass |
| `half_move_fall`, `half_move_fall_trim` | pass | pass | pass | pass |
| `grid_move` (2 runs) | pass | pass | pass | pass |
| `word_reset_partial` (2 runs) | pass | pass | pass | pass |
| every other CI run | pass | pass | pass | |

At 71e5b27 the CI set passed on both variants, 69 runs each with no listed miss, and all 130
latency runs measured 1,118 bit times (42 min wall time beside other work). The 16 long runs passed
with 1,118 bit times on every one, each comparing 960 frames of 60 events (7 min).
At 51d8c0a the same runs passed again: 69 CI runs a variant with no listed miss, 1,118 bit times
on all 130 latency runs (47 min), and the 16 long runs at 1,118 bit times (7 min).
Every lane of the 0 to 1 moves follows the specification, and the 1 to 0 moves are as before:

```
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 whole on the old grid, 4 zero bits, 179 whole on the new grid, 180 whole on the new grid
HALF event 178, lanes 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15: 178 whole on the old grid, 380 zero bits, 180 whole on the new grid
```

## Proofs

`make prove-read-pointer` proves `read_pointer` and one `out_buffer` equal to a reference read
side (`tests/cases/read_pointer/reference.sv`) that computes the target from the next count as the
released read side did, with the new hold and blank rule. The frame memory is replaced by one that
returns a fixed function of its address (both nibbles nonzero), so `tx_word` is compared without
memory state. The pair is built twice, with the partition's `READ_WORD` of 82 and with 4, which puts
a frame end a few words after the first reload, so that a hold and its release lie within the base
case. The reference computes its target in 8 bits, since 7 bits wrap for a `READ_WORD` of 4.

`make prove-read-side-released` proves the same pair equal to the read side of release 2.1 (its
read pointer from `tests/cases/read_side_released/released.sv` and its output buffer with the hold
folded into `count_valid`) on `position` and `tx_word`, with two cases assumed away: a hold that
begins on a word whose target is position 0, and `regrid` changing between the word before a held
position 0 and that word. Outside the half move from 0 to 1 the read side therefore sends exactly
what it sent before. The released read pointer computes in 7 bits, so this pair is built with
`READ_WORD` 82 only.

At 95385ef both proofs closed at induction length 3, and their planted copies (`planted.sed`,
`step_moved = 1'b0`) gave counterexamples at length 4. Copies planted by hand gave these results:

| Copy | `prove-read-pointer` | `prove-read-side-released` |
|---|---|---|
| `step_moved = 1'b0` (planted.sed) | counterexample, length 4 | counterexample, length 4 |
| old hold rule, `holding <= regrid \|\| target != '0` | counterexample, length 7 (b364263) | |
| hold ends without the move check (the RTL of 71e5b27) | counterexample, length 7 | undecided at 12 |
| `count_one` loaded from count 1 instead of 0 | counterexample, length 4 (b364263) | |
| `out_buffer`, `read_valid <= count_valid && !blank` | counterexample, length 8 (b364263) | |
| `out_buffer`, `blank` left out of the zero condition | counterexample, length 7 (b364263) | |

With `READ_WORD` 82 alone the hold and blank copies were left undecided at length 12, because the
first frame end after a reload lies about 80 words out, which is why the second pair was added to
`prove-read-pointer`. The reference of b364263 had the same hold as the RTL of 71e5b27, so that
proof passed on it. The comparison with the released read side first needed the rule that a side
never holds while it finishes a frame, which both miters now carry as a proven invariant.

## Out of context

`make ooc-read-side` places one word domain's read side (word counter, read pointer and the eight
output buffers of a side) alone at 120 MHz on seeds 1 to 3, once with the buffers and once with the
position and holding flag ending in flops. The limit is 160 MHz.

| Build | before (e588ced, RTL of 965c1da) | 71e5b27 (run at b364263) | 51d8c0a (run at 95385ef) |
|---|---|---|---|
| with buffers, MHz | 183.32, 183.39, 181.52 | 183.39, 183.12, 183.39 | 183.42, 181.49, 184.37 |
| position into flops, MHz | 193.80, 213.36, 207.73 | 252.91, 225.12, 241.66 | 233.32, 221.63, 240.85 |
| worst path without buffers | `word_count` or `half_previous` into `position` or `finishing`, 6 to 7 LUT steps | count flag or `half` into `position`, 5 LUT steps | `reload`, `half_previous` or `half` into `position`, 5 LUT steps |
| cells without buffers | 88 LUT4, 48 FF | 86 LUT4, 52 FF | 87 LUT4, 52 FF |

With the buffers every seed is limited by the block RAM output into `tx_word` (4.44 ns of cell
delay), before and after. The full device was not placed and routed, so the 6.85 ns position path
of B on seeds 2 and 4 has no new figure.

## Not checked

`make lint-rx lint-backend lint-partition test-rx` and `make test-partition-late-lanes` (its
Verilator builds with 2 jobs instead of 4) passed on an export of 95385ef, and before on the RTL of
71e5b27.

The other scenarios' output is covered by their own comparisons with the model and by
`prove-read-side-released`, not compared bit for bit with a simulation of the previous RTL. The
gaps listed in the first record remain: no resync that moves slot zero and changes `half` at once,
no half move during a word domain reset or with one word clock behind the other, and no run in
Icarus or on the gate netlist. No scenario lands a reload or half change in the last held word, so
the move check added at 51d8c0a is shown by the proofs only. Place and route of either variant and
`make test` as a whole were not run.
