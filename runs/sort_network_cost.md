# Sort networks against their estimate

The 24 bin sort units of variant A took 36,573 LUT4 positions out of context with the RTL of
release 2.0 (cd06d69), against 21,600 LUTs for "bin sort and truncate" in the customer's
estimate. The requirements give that figure as one table row (24 units, 900 LUTs each) with no
model behind it and no figure for B. The project's own model is that of the architecture, which
`gen/sortnet.py` applies to every bin: 42 LUT4 for a full compare-exchange (a 14-bit carry-chain
compare of 14 LUT4 positions and two 14-bit multiplexers), 28 for one that keeps a single output
and 31 per unit for the event counters. It gave 32,160 for A and 24,150 for B at cd06d69
(`doc/generator_report.rst`), and it leaves out the registers and the discarded-energy sum.

## Measurement

`make sort-cost` synthesizes every distinct (W, K, P) of both maps alone with
`synth_ecp5 -nowidelut -noflatten` (yosys 0.69), so the block, group and merge networks stay
modules of their own, three times: whole, with the `discarded` output removed, and with `key_out`
removed as well, which leaves the event control. The networks' CCU2C are their comparators
(counted as two LUT4 positions each), their LUT4 the compare-exchange multiplexers and their
flip-flops the pipeline stages. The sum is the difference of the first two runs, the data
registers (delay chain, group register, list and output bank) that of the last two. Totals weight
each configuration by its number of bins. The release figures come from the same script run on an
export of cd06d69 (`scripts/sort_cost.py --repo <export of cd06d69>`), the later ones from
`make sort-cost` at 0b39294. Commit 0eb65fa only moves the block sort's parameter declarations
below those of the merge and gives the same netlist.

```
make sort-cost PYTHON=/usr/bin/python3 JOBS=2
make synth-partition BACKEND_VARIANTS=a   (and b), at cd06d69 and at 0b39294
```

## Where the LUT4 positions go

| LUT4 positions | A, release | A, now | B, release | B, now |
|---|---|---|---|---|
| comparators | 10,990 | 10,374 | 8,148 | 7,980 |
| compare-exchange multiplexers | 20,426 | 19,194 | 15,134 | 14,798 |
| event control | 776 | 768 | 902 | 896 |
| discarded-energy sum | 4,376 | 4,381 | 4,244 | 4,253 |
| beside the data registers | 5 | 4 | 9 | 4 |
| total | 36,573 | 34,721 | 28,437 | 27,931 |
| generator model | 32,160 | 30,312 | 24,150 | 23,646 |
| compare-exchanges built | 785 | 741 | 582 | 570 |

| Flip-flops | A, release | A, now | B, release | B, now |
|---|---|---|---|---|
| network pipeline stages | 10,962 | 10,514 | 7,868 | 7,868 |
| data registers | 15,344 | 15,428 | 14,224 | 14,224 |
| event control | 360 | 360 | 420 | 420 |
| discarded-energy sum | 2,536 | 2,536 | 2,936 | 2,936 |
| total | 29,202 | 28,838 | 25,448 | 25,448 |

The networks follow the model to the LUT: every compare takes 7 CCU2C (14 positions) and every
multiplexed output 14 LUT4, so A's 674 full and 111 single compare-exchanges of the release give
exactly 10,990 and 20,426. The counters take 32 or 33 LUT4 per unit against 31, and the data
registers take no logic (the list clear and bank load map to the flip-flops' reset and enable; the
few positions left are differences between separate abc runs, at most one per unit). What the
model leaves out is the sum, 4,376 in A (182 per unit, 346 in bin 21). So the gap to 21,600 is
not an error of the model: the networks alone are 31,416 in A, 9,816 above the whole estimate,
because a pruned Batcher network needs 785 compare-exchanges for A's bins and 21,600 pays for
about 510 at 42.

Truncation already does its part. Without it (every output of the group sorts and merges kept,
constant inputs still pruned) A's networks would need 870 compare-exchanges, and the plain
Batcher networks on the padded wire counts 1,940. The truncating networks leave out 85 of the
first and 1,155 of the second.

### Largest units

| Unit | W, K, P | Comparators | Multiplexers | Control | Sum | LUT4 total | Network FF | Data FF | FF total | Model | CX |
|---|---|---|---|---|---|---|---|---|---|---|---|
| A bin 21, release | 4, 21, 3 | 1,386 | 2,604 | 32 | 346 | 4,368 | 1,372 | 1,260 | 2,794 | 4,021 | 99 |
| A bin 21, now | 4, 21, 3 | 1,232 | 2,296 | 32 | 346 | 3,906 | 1,260 | 1,260 | 2,682 | 3,559 | 88 |
| A bin 11, release | 3, 21, 3 | 1,134 | 2,142 | 33 | 333 | 3,641 | 1,190 | 1,092 | 2,444 | 3,307 | 81 |
| A bin 11, now | 3, 21, 3 | 1,036 | 1,946 | 32 | 333 | 3,347 | 1,106 | 1,092 | 2,360 | 3,013 | 74 |
| A bin 0, release | 3, 20, 3 | 1,120 | 2,114 | 33 | 323 | 3,589 | 1,190 | 1,064 | 2,408 | 3,265 | 80 |
| A bin 0, now | 3, 20, 3 | 1,022 | 1,918 | 32 | 323 | 3,295 | 1,106 | 1,064 | 2,324 | 2,971 | 73 |
| A bin 9, release | 2, 20, 3 | 812 | 1,540 | 33 | 306 | 2,691 | 812 | 952 | 1,917 | 2,383 | 58 |
| A bin 9, now | 2, 20, 3 | 784 | 1,484 | 32 | 307 | 2,607 | 812 | 952 | 1,917 | 2,299 | 56 |
| B bin 20, release | 2, 21, 3 | 826 | 1,568 | 33 | 317 | 2,743 | 812 | 980 | 1,953 | 2,425 | 59 |
| B bin 20, now | 2, 21, 3 | 798 | 1,512 | 32 | 317 | 2,659 | 812 | 980 | 1,953 | 2,341 | 57 |
| B bins 0 and 2, release | 2, 20, 3 | 812 | 1,540 | 33 | 306 | 2,691 | 812 | 952 | 1,917 | 2,383 | 58 |
| B bins 0 and 2, now | 2, 20, 3 | 784 | 1,484 | 32 | 307 | 2,607 | 812 | 952 | 1,917 | 2,299 | 56 |

The control and sum flip-flops (15 and 99 to 147 per unit) are in the totals. Units of width 1 are
unchanged.

## What was redundant

The group of a bin is taken every cycle from a window of P cycles that slides by one cycle, and
only every P-th window reaches the merge. The first Batcher rounds of the group sort order each
cycle's own W keys, so every cycle's keys were sorted once in each of the P windows. A block sort
now orders each cycle's keys once, behind a register on `key_in`, and each cycle takes a block of
next_pow2(W) wires in the group, which starts at the Batcher round that merges blocks. The delay
chain is shortened by the block sort's stages, so the sort latency is unchanged in every bin, and
every stage keeps at most two compare-exchange levels. In A this removes 41 compare-exchanges
(one per window after the first: 2 in each bin of width 2 and depth 3, 1 at depth 2, 6 at width 3
and 10 at width 4), and in B 12. The generator chooses the block sort only where its estimate is
lower, which is every bin of width 2 or more in both maps.

The generator then tries to leave out each compare-exchange of a group sort and keeps it out when
no kept output changes on any 0/1 input with sorted blocks; the class is closed under thresholds,
so by the 0-1 principle the result is still the top of a sort, which is unique. This removes one
compare-exchange in each of A's bins 0, 11 and 21 and none in B. A merge compare-exchange that
never swaps on sorted lists (configurations 1,12,3 and 1,14,3) was left in, because the loop
phases that are never read carry unsorted lists after a power-up, so the unit is not equal to
the release unit by induction, only from the first cleared list on.

Nothing else was found that can go without changing an output bit. The pipeline registers of the
networks sit only on live wires, and constant bits are already removed by yosys. The two outputs
of a compare-exchange share one comparator after `opt_merge`. No sum logic is duplicated inside a
unit.

## Equivalence

`make equiv-sort` reads the unit and the network package of cd06d69 under other names
(`git show`), elaborates both for one configuration and proves them equal with `equiv_make`. The
front of each unit (delay chain, block sort, group sort) differs, so its names are hidden and the
group register `sorted_q` is the first matched point. The front has no feedback, so
`equiv_simple -seq 16` proves `sorted_q` from `key_in` alone over the front's depth (14 cycles in
both units), whatever the front held before, and `equiv_simple` and `equiv_induct` prove the merge
loop, the output bank, the sum and the control by induction from any state in which the matched
registers agree. On full 14-bit keys the group sorts of width 3 did not finish (after 19
minutes SAT had proven none of the 126 bits of `sorted_q` of a 3,20,3 and was stopped), so width 3
and width 4 are also proven on keys whose lower 13 bits are zero. Both fronts are comparator
networks, so by the 0-1 principle equality on 0/1 keys is equality on every key.

| Configuration (variant, W, K, P) | Keys | Result |
|---|---|---|
| a 2,6,2 | 14 bits | proven, 1,174 equivalence cells |
| a 1,12,3 | 14 bits | proven, 2,689 |
| b 2,21,3 | 14 bits | proven, 5,268 |
| a 4,21,3 | 14 bits | proven, 5,480 |
| a 4,21,3 | 0/1 | proven, 5,480 |
| a 3,20,3 | 0/1 | proven, 5,321 |
| a 3,21,3 | 0/1 | proven, 5,405 |

The target then builds packages with the first compare-exchange of every group sort left out
(`tb/unit/sort/plant_package.py`) and must fail the same proof on a 2,6,2, b 2,21,3 and
a 3,20,3 (0/1 keys). It did: 42, 56 and 7 cells unproven.

`make test-sort` (68 generator tests, among them the 0/1 check of block and group sorts together
and a planted missing compare-exchange in each, and the unit testbench on 13 bins in Verilator and
the largest in Icarus against the Python reference) and `make test-sum` passed at 0b39294.
`make lint`, `make test-map` (45 tests and the crossbar testbenches), `make test-model` (116
tests), `make test-partition-late-lanes` (the partition of both variants against vectors of the
bit-exact model) and fault row 3 of the planted-fault table (`scripts/faults.py run --only 3`,
caught by `make test-sort`) passed at 0eb65fa. The top-level testbench was run once at 0eb65fa with
`tb/top/run_top.py --selftest --variants a b --length ci --jobs 2`, by mistake without the
`--latency 1118` that `make test-top` passes, so every scenario that measures latency reported
FAIL for having no stated latency; each of them measured 1,118 bit times, the release figure
(1,138 and 1,142 from the early window edge). The planted-cell scenarios and the self-tests
passed. Four scenarios of B (`spy_capture_word_right`, `spy_rearm_once`, `spy_rearm_twice` and
`sums_energies`) reached the run's time-out at a machine load of 33 to 45, the run was stopped
before its last scenarios of B, and `make test-top` was not run again, so those are unchecked.

## Full partition synthesis

`make synth-partition` (hierarchy kept at unit level, LUT4 positions count each CCU2C as two):

| Variant | Unit | LUT4 positions, cd06d69 | LUT4 positions, 0b39294 | FF, cd06d69 | FF, 0b39294 |
|---|---|---|---|---|---|
| A | bin_sort (24) | 36,552 | 34,701 | 29,202 | 28,838 |
| A | partition | 69,681 | 67,830 | 47,800 | 47,436 |
| B | bin_sort (28) | 28,408 | 27,901 | 25,448 | 25,448 |
| B | partition | 58,069 | 57,562 | 41,897 | 41,897 |

No other unit changed.

## Out-of-context timing

`make ooc-sort SORT_OOC_SEEDS="1 2"` at 0b39294 (the largest unit of each variant, placed alone at
80 MHz, two of the usual four seeds) met 80 MHz on both seeds. The worst paths are still two
compare-exchange levels of the merge loop into the list register, which the change does not touch.

| Unit | Seed | Release (runs/sort_sums_ooc.md), MHz | 0b39294, MHz | nextpnr COMB, release | COMB, 0b39294 |
|---|---|---|---|---|---|
| A bin 0 | 1 | 145.56 | 140.71 | 3,965 | 3,641 |
| A bin 0 | 2 | 141.72 | 142.39 | 3,965 | 3,641 |
| B bin 0 | 1 | 142.39 | 144.61 | 2,977 | 2,885 |
| B bin 0 | 2 | 139.86 | 142.27 | 2,977 | 2,885 |

```
build/sort/ooc/pnr_a_s1.log: 140.71 MHz ok, COMB 3641, FF 2324
  list_merge.level[3].position[7].stage.held_TRELLIS_FF_Q.Q -> list_q_TRELLIS_FF_Q_221.M, 31 logic steps, 2.79 ns logic, 4.31 ns routing
```

## Not covered

No place and route was run, so the fill of A's region (92.5% at bbd8a96) and its run time were
not measured again. Seeds 3 and 4 of the out-of-context runs were not run. The 14-bit proof of
width 3 did not finish. Three further savings were found
but not made:

* In bins of 32 cells or fewer the upper bits of the 7-bit identifier field are copies of one
  valid bit, because the crossbar sends `~local_id` and every local identifier is below the bin
  size. Carrying one copy would save about 255 LUT4 positions in A and 480 in B (estimate from the
  multiplexer and comparator widths), but the unit would then rely on a rule of its input that it
  cannot check.
* The merge compare-exchange above (about 42 LUT4 in A and in B).
* The event counters are the same in every unit (same start, same lead) and take 32 LUT4 each,
  768 in A. Sharing them is a change of the partition top level.
