# Floorplan and locked shell, seed 1

These runs decided the floorplan in `doc/floorplan.rst`. Every run placed the synthesized netlists
of d27c6c1 (`make synth`, yosys 0.69) with nextpnr-ecp5 0.11.1 and HeAP, seed 1, on a machine whose load average stayed between 19 and 40 on 15 cores, so the times are long and
only comparable with each other.

## Shell areas and partition regions, shell free

The first runs left the shell free inside its three areas (`SHELL_PLACEMENT=regions`) and put the
partition of variant A in different regions:

| Run | Shell logic assigned by | Partition of A | Placement (s) | clk_core | clk_word_left | clk_word_right | Crossings |
|---|---|---|---|---|---|---|---|
| 1 | name | sides X 4-70 / 56-122, center 40-86 | first legalisation unfinished after 30 min | | | | |
| 2 | name | one region | 2,587 | 61.60 | 131.27 | 141.00 | pass |
| 3 | name | sides X 4-86 / 40-122, center 30-96 | 2,504 | 59.76 (fail) | 127.52 | 125.64 | probe floor 0.698 ns |
| 4 | name | receivers only on their sides | 1,998 | 62.13 | 128.21 | 131.54 | pass |
| 5 | word clock | sides X 4-86 / 40-122, center 30-96 | 1,821 | 76.16 | 133.32 | 125.11 | core to word_right 8.04 ns |

In runs 2 to 4 the worst core path was inside the shell: the left spy RAM read data went to the
right shell strip and back to the register bridge under the host port.

    Source shell.spy_left.storage.block_storage.storage.0.0.DOB0
    Net shell.spy_data[18] (6,70) -> (123,21)                              6.85 ns
    Sink shell.spy_right.done_synchronizer.stable_LUT4_B_Z_LUT4_C_Z_...
    5.16 ns logic, 11.07 ns routing

yosys had named the read multiplexer after a net of `spy_right`, and the first rule sent every cell
with `right` in its name to the right strip. The rule now follows the word clock that a cell (or
the flip-flops and RAM ports that a LUT feeds) runs on, and keeps the sequencer whole. Run 5 shows
the gain (clk_core 61.6 to 76.2 MHz), but one LUT that feeds the word resets of both sides went to
the left strip and gave a core to word_right path of 8.04 ns against its 6.3 ns bound:

    routing 2.352 word_left_run_..._TRELLIS_FF_Q (56,5) -> word_left_run_..._LUT4_D (3,5)
    routing 4.829 word_left_run_..._LUT4_D (3,5) -> shell_word_right_reset.stable_TRELLIS_FF_Q (124,5)

A LUT that feeds both sides now stays under the host port.

## Shell locked

| Run | Variant | Shell placement from | Partition | Result |
|---|---|---|---|---|
| 6 | A | run 2 | sides X 4-86 / 40-122 | first legalisation unfinished after 27 min, stopped |
| 7 | B | run 2 | sides X 4-86 / 40-122 | placed; routing failed on a shell net in `shell_top` |
| 8 | A | run 5 | sides X 4-86 / 40-122 | first legalisation unfinished after 12 min, stopped |

Run 7 stopped with

    Warning: Failed to find a route for arc 1 of net shell.rst_por_core_n_..._S1_LUT4_D_Z[1].
    ERROR: Routing design failed.

That arc enters the M input of a slice at X66/Y3 in `shell_top` whose other LUT was empty in the
source run. The constant drivers (`$PACKER_GND`, `$PACKER_VCC`) were the only cells free to go
there, so they are now kept in `partition`; whether that was the cause was not shown by these
runs.

Two further runs with the new rule (9: variant A in one region; 10: variant B with its sides)
were stopped from outside the flow during routing and were run again:

| Run | Variant | Partition | Placement (s) | clk_core | clk_word_left | clk_word_right | Crossings |
|---|---|---|---|---|---|---|---|
| 9 | A | one region | 2,457 | 77.94 | 127.06 | 133.21 | pass |
| 10 | B | sides X 4-86 / 40-122, center 30-96 | 2,467 | 73.50 | 125.99 | 116.24 (fail) | pass |

Run 9 became the shell placement file of that time. Run 10 missed clk_word_right on a 3.05 ns route
from the right word timing, placed in the center, to the right output buffers, so each side's word
timing (`partition.side[s]`) went with that side in the runs below.

## Both variants with the shell locked

Both variants were then placed and routed by the flow of f6b57f9 (variant A with the placement
file of 2497943, which holds the same sites and routes), through the commands of `make pnr`
(f6b57f9, 2497943, 9254cc9 and 4a4db26 are commits of a side line of work, merged into the
history without its files; its flow changes came in at 2301863):

    VARIANT=a CLOCK_DELAYS=clock_delays.json flow/nextpnr.sh tpg_top.json report.json \
      tpg_top.config --post-route flow/clock_delays.py
    ecppack --input tpg_top.config --bit tpg_top.bit
    scripts/check_crossings.py report.json
    scripts/check_shell_placement.py tpg_top_routed.json --placement flow/shell_placement.json

| Variant | Placement (s) | Routing (s) | clk_core | clk_word_left | clk_word_right | spi_sck | Crossings | Shell check |
|---|---|---|---|---|---|---|---|---|
| A | 1,677 | 1,797 | 78.70 | 130.16 | 110.57 (fail) | 132.14 | pass | pass |
| B | 1,855 | 889 | 76.74 | 111.58 (fail) | 126.82 | 136.50 | pass | pass |

Both bitstreams packed. `scripts/check_shell_placement.py` on the two routed netlists and the
committed file passed: 2,830 shell cells on the same sites and 5 routes on the same wires in 3
placements. The reference reached the left PLL after 0.250 ns and the DCCA of the right PLL after
3.038 ns in run 9 and in both final runs, so the 5-step trim leaves the right word clock 77 ps ahead
of its target. Variant B's first final run stopped in routing like run 7, because nextpnr had paired
a shell LUT with the other of the two flip-flops that it feeds:

    Warning: Failed to find a route for arc 1 of net shell.rst_por_core_n_..._S1_LUT4_D_Z[1].

In A the flip-flop `sequencer.probe_back_..._C_D_TRELLIS_FF_Q` took its data on M (SD 0) and in B
on DI (SD 1), so in B the locked flip-flop sat in another slice than the LUT it had to be paired
with. The lock now records the data input of every shell flip-flop and moves 4 of them back in B.

Both misses are word-clock paths inside the partition. In A a receiver was spread over 40 rows:

    routing 2.100 lane[13].receiver.rx.at_end_LUT4_D_Z_LUT4_D (119,48) -> rx.run_valid_LUT4_C (116,15)
    9.044 ns from lane[13].receiver.rx.at_end_TRELLIS_FF_Q to rx.sweep_clear_TRELLIS_FF_Q

In B the captured slot-zero pulse crossed from the middle of the left region to the output
buffers beside the pins:

    routing 3.602 side[0].words.pulse_captured_TRELLIS_FF_Q (77,74) -> side[0].words.reload_LUT4_Z (30,45)
    8.962 ns into out_lane[0].buffer.position_TRELLIS_FF_Q_6

That pulse is sampled from the core clock under a 2.1 ns crossing bound, so the word timing cannot
simply move to the output pins of both sides. A pipeline stage between the word timing and the
output buffers would remove the long route; that is an RTL change and was not made.

## Variant A with its receivers on their sides

Two more runs of variant A with the locked shell followed: seed 2 with the partition in one region
(the floorplan of 8e6e300), and seed 1 with the receivers and each side's word timing kept on their
sides (`part_left` X 4-86, `part_right` X 40-122) and everything else in one region. The second
became the floorplan of A (9254cc9).

| Run | Variant | Partition | Seed | Placement (s) | Routing (s) | clk_core | clk_word_left | clk_word_right | Crossings | Shell check |
|---|---|---|---|---|---|---|---|---|---|---|
| 11 | A | one region | 2 | 2,059 | 1,708 | 80.16 | 127.99 | 120.86 | pass | pass |
| 12 | A | receivers on their sides | 1 | 2,058 | 1,520 | 76.57 | 129.95 | 124.55 | pass | pass |

Run 12 met every clock and its bitstream packed; the bitstream of run 11 was not packed. The
reference again reached the right PLL's DCCA after 3.038 ns in both. `check_shell_placement.py` on
run 12, the final run of B and the committed file passed (2,830 cells, 5 routes, 3 placements).
In run 12, 4 of the 26,060 receiver cells lie outside their side region (for example
`lane[4].receiver.unpack.crc_error_LUT4_D_Z_LUT4_Z` at X90 in the left region), so nextpnr did not
hold the region on every move.

## Variant B on seed 2

| Run | Variant | Seed | Placement (s) | Routing (s) | clk_core | clk_word_left | clk_word_right | Crossings | Shell check |
|---|---|---|---|---|---|---|---|---|---|
| 13 | B | 2 | 1,939 | 1,229 | 77.71 | 132.82 | 112.68 (fail) | pass | pass |

The flow of 9254cc9 (B's floorplan unchanged since f6b57f9), `SEED=2`. The reference again reached
the right PLL's DCCA after 3.038 ns. The miss is the word reset, from the locked shell flop in the
right strip to a receiver 33 rows away:

    routing 2.826 shell.rst_word_right_n_TRELLIS_FF_Q (123,48) -> lane[20].receiver.rx.settled_... (100,81)
    8.875 ns into lane[20].receiver.rx.state_TRELLIS_FF_Q_5

One flop resets the receivers of a whole side; with the shell locked it sits at row 48 of the
right strip in every run. A register stage per receiver in the partition would shorten the route;
that is an RTL change and was not made.

## After these runs

The bridge change of eaa2e52 renamed shell cells, so the shell was placed again from a run of the
netlist of 2ddf73d (`shell_placement_b.md`). The RTL changes of 1598f6d and 9251675 registered the
two paths that B missed above (the slot-zero pulse into the output buffers and the side reset).
The flip-flop input restore and the kept probe routes (f6b57f9, 2497943) and the floorplan of A
with its receivers on their sides (9254cc9) came into the committed flow at 2301863, after all four
A runs of the committed flow at 6b86249 had failed routing on a locked shell flip-flop
(`pnr_seeds_6b86249.md`).
