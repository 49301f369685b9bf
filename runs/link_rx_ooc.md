# Link receiver, out-of-context timing

The first full place and route of variant A (nextpnr-ecp5 0.11, static placer, seed 1) routed
the word clocks at 97 MHz (`word_left`) and 89 MHz (`word_right`) against 120 MHz. The worst path
started at a raw word register of a receiver (`partition.lane[14].receiver.rx.raw1`) and went
through the bit-slip select, the CRC step, the crossing-number successor and the frame-word
decode, about 14 LUT levels. The receiver was then synthesized and placed alone to find the cause
and to fix it. The aim is at least 160 MHz on every seed, a third above the 120 MHz word clock,
because the full device takes that back in routing.

Commands (`make ooc-rx`, outside CI, fails if any seed is below `RX_OOC_FMAX` = 160 MHz):

```
yosys -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/part/crc16.sv rtl/part/link_rx.sv --top link_rx; \
  synth_ecp5 -nowidelut -top link_rx -json link_rx.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 120 \
  --json link_rx.json --seed <1..4> --report pnr_s<seed>.json
```

Tools: yosys 0.69, nextpnr-ecp5 as installed. The four seeds were run side by side. With
`RX_OOC_SOURCE` set to the receiver of commit 058f133, the target fails on all four seeds, so the
limit check is seen to fail.

## Results

| Commit | Change | LUT4 (CCU2C) | FF | Fmax, seeds 1 to 4 (MHz) |
|---|---|---|---|---|
| 058f133 | before | 439 (43) | 220 | 136.8, 127.7, 135.9, 130.3 |
| a537057 | marker compare, bit-slip output, CRC verdict and successors registered | 500 (52) | 279 | 187.4, 191.4, 179.7, 190.3 |
| c50df91 | frame-word and timer compares as flags, good-frame compare registered | 494 (45) | 289 | 212.9, 226.2, 221.5, 202.6 |
| 955ce81 | one successor adder on the picked reference | 465 (36) | 277 | 226.3, 224.1, 218.4, 220.6 |
| 8cfa4c8 | eye scan that waits for the delay and finds a 5-tap closure | 772 (89) | 359 | 190.6, 191.6, 178.5, 177.9 |
| 10f0f4c | scan run widths and tap steps in units of 4 and 8 taps | 732 (77) | 348 | 193.6, 189.8, 186.7, 195.5 |
| 32d3896 | marker search in one direction, time-out held for false candidates | 766 (81) | 356 | 204.8, 193.8, 199.2, 181.0 |
| 250a5c8 | time-out waits for 96 searched words and no tracked candidate | 773 (89) | 356 | 196.7, 199.8, 196.5, 179.5 |
| 72d576d | time-out waits for 97 searched words | 765 (89) | 356 | 186.7, 191.4, 197.8, 184.2 |
| a6831d6 | halfway pass removed, upper edge refined at the top of the sweep | 630 (83) | 352 | not placed |
| 236d640 | second failed frame in probation scans again | 649 (83) | 353 | 222.6, 220.8, 207.0, 211.2 |

LUT4 and FF are from `stat` after `synth_ecp5`, with a CCU2C counted as two LUT4s (10f0f4c: 578
LUT4 cells and 77 CCU2C). Fmax is the routed figure for `clk_word` at the 120 MHz constraint. Every
seed of 955ce81 leaves more than 80% above 120 MHz. Variant A has 24 receivers, so the pipelining
of a537057 to 955ce81 costs about 620 LUT4s and 1,370 flip-flops on the device, and the eye scan
of 10f0f4c another 6,400 LUT4s and 1,700 flip-flops against 955ce81.

## Cause

Before the change the bit-slip select, the CRC step and everything decided at the frame end sat in
one combinational cone behind the raw word registers. The CRC verdict was the zero compare of the
CRC step on the last word, and it selected the reference for the crossing-number successor, a
12-bit compare and carry chain, before the state update. The frame end itself was a 7-bit compare
of the frame-word counter and fed the clock enables of the state, tap and arrival registers (seed 2):

```
clk-to-q  0.40  0.40 Source slip_TRELLIS_FF_Q_1.Q
   logic  0.18  1.33 Source aligned_LUT4_Z_1_D_LUT4_Z.F
   logic  0.18  2.02 Source crc_next_LUT4_Z_11_C_LUT4_D_Z_LUT4_D_Z_LUT4_Z_1.F
   logic  0.18  2.94 Source crc_next_LUT4_Z_11_C_LUT4_D_Z_LUT4_D_Z_LUT4_D.F
   logic  0.18  3.79 Source crc_next_LUT4_Z_11_C_LUT4_D_Z_LUT4_D_Z_LUT4_D_Z_LUT4_D.F
   logic  0.18  5.20 Source frame_word_TRELLIS_FF_Q_1_DI_LUT4_Z_C_CCU2C_S1_COUT_CCU2C_CIN_S1_...
   logic  0.18  5.92 Source head_counted_LUT4_B_D_LUT4_D_Z_LUT4_C_Z_CCU2C_S1_COUT_CCU2C_CIN_...
   logic  0.18  6.49 Source head_counted_LUT4_B_D_LUT4_D_1_Z_LUT4_Z_1.F
   logic  0.18  7.34 Source delay_tap_TRELLIS_FF_Q_CE_LUT4_Z.F
   setup  0.00  7.83 Source delay_tap_TRELLIS_FF_Q_2.CE
1.84 ns logic, 5.99 ns routing
Max frequency for clock 'clk_word': 127.71 MHz (PASS at 120.00 MHz)
```

Seed 1 ended in the successor instead (`slip` to `crc_next` to `xing_following` carry chain to
`xing_expected`, 7.31 ns).

## Fix

The frame logic now runs two words behind the input, which gives the data path one word of look
ahead:

- The four marker compares are registered a word ahead, and the marker flag, offset and the
  marker at the current slip are registered from them.
- The bit-slip output is a register. Its select is the next slip, which follows the marker
  offset while the lane is not tracking, so the select does not wait for the search decision.
  A second register holds the following word.
- The CRC verdict is a register loaded in frame word 94 from an 8-bit CRC step over the last two
  words, so the frame end reads a flip-flop.
- The frame end only picks the crossing reference (the received number after a good CRC, else
  the expected one). The expected number is the registered successor of that reference, and the
  sequence compare is registered, both long before the next frame end.
- The frame-word decodes (head, end, CRC range, crossing range) and the timer compares (settle,
  scan and hunt time-outs, settled) are flags loaded a word ahead, and the good-frame compare is
  a register. A change of `good_frames` therefore takes effect one word later.

The worst path of 955ce81 is now a state decode into the clock enable of a lock register, four or
five LUT levels (seed 3):

```
clk-to-q  0.40  0.40 Source at_end_TRELLIS_FF_Q.Q
   logic  0.18  1.28 Source at_end_LUT4_D.F
   logic  0.18  1.95 Source scan_timeout_LUT4_B.F
   logic  0.18  2.46 Source hunt_timeout_LUT4_A_Z_LUT4_C.F
   logic  0.18  3.26 Source hunt_timeout_LUT4_A_Z_LUT4_C_Z_LUT4_D.F
   logic  0.18  4.01 Source good_taps_TRELLIS_FF_Q_9_CE_LUT4_Z.F
   setup  0.00  4.58 Source good_taps_TRELLIS_FF_Q_9.CE
1.29 ns logic, 3.28 ns routing
Max frequency for clock 'clk_word': 218.39 MHz (PASS at 120.00 MHz)
```

## Behaviour and depths

Every decision of the receiver is the one it made before, two words later. The settle time of 16
words is counted in the receiver as before, so the time from a `delay_tap` change to the first
input bit the receiver judges is 11 words instead of 13. The buffer entries, their contents and
the lock rules are unchanged. Every buffer write, delivered cells and sweep alike, lands two
words later:

| Write | Before (words) | After (words) | Read edge (word) | Margin at the latest lane (*a* = 24) |
|---|---|---|---|---|
| cell 0 | *a* + 9 | *a* + 11 | 44 | 9 words (was 11) |
| cell 47, with the CRC result | *a* + 98 | *a* + 100 | 138 | 14 words (was 16) |
| sweep, address *t* | word 20 + *t* | word 22 + *t* | 44 + 2*t* | 22 + *t* words before the read, 74 - *t* after the read of the previous event |

The receiver testbench measures cell 0 at 11 words, cell 47 at 100 words and a smallest distance
of 8 words from a delivered write to its read (was 9, 98 and 10). The latency of the design does
not change, because the read times are fixed.

## Checks

- `make lint-rx test-rx` passes at 955ce81. Every case of `tb_link_rx` reports the same first
  delivered frame, tap, arrival and relock figures as at 058f133.
- A one-off equivalence bench (not committed) drove the receiver of 058f133 and that of 955ce81
  with one random stream (bit errors, missing markers, crossing jumps, slips of 1 to 7 bits, idle
  gaps and noise of up to 29 events, lane and word-domain resets) and compared every output,
  write address and data, `locked`, `arrival`, the event toggles and `delay_tap`, two words
  apart. 15 runs of 9,000 events (`good_frames` 1, 2, 3, 5 and 15, three seeds) matched on every
  cycle. The same bench reports differences at one and three words apart.
- `make test-partition` passes on both variants.
- `python3 tb/top/run_top.py --variants a --length ci --build build/rxtiming/top --latency 1118`
  at 955ce81: 11 of 13 scenarios pass, every measured latency is 1118 bit times and the skew is
  0 ps. Two scenarios fail, and neither failure comes from this change. `side_phase` does not
  build, because the testbench sets a `tpg_top` parameter (`RIGHT_PHASE_STEPS`) that the shell
  does not have yet, so the latency summary lacks that run. `drift` fails from event 191 on
  (status `crc_error`, then `lane_masked`, against 0000 expected). The same scenario fails at the
  same events when the receiver of 058f133 is put back into the same tree, and it already failed
  in top-level runs made before this work started.

Variant B was not run through the top-level testbench, and the full device was not placed and
routed again for this record.

## Eye scan

At 8cfa4c8 the scan was rebuilt, because the receiver judged frames before the shell's delay line
had reached the requested tap and a step of 8 taps could pass over a closure of 5 taps. The
receiver now keeps a copy of the shell's tap adapter (2 words per tap, one more at a change of
direction) and judges no frame until the copy has reached the requested tap and 10 more words have
passed, which replaces the fixed 16-word settle time above. After acquiring the frame phase in
steps of 8 taps it judges every eighth tap with the marker accepted only near its expected place,
ends a run of good taps where the marker moves by a bit, and moves both edges of the longest run
outwards by 4 and 2 taps. A relock skips a marker candidate that failed its CRC one frame earlier.
Lock rules, buffer entries and write depths did not change. 10f0f4c keeps the behaviour and
compares the run widths in units of 4 taps with one subtractor, and forms the next tap from the
upper bits.

The worst path at 10f0f4c runs from `best_low` through the run width subtractor into `delay_tap`.
In the top-level testbench (`python3 tb/top/run_top.py --variants a b --length ci --latency 1118`)
every lane is first locked at event 59, against event 124 before the new scan. At 10f0f4c
`make lint-rx test-rx ooc-rx` and `make test-partition-late-lanes` passed. `make test-rx` includes
the settle bench `tb_link_rx_settle`, which drives the receiver through the shell's tap adapter.
With `+fault` it holds the receiver's settle flag, so frames are judged while the delay still
moves, and the bench fails.

## Marker search

Without a frame phase a marker pattern in the cell data is a candidate that costs a frame before
its CRC fails. A pattern that drifts a word per frame, or one in every cell byte, could use up the
4-frame acquisition and 8-frame HUNT time-outs of 10f0f4c again and again. From 32d3896 on the
search resumes after a failed candidate in the word after the candidate's own word, so it moves
through the frame in one direction. 32d3896 held the time-out while a candidate was tracked until
96 words were searched. Candidates from bit errors at a tap in the eye closure then lengthened
every failing attempt, and the top-level `lane_reset_relock` of variant B rose from 4,416 to 5,279
words against its pattern-free bound of 5,391. 72d576d instead lets the time-out end an attempt
only after 97 searched words, the whole frame and its first word again. An attempt that meets at
most 2 false candidates (6 in HUNT) then ends at its time-out, and any other ends within 9,315
words. 250a5c8 waited for 96 words and for no tracked candidate, which could still hold a
time-out by up to a frame.

The count of searched words, its compare, the coverage flag and the two time-out compares, now
`>=` instead of `==`, cost 9 LUT4 cells, 12 CCU2Cs and 8 flip-flops per receiver at 72d576d, 33
LUT4s counted as in the table, or about 790 LUT4s and 190 flip-flops on variant A. None of the
new logic is on the worst path of any seed. Seed 4 is the slowest (184.2 MHz), on a path from
the frame-end flag through the scan verdict into the clock enable of `best_place`, which existed
before:

```
clk-to-q  0.40  0.40 Source at_end_TRELLIS_FF_Q.Q
   logic  0.18  1.44 Source at_end_LUT4_D.F
   logic  0.18  2.43 Source run_valid_LUT4_B.F
   logic  0.18  3.01 Source scan_timeout_LUT4_B_Z_LUT4_D_2_Z_LUT4_Z.F
   logic  0.18  3.95 Source same_best_LUT4_C_Z_LUT4_Z.F
   logic  0.18  4.86 Source same_best_LUT4_C_Z_LUT4_D_1.F
   setup  0.00  5.43 Source best_place_TRELLIS_FF_Q_5.CE
1.29 ns logic, 4.14 ns routing
Max frequency for clock 'clk_word': 184.16 MHz (PASS at 120.00 MHz)
```

All rows from 10f0f4c on were made with the same tools on the same machine, four seeds side by
side: `make ooc-rx RX_OOC_SOURCE=<receiver of 10f0f4c>` gave 193.6, 189.8, 186.7 and 195.5 MHz,
the figures of its row, and `make ooc-rx` at each later commit. LUT4 and FF are from `stat` after
`synth_ecp5` (72d576d: 587 LUT4 cells and 89 CCU2C). The full device was not placed and routed
again for this change.

## Halfway pass and relock from probation

The pass over the taps halfway between the sweep steps needed a sweep without a failed tap or a
moved marker from tap 0 to tap 120, which taps of 17.4 ps or more never give (eye centering
section of the specification). a6831d6 removes it, together with its run bookkeeping (the flag of
a clean sweep, the second width compare and the choice between wide and fine edge steps), and
refines the upper edge of a run that reaches tap 120 like any other. The receiver went from 765
to 630 LUT4 positions (587 LUT4 cells and 89 CCU2Cs before, 464 and 83 after) and from 356 to 352
flip-flops, 135 LUT4 positions less, or about 3,240 on variant A. 236d640 adds the flag of a
failed frame in probation and the return from probation to the scan, 19 LUT4 positions and one
flip-flop. The synthesis figures come from the synthesis step of `make ooc-rx` (yosys 0.69,
`synth_ecp5 -nowidelut`, `stat`), run on the receiver of cd06d69, on that of a6831d6 and on that
of 236d640. `make ooc-rx` at 236d640 (nextpnr-ecp5 0.11.1, four seeds side by side) passed, every
seed above 160 MHz, with 751 TRELLIS_COMB cells and 353 flip-flops placed. The slowest seed (3) ends
in a path from `tracking` through the frame-end decode and the sequence verdict, which existed
before. The receiver of a6831d6 was synthesized but not placed.

