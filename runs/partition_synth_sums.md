# Partition synthesis with the discarded-energy sums, before and after

The partition alone (`tpg_partition`, no shell) was synthesized per unit with `make
synth-partition` (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, yosys 0.69)
on the RTL of release 1.0 (8e17ca8) and on the RTL of the sums layout (the partition RTL of
14a359a, unchanged since 65ef42b). LUT4 positions count each CCU2C as two. Nothing was placed or
routed here, and keeping the hierarchy stops optimization across units, so the totals are a
little above those of the flattened design.

The sort units grow although 20 ranks fewer are kept, because every unit gains its input total,
hold register, kept-energy adder tree and difference. The receivers grow by the marker search that
resumes after a false candidate (about 33 LUT4 and 8 flip-flops each). The expansion units and the
packer shrink with the 20 fewer cell words.

## Variant A

| Unit | Count | LUT4 positions, release 1.0 | LUT4 positions, sums | Change | FF, release 1.0 | FF, sums | EBR |
|---|---|---|---|---|---|---|---|
| bin_sort | 24 | 34,502 | 36,552 | +2,050 | 27,786 | 29,202 | 0 |
| link_rx | 24 | 18,068 | 18,938 | +870 | 8,352 | 8,544 | 0 |
| packer | 1 | 4,820 | 4,749 | -71 | 0 | 0 | 0 |
| expansion | 24 | 3,862 | 3,629 | -233 | 6,081 | 5,672 | 48 |
| control_regs | 1 | 1,350 | 1,362 | +12 | 494 | 494 | 2 |
| unpacker | 24 | 1,296 | 1,296 | +0 | 936 | 936 | 0 |
| tx_frame | 1 | 984 | 984 | +0 | 431 | 431 | 0 |
| event_timing | 1 | 885 | 885 | +0 | 345 | 345 | 0 |
| xbar | 1 | 614 | 614 | +0 | 1,038 | 1,038 | 0 |
| sync_toggle | 96 | 192 | 192 | +0 | 384 | 384 | 0 |
| out_buffer | 16 | 96 | 96 | +0 | 80 | 80 | 16 |
| word_timing | 2 | 40 | 40 | +0 | 22 | 24 | 0 |
| sync_snapshot | 2 | 4 | 4 | +0 | 198 | 198 | 0 |
| lane_buffer | 24 | 0 | 0 | +0 | 0 | 0 | 24 |
| sync_bit | 4 | 0 | 0 | +0 | 120 | 120 | 0 |
| partition top level |  | 341 | 340 | -1 | 332 | 332 | 0 |
| total |  | 67,054 | 69,681 | +2,627 | 46,599 | 47,800 | 90 |

## Variant B

| Unit | Count | LUT4 positions, release 1.0 | LUT4 positions, sums | Change | FF, release 1.0 | FF, sums | EBR |
|---|---|---|---|---|---|---|---|
| bin_sort | 28 | 26,196 | 28,408 | +2,212 | 23,688 | 25,448 | 0 |
| link_rx | 20 | 15,137 | 15,789 | +652 | 6,960 | 7,120 | 0 |
| packer | 1 | 4,811 | 4,661 | -150 | 0 | 0 | 0 |
| expansion | 28 | 4,049 | 3,823 | -226 | 6,139 | 5,729 | 56 |
| control_regs | 1 | 1,413 | 1,411 | -2 | 494 | 494 | 2 |
| unpacker | 20 | 1,080 | 1,080 | +0 | 780 | 780 | 0 |
| tx_frame | 1 | 984 | 984 | +0 | 431 | 431 | 0 |
| event_timing | 1 | 889 | 889 | +0 | 345 | 345 | 0 |
| xbar | 1 | 367 | 369 | +2 | 416 | 416 | 0 |
| sync_toggle | 96 | 192 | 192 | +0 | 384 | 384 | 0 |
| out_buffer | 16 | 96 | 96 | +0 | 80 | 80 | 16 |
| word_timing | 2 | 40 | 40 | +0 | 22 | 24 | 0 |
| sync_snapshot | 2 | 4 | 4 | +0 | 198 | 198 | 0 |
| lane_buffer | 20 | 0 | 0 | +0 | 0 | 0 | 20 |
| sync_bit | 4 | 0 | 0 | +0 | 120 | 120 | 0 |
| partition top level |  | 324 | 323 | -1 | 328 | 328 | 0 |
| total |  | 55,582 | 58,069 | +2,487 | 40,385 | 41,897 | 94 |

