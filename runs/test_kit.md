# Board test kit on the RTL, at a386496 and a95e6c8

The top-level testbench takes `+kit=DIR` and then reads nothing but the files of the vector
writer: the 24 input streams `DIR/in/lane_NN.bits`, which it drives bit for bit at their
`time_origin_bits`, and the register writes of the manifest. It runs the bring-up sequence of
doc/test_kit.rst step by step over the SPI port, from the `CLOCK_STATUS` poll to the counter
clear, and writes every output lane from bit time 0 to the end of the tail frames in the stream
format with `time_origin_bits` on the input time base (`out/lane_NN.bits`). At event 2 it starts a
spy capture and reads it back through `SPY_POINTER` and `SPY_DATA` into a spy word file. Bit time 0
sits 1.25 bit times past the reference grid, where the other top-level runs put the first bit of
reference frame 0. The code is in tb/top/kit_io.svh, with a three-line hook in the configuration
block of tb/top/tb_top.sv.

`tb/top/run_kit.py` writes the vectors from tests/cases/kit/rtl_short.yaml (16 events after 110
lead-in frames, a CRC error on lane 4, an idle frame on lane 14, an absent frame on lane 17) or
rtl_long.yaml (1,000 events, lane 5 absent for 8 events, a two-word slip on lane 21, a lost marker
on lane 13, an absent frame on lane 2, CRC error, idle and truncated frames). It runs the
testbench, then the comparer on its dump, which must pass, and on four planted copies, each of
which must fail with its own reason in the report. The spy decoder turns the word file into lane
streams, and each decoded lane of 1,024 bits must occur exactly once in the stream that the vector
writer wrote for it, with its first bit sent within -4 to +164 bit times of the arming write. The
short form reads one spy group (lanes 4 to 7 in A, 20 to 23 in B, where B has no receiver on 22
and 23), the long form all six. Until the vector writer writes `register_writes.txt`, the runner
writes it from `register_writes`, `reference_lane` and `lock_lanes` of manifest.yaml, reformatted
only.

Commands:

    make test-kit-top PYTHON=/usr/bin/python3 JOBS=2           (a386496, again at 7054c80)
    make test-kit-top-long PYTHON=/usr/bin/python3 JOBS=2      (a95e6c8)

| Check | A, 16 events | B, 16 events | A, 1,000 events | B, 1,000 events |
|---|---|---|---|---|
| comparer on the dump | pass, 256 of 256 exact | pass, 256 of 256 exact | pass, 16,000 of 16,000 exact | pass, 16,000 of 16,000 exact |
| latency, skew | 1,118 bit times, 0 | 1,118, 0 | 1,118, 0 | 1,118, 0 |
| one flipped bit (lane 3, middle event, bit 100) | fails, 1 different frame | fails | fails | fails |
| lane 12 shifted by a word and a bit | fails, skew 5 bit times, latency 1,123 | fails | fails | fails |
| missing frame (lane 6, 384 bits of line at 0) | fails, 1 different frame | fails | fails | fails |
| truncated file (lane 9, inside the middle event) | fails, 8 missing frames | fails | fails, 500 missing | fails, 500 missing |
| spy words decoded, one match per lane | 4 lanes, 40 bit times after the write | 4 lanes, 40 | 24 lanes, 40 | 24 lanes, 40 |
| one spy word bit flipped | refused on that lane | refused | refused | refused |
| input stream with a `2` | testbench stops with the line | stops | stops | stops |
| testbench run | 10 s | 9 s | 95 s | 82 s |

Every planted copy made the comparer exit with status 1, and its reasons named only the planted
lane (or the skew and latency that the shift gives). The
comparer calls the missing frame "different", because its missing class covers only events that
the capture does not hold, and a frame deleted from a capture (tried by hand before the planted
form was fixed) shows as 8 different frames and a skew of 384 bit times rather than as one missing
frame. Both fail, as they must.

The lost lanes of the long form were lost and recovered in the RTL. The captured frames carry
`lane_masked` in events 101 and 102 (CRC error), 200 to 247 (lane 5 away for 8 events and
relocked), 500 and 501 (slip), 700 to 703 (lost marker), 804 and 805 (truncated frame) and 900 to
902 (absent frame), the same on both variants. The vector writer leaves `lane_masked`,
`crc_error` and the CRC free in 143 events after a lost alignment, so those frames are compared
on every other bit only.

The hook leaves the other runs as they were: `tb/top/run_top.py --variants a --tests basic
spy_capture core_reset --length ci --jobs 2 --latency 1118` at a95e6c8 passed all 6 runs at 1,118
bit times, the testbench with the include file compiles in Icarus with the four-state monitor, and
the stub build passes a Verilator lint. The other variant, the other scenarios, `make fourstate`
and `make sim-compare` were not run.

`make test-kit-top` took 615 s wall at a386496 and 647 s at 7054c80, both with every check passed,
on the shared machine at a load of about 22 on 15 cores, with `JOBS=2`. Almost all of it is the two Verilator builds of the testbench, because the target builds
its own and does not share those of `test-top`. It runs beside `test-top` in `make test`, whose
1,014 s in the last CI log are the longest step, so the CI wall time should not grow, but a clean
`.ci/run` with the target was not made. The long form took 782 s alone. `make release` was not
run. In a first build the input bits were kept in an array of queues and the header numbers read
with `atoi`, and in Verilator no lane ever locked. Icarus refuses such an array and reads a
negative `time_origin_bits` as 0 through `atoi`. With one queue and an offset per lane, and the
numbers read with `$sscanf`, every lane locked. Which of the two changes mattered in Verilator
was not isolated.

## Register writes file, settle rule and missing frames, at 2f9b3c6 and 976aa8e

The vector writer now writes `register_writes.txt` itself, and `tb/top/run_kit.py` no longer
makes its own copy from manifest.yaml. The runner fails before the build when the file is
missing, and the testbench reads it from the vector directory. The comparer now classes a frame
period in which the output line stays at one level, and a frame that the capture lost, as a
missing frame of its event and names the event. Frames after a lost frame keep the time of their
events, so a deleted frame gives no skew. A fifth planted capture deletes the frame of the middle
event from lane 10. The default settle after a lost alignment became 12 + `GOOD_FRAMES`, which is
14 at the `GOOD_FRAMES` of 2 that both descriptions use, so their vectors are byte for byte those
written at 10cc70b apart from the new file (diff -r of rtl_short and rtl_long before and after).

Commands:

    make test-kit-top PYTHON=/usr/bin/python3 JOBS=2          (2f9b3c6, 770 s; 2b4d7b2 and 976aa8e, 23 and 19 s)
    make test-kit-top-long PYTHON=/usr/bin/python3 JOBS=2     (2b4d7b2 and 976aa8e, 141 and 136 s)
    make test-kit PYTHON=/usr/bin/python3                     (976aa8e, 202 passed in 60 s)

| Planted capture | Before (a386496) | After, short form | After, long form |
|---|---|---|---|
| one flipped bit (lane 3) | 1 different frame | 1 different frame | 1 different frame |
| lane 12 shifted by a word and a bit | skew 5, latency 1,123 | skew 5, latency 1,123 | skew 5, latency 1,123 |
| lane 6 held at 0 for a frame period | 1 different frame | 1 missing frame (event 8) | 1 missing frame (event 500) |
| frame of the middle event deleted (lane 10) | not planted (by hand: 8 different frames, skew 384) | 1 missing frame (event 8), skew 0, latency 1,118 | 1 missing frame (event 500), skew 0, latency 1,118 |
| truncated file (lane 9) | 8 missing frames | 8 missing (events 8 to 15) | 500 missing (events 500 to 999) |

Every run gave these lines on both variants, with every frame of the unplanted dump exact,
latency 1,118 bit times and skew 0. The later runs reused the testbench builds of the run at
2f9b3c6, because the RTL and the testbench did not change, so their times are the simulations and
the Python steps only. After 2f9b3c6 the comparer gained the start from the most common event and
the limit of 8 lost frames in one place (2b4d7b2), and a linear search for the nearest pair of good
frames (976aa8e). The first form followed the frames at the
start of a capture wherever their crossing numbers led, so a capture that starts on another
crossing sequence failed, which three black-box tests showed before the change.

The settle rule was not run on the RTL at a `GOOD_FRAMES` other than 2. Its figure comes from the
HUNT time-out of the specification and is checked against the model only
(`test_settle_at_good_frames_15`, where 14 settle frames leave event 17 expected masked).
`.ci/run` and `make release` were not run.
