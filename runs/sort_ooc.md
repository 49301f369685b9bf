# Bin sort, out-of-context timing

The two largest variant A sort units were synthesized and placed alone on the LFE5U-85F
(speed grade 8, CABGA554) to check the merge loop before the shell placement is frozen.
Bin 21 (108 cells, K = 28, W = 4, P = 3, group of 12) has the most logic and bin 0
(120 cells, K = 30, W = 3, P = 3, group of 9) the most cells. Both loops have six
compare-exchange levels in three register stages, and the group sorts ten levels in five
stages. The target is 80 MHz, a third above the 60 MHz core clock.

Commands (`make ooc-sort`, outside CI):

```
yosys -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/gen/a/tpg_sortnet_pkg.sv rtl/part/sort_network.sv \
  rtl/part/bin_sort.sv --top bin_sort -G W=4 -G K=28 -G P=3; synth_ecp5 -nowidelut -top bin_sort -json bin21.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 60 \
  --json bin21.json --seed <1..4> --report pnr_bin21_s<seed>.json
```

Tools: yosys 0.69, nextpnr-ecp5 as installed. Four seeds per unit were run side by side.

## Resources

| Unit | LUT4 | CCU2C | LUT4 total | FF | nextpnr COMB | Generator estimate (LUT4, FF) |
|---|---|---|---|---|---|---|
| bin 21 | 3,209 | 847 | 4,903 | 3,039 | 5,393 | 4,903, 3,039 |
| bin 0 | 2,831 | 742 | 4,315 | 2,829 | 4,745 | 4,315, 2,829 |

A CCU2C counts as two LUT4s. The generator estimate is 42 LUT4s per full and 28 per
single-output compare-exchange plus 31 for the two event counters. The counter figure was
taken from these synthesis runs, so the match for these two bins is by construction. The
other bins are not synthesized alone.

## Runs

| Run | Change | bin 21 Fmax, seeds 1 to 4 (MHz) | bin 0 Fmax, seeds 1 to 4 (MHz) |
|---|---|---|---|
| 1 | first RTL (commit abceaec) | 126.6, 64.4, 114.0, 70.5 | 134.8, 130.1, 124.7, 135.1 |
| 2 | list clear and bank load as flip-flops | 131.8, 132.3, 130.7, 128.7 | 135.8, 135.7, 138.1, 138.9 |

Figures are the routed Fmax of the 60 MHz constraint. Every run met 60 MHz. Run 1 missed
80 MHz on two seeds of bin 21. Run 2 was repeated with `make ooc-sort` at commit e2d0006
and gave the same figures on every seed.

### Run 1

The critical path was not in the networks. The list clear and the bank load were decoded from
the event counters and merged with `rst_n` into the synchronous reset of the whole list
register (420 flip-flops) and of the counters. The placer put that shared LUT far from the
counters, and the path crossed the die twice (seed 2):

```
clk-to-q  0.40  0.40 Source lead_count_TRELLIS_FF_Q_2.Q
 routing  6.47  8.38 Net load_bank_LUT4_Z_D_LUT4_D_Z[2] (110,91) -> (36,20)
   logic  0.18  8.56 Source rst_n_LUT4_C.F
 routing  6.24 14.80 Net rst_n_LUT4_C_Z[1] (36,20) -> (109,90)
   setup  0.29 15.54 Source lead_count_TRELLIS_FF_Q_4.LSR
1.40 ns logic, 14.13 ns routing
Max frequency for clock 'clk': 64.37 MHz (PASS at 60.00 MHz)
```

### Run 2

The list clear and the bank load became flip-flops decoded one cycle ahead, so each drives
its fan-out (list register reset, bank enable) straight from a register. The list register
lost its `rst_n` term, because the clear before the first group of every event already
empties it. Unit testbench results were unchanged. The critical path is now two
compare-exchange levels of the merge loop, a carry-chain compare and a multiplexer each
(bin 21, seed 4):

```
clk-to-q  0.40  0.40 Source list_merge.level[1].position[21].stage.held_TRELLIS_FF_Q_1.Q
 routing  1.63  2.02 Net list_merge.node[2087] (119,59) -> (119,77)
   logic  0.33  3.04 Source $nextpnr_CCU2C_131$CCU2_COMB0.F
 routing  1.53  4.58 Net list_merge.level[3].result_LUT4_Z_89_C_LUT4_Z_D (121,77) -> (121,56)
 ...
   setup  0.00  7.77 Source list_merge.level[3].position[25].stage.held_TRELLIS_FF_Q_9.DI
Max frequency for clock 'clk': 128.68 MHz (PASS at 60.00 MHz)
```

The worst seed of run 2 is 128.7 MHz, 60% above the 80 MHz aim, so no change to the number
of compare-exchange levels per stage was needed.

## Not covered

The runs are out of context: the ports have no placement or I/O timing, and the unit has the
whole device to itself. Congestion from the crossbar and the other 23 sort units, and the
placement region of the partition, will lower these figures in the full design. No other
bin was placed alone.
