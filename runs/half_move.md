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
