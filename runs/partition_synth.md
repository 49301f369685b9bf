# Partition synthesis of both variants, hierarchy kept

This run synthesizes the partition alone (`tpg_partition`, no shell) for both variants, to get
the cell counts per unit type before the first place and route of the whole design. It was made
on an export of commit 1987797 (`git archive`) with

    make synth-partition

which runs `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -noflatten` (yosys 0.69) and
sums `stat -json` per unit type with `flow/partition_summary.py`. Each count includes the unit's
sub-modules (sort networks, memory wrappers). Keeping the hierarchy stops optimization across unit
boundaries, so the totals are a little above those of a flattened run. Nothing was placed or
routed, and no timing was checked. A CCU2C cell takes two LUT4 positions.

## Variant A

| Unit | Count | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|
| bin_sort | 24 | 22,409 | 6,048 | 27,786 | 0 |
| link_rx | 24 | 9,933 | 1,248 | 6,696 | 0 |
| expansion | 24 | 6,401 | 115 | 7,640 | 96 |
| packer | 1 | 4,820 | 0 | 0 | 0 |
| control_regs | 1 | 1,290 | 39 | 470 | 2 |
| tx_frame | 1 | 1,107 | 8 | 421 | 0 |
| unpacker | 24 | 1,008 | 144 | 936 | 0 |
| event_timing | 1 | 791 | 47 | 294 | 0 |
| xbar | 1 | 590 | 3 | 1,038 | 0 |
| out_buffer | 16 | 208 | 64 | 80 | 16 |
| lane_buffer | 24 | 0 | 0 | 0 | 24 |
| synchronizers, word_timing, top | | 520 | 8 | 1,012 | 0 |
| total | | 49,077 | 7,724 | 46,373 | 138 |

LUT4 positions with the carry cells: 64,525.

## Variant B

| Unit | Count | LUT4 | CCU2C | FF | EBR |
|---|---|---|---|---|---|
| bin_sort | 28 | 16,999 | 4,606 | 23,688 | 0 |
| link_rx | 20 | 8,342 | 1,040 | 5,580 | 0 |
| expansion | 28 | 6,990 | 133 | 7,980 | 112 |
| packer | 1 | 4,811 | 0 | 0 | 0 |
| control_regs | 1 | 1,351 | 39 | 470 | 2 |
| tx_frame | 1 | 1,111 | 8 | 421 | 0 |
| unpacker | 20 | 840 | 120 | 780 | 0 |
| event_timing | 1 | 791 | 47 | 294 | 0 |
| xbar | 1 | 401 | 3 | 416 | 0 |
| out_buffer | 16 | 208 | 64 | 80 | 16 |
| lane_buffer | 20 | 0 | 0 | 0 | 20 |
| synchronizers, word_timing, top | | 507 | 8 | 1,012 | 0 |
| total | | 42,351 | 6,068 | 40,721 | 150 |

LUT4 positions with the carry cells: 54,487.

## Findings

Every expansion table bank takes two EBRs instead of one, and adds about 39 LUT4s and 36 flops.
Yosys keeps the result of a port b read in the cycle of a port a write to the same address
defined, and `mem_tdp_1clk` does not say that the result is free, so the mapper builds collision
logic around a doubled block. In the expansion unit the two ports never meet on one address,
because the host writes only the inactive bank. The counter memory of `control_regs` has the same
doubling; there a host read in the cycle of a counter update would see the old or the new count.
A second run of the same script on the same export, with a copy of the wrapper that carries
`(* no_rw_check *)` on its storage (not committed, the wrapper is not part of the back end), gave:

| Variant | EBR | expansion LUT4 | expansion FF | LUT4 positions |
|---|---|---|---|---|
| A, committed wrapper | 138 | 6,401 | 7,640 | 64,525 |
| A, wrapper with `no_rw_check` | 89 | 4,481 | 5,912 | 62,561 |
| B, committed wrapper | 150 | 6,990 | 7,980 | 54,487 |
| B, wrapper with `no_rw_check` | 93 | 4,750 | 5,964 | 52,203 |

Variant A needs 64,525 LUT4 positions in the partition alone, above the region of about 60,000
that the architecture sizes, and still 62,561 with the wrapper change. The sort units account for
34,505 positions (22,409 LUT4 and 6,048 CCU2C).

The packer is a 44-way byte multiplexer per output lane over the container, 4,820 LUT4s for the
16 lanes. With `tx_frame` and the output buffers the output path takes 6,279 LUT4 positions
against the 4,800 of the customer's estimate. The expansion units take 6,401 LUT4s (4,481 with the
wrapper change) against 1,440. They hold the 280 registered cell words and, per bin, two 7-bit
read-address multiplexers that pick a kept local identifier by read step.
