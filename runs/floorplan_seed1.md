# Floorplan and locked shell, seed 1

These runs decided the floorplan in `doc/floorplan.rst`. Every run placed the synthesized netlists
of d27c6c1 (`make synth`, yosys 0.69) with nextpnr-ecp5 0.11.1 and HeAP, seed 1, from this branch,
on a machine whose load average stayed between 19 and 40 on 15 cores, so the times are long and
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

## After these runs

The bridge change of eaa2e52 renamed shell cells, so the shell was placed again from a run of the
netlist of 2ddf73d (`shell_placement_b.md`), and the runs of the committed flow on four seeds
follow from that commit.
