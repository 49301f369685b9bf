# Bin sort with the discarded-energy sum, out-of-context timing

The sums layout gives each bin fewer ranks (260 kept cells instead of 280) and adds the sum logic
to every sort unit: a 14-bit input total, a hold register, a pipelined adder tree over the output
bank and the registered difference. The largest unit of each variant was placed alone on the
LFE5U-85F (speed grade 8, CABGA554) to check that the new logic does not limit the unit. The
target is 80 MHz, a third above the 60 MHz core clock, and the runs are now constrained at 80 MHz
(release 1.0 was constrained at 60 MHz and reported its Fmax).

| Variant | Unit | Release 1.0 | Sums layout |
|---|---|---|---|
| A | bin 0, 120 cells, W = 3, P = 3 | K = 30 | K = 20, tree of 5 adder levels in 3 stages |
| B | bin 0, 96 cells, W = 2, P = 3 | K = 30 | K = 20, tree of 5 adder levels in 3 stages |

Commands (`make ooc-sort` at c003bb5, outside CI), for each variant with the largest bin of its map:

```
yosys -p "read_slang rtl/part/tpg_timing_pkg.sv rtl/gen/a/tpg_sortnet_pkg.sv rtl/part/sort_network.sv \
  rtl/part/bin_sort.sv --top bin_sort -G W=3 -G K=20 -G P=3; synth_ecp5 -nowidelut -top bin_sort -json a.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --freq 80 \
  --json a.json --seed <1..4> --report pnr_a_s<seed>.json
```

The eight runs of each column went side by side. The sums figures were first taken at 487a20e
with network packages built from the same maps, and `make ooc-sort` at c003bb5 gave the same Fmax,
cell counts and critical paths on every seed. The release 1.0 figures at 80 MHz come from the same
commands on the RTL and packages of 8e17ca8 (the content of release 1.0) with K = 30. The check
passes every seed against 80 MHz, and a copy of the seed 1 log of A with its Fmax set to 1 MHz
fails it.

## Results

| Unit | Seed | Release 1.0, 60 MHz constraint (runs/sort_ooc.md) | Release 1.0 RTL, 80 MHz | Sums, 80 MHz |
|---|---|---|---|---|
| A bin 0 | 1 | 135.8 | 135.76 | 145.56 |
| A bin 0 | 2 | 135.7 | 135.67 | 141.72 |
| A bin 0 | 3 | 138.1 | 138.12 | 140.75 |
| A bin 0 | 4 | 138.9 | 138.85 | 140.33 |
| B bin 0 | 1 | | 139.28 | 142.39 |
| B bin 0 | 2 | | 141.22 | 139.86 |
| B bin 0 | 3 | | 143.43 | 142.71 |
| B bin 0 | 4 | | 134.68 | 143.84 |

Figures are the routed Fmax in MHz. Every seed meets 80 MHz with at least 74% to spare.

| Unit | LUT4 | CCU2C | LUT4 total | FF | nextpnr COMB |
|---|---|---|---|---|---|
| A bin 0, release 1.0 (K = 30) | 2,831 | 742 | 4,315 | 2,829 | 4,745 |
| A bin 0, K = 20 without the sum | 2,131 | 567 | 3,265 | 2,269 | |
| A bin 0, sums | 2,337 | 627 | 3,591 | 2,408 | 3,965 |
| B bin 0, release 1.0 (K = 30) | 2,229 | 581 | 3,391 | 2,367 | 3,729 |
| B bin 0, K = 20 without the sum | 1,557 | 413 | 2,383 | 1,779 | |
| B bin 0, sums | 1,747 | 472 | 2,691 | 1,917 | 2,977 |

A CCU2C counts as two LUT4s. The rows without the sum are synthesis only (the RTL of 8e17ca8 with
the K = 20 network package). The sum logic costs 326 LUT4 and 139 flip-flops in A's bin 0 and
308 LUT4 and 138 flip-flops in B's bin 0, about twice the 7 LUT4 per kept cell plus about 33 per
bin for the total and the difference that the plan assumed for a bin of this budget. The 10 fewer
ranks save far more, so each unit is smaller than in release 1.0.

## Critical path

On every seed of both units the critical path is two compare-exchange levels of the merge loop,
as in release 1.0, and no path of the sum logic is reported. Variant A, seed 4:

```
clk-to-q  0.40  0.40 Source list_merge.level[3].position[4].stage.held_TRELLIS_FF_Q_5.Q
 routing  1.02  1.41 Net list_merge.node[3645] (97,47) -> (95,48)
 ...
   logic  0.18  6.52 Source merged_LUT4_Z_222.F
 routing  0.61  7.13 Net merged[40] (88,49) -> (90,48)
   setup  0.00  7.13 Source list_q_TRELLIS_FF_Q_193.M
2.68 ns logic, 4.45 ns routing
Max frequency for clock 'clk': 140.33 MHz (PASS at 80.00 MHz)
```

The tree has two adder levels per register stage (`SUM_LATENCY` = 4 leaves three stages for a
20-rank bin, whose tree has five levels), and the input total adds the W energies of one cycle in
a register ahead of the 14-bit accumulator. No pipelining beyond that was needed.

## Not covered

The runs are out of context and the unit has the whole device to itself, so congestion and the
partition region will lower these figures in the full design. Bin 20 of B (96 cells, K = 21) and
bin 21 of A (108 cells, K = 21, W = 4, the most logic in A) were not placed alone. The worst
path through the sum logic itself is not reported by nextpnr, only that it is shorter than the
merge loop path on each seed. Both variants have not yet been placed and routed with the sums.
