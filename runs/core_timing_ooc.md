# Core clock paths out of context

The first full place and route missed 60 MHz on `clk_core` in both variants (52.38 MHz in A,
54.43 MHz in B, see `pnr_a_seed1.md` and `pnr_b_seed1.md`). In A the worst path ran from the slot
counter through the slot decode, the frame position, the payload zero compare (a carry chain) and
the lane byte multiplexer into the frame CRC, with 15.85 ns of its 19.09 ns in routing. In B it was
the resync rounding in the event timing, from `seed_lane` through the crossing phase, both modulo
reductions and the jump slot into `jump_phase` in one cycle.

## Changes

| Unit | Change | Cycles seen at the ports |
|---|---|---|
| `event_timing` | rounding in five registered steps (reference pick and settings, a - trim and grid error, b, z, slots to the jump) | jump armed 5 cycles later; a jump armed after slot 46 waits one event and lands on the same slot phase |
| `tx_frame` | following position and its decodes registered a cycle ahead, the slot compare only selects the reload; CRC kept one byte behind, over the byte already in the output register | none, cycle-exact against the previous form |
| `expansion` | one-hot read step, no step count compare before the table addresses | none |

No schedule constant of `tpg_timing_pkg` changed, and the expansion reads and the packer sampling
keep their cycles.

## Method

Each unit set was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and placed
and routed with nextpnr-ecp5 0.11 (`--85k --package CABGA554 --speed 8 --out-of-context --placer
static --freq 60`), four seeds side by side for the event timing. The static placer did not
converge on the back end, whose RAM overlap stayed at 43.8% for more than 40 minutes on every seed,
so the back end was placed with HeAP (`--placer heap`) on seeds 1 and 2 only. The wrappers `tb/unit/timing/ooc_event_timing.sv`
and `tb/unit/backend/ooc_backend.sv` pass every input through a flop, so the paths from the driving
units are timed. The back end is the frame builder, the packer and the expansion units of every
bin of one variant. The target is 80 MHz on every seed. Cell counts are nextpnr's
TRELLIS_COMB and TRELLIS_FF.

    make ooc-timing
    make ooc-backend

The runs before the change used the same targets on copies of the previous sources
(`CORE_OOC_PART`).

## Results

| Set | Seed | Before (MHz) | After (MHz) | COMB before, after | FF before, after |
|---|---|---|---|---|---|
| event timing | 1 | 56.72 | 136.91 | 924, 929 | 839, 890 |
| event timing | 2 | 55.48 | 156.05 | | |
| event timing | 3 | 57.88 | 151.31 | | |
| event timing | 4 | 55.30 | 147.99 | | |
| back end A | 1 | 86.81 | 118.75 | 10,295, 9,103 | 10,300, 10,037 |
| back end A | 2 | 86.69 | 119.90 | | |
| back end B | 1 | 77.56 | 97.31 | 10,731, 9,347 | 10,352, 10,041 |
| back end B | 2 | 84.80 | 108.93 | | |

Critical paths before (source, sink, logic steps, logic and routing delay):

| Set, seed | Path |
|---|---|
| event timing, 1 | `timing.seed_lane` to `timing.jump_phase`, 31 steps, 6.00 ns logic, 11.63 ns routing |
| back end A, 1 | `slot_q` to `frame.crc`, 10 steps, 2.52 ns logic, 9.00 ns routing |
| back end B, 1 | `slot_q` to `frame.crc`, 12 steps, 2.57 ns logic, 10.32 ns routing |
| back end B, 2 | `frame.out_index` to `frame.crc`, 11 steps, 2.81 ns logic, 8.99 ns routing |

Critical paths after:

| Set, seed | Path |
|---|---|
| event timing, 1 and 4 | `timing.slot` to the `timing.slot_xing` enable, 8 steps, 1.84 ns logic, 5.47 and 4.92 ns routing |
| event timing, 2 and 3 | `timing.phase_held`, `timing.trim_held` to `timing.grid_error`, 9 to 10 steps, 2.18 to 2.34 ns logic, 4.2 ns routing |
| back end A, 1 and 2 | expansion table port B data (DP16KD `DOB`) to the `cells` register, 1 step, 4.44 ns logic, 3.90 to 3.98 ns routing |
| back end B, 1 and 2 | the same path, 4.44 ns logic, 4.74 to 5.83 ns routing |

The back end is now limited by the clock-to-output time of the expansion table read into the cell
register. An output register on the table would remove it but adds a cycle to the expansion reads,
which variant A cannot spare.

## Checks

`make lint-partition lint-backend test-backend test-partition` and `make test-rx` passed.
`test-backend` now also runs `tb_frame_equivalence`, which compares the frame builder with its
previous form (`tx_frame_reference.sv`) cycle by cycle over 200,000 cycles with slot counter jumps
from slot 47 and core datapath resets at random cycles, and fails with one output bit flipped.
`tb_event_timing` issues a resync from every slot of the event and checks the new slot phase.

The top-level run (`python3 tb/top/run_top.py --variants a b --length ci --latency 1118`) passed
every test of both variants at 1118 bit times except `side_phase_521ps_ahead`, where the power-on
sequence failed in the right word clock phase check (PHASE_STATUS 18a1) in both variants, so the
latency summary could not include that case.

## Not done

The full place and route was not rerun. The slot decodes of the partition top (`xbar` start,
`expansion_start`) and the unpackers still compare the slot count themselves, and the packer select
is one register for all sixteen lanes, because their ports are fixed by the partition top.
Event timing seeds 1 and 2 of the back end only, and the back end with HeAP rather than the static
placer.
