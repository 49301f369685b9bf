# Static placer stall on variant A at d27c6c1

The committed flow placed with `--placer static`. On variant A at d27c6c1 (72,524 TRELLIS_COMB,
86% of the device, 93 DP16KD) it ran for 45 minutes and 5,723 iterations without leaving its
global placement, and the run was stopped (`make pnr VARIANT=a`, log of that run). Variant B,
placed by the same flow beside it, converged.

## Cause

nextpnr 0.11.1's static placer legalises the block RAMs only once the overlap of the RAM group
falls below 15%, and the logic only after that. In variant A the RAM overlap reached 15.1% near
iteration 840 and never moved again, while the logic overlap (7.5%) was already below its own 10%
gate:

    Info: ⌁   group RAM pre-spacer utilisation 44.71% (target 70.00%)
    Info: overlap: COMB=10.3%, FF=1.1%, RAM=15.1%, MUL=0.0%        (iteration about 740)
    Info: overlap: COMB=7.5%, FF=0.3%, RAM=15.1%, MUL=0.0%         (iteration 2,860, 45 min)
    Info: overlap: COMB=7.3%, FF=0.2%, RAM=15.1%, MUL=0.0%         (iteration 5,723, stopped)

The figure is exact. A rerun of the same netlist with `--static-dump-density` shows that the RAM
density map sums to 186 (93 cells of two tiles each) and that, at iterations 700 and 725, 28 tiles
hold a density of 2.0 and none more: 14 pairs of DP16KD lie exactly on top of each other, and
28 / 186 = 15.05%. The pairs move from one dump to the next but never split. Two cells only stay
together like this when their nets pull them alike, and the closest such pairs in the netlist are
the two banks of each bin's double-banked expansion table (`bin[i].expand.bank[0]` and `bank[1]`):
they share their write data, write address and clock (21 nets) and feed the same read
multiplexers. Once two banks coincide, their wirelength and density gradients are the same and
they move as one cell. Variant A has 24 such pairs, variant B 28; in B the overlap crept from
16.5% to 14.9%, under the gate, which is why B converged:

    Info: overlap: COMB=6.0%, FF=0.9%, RAM=14.9%, MUL=0.0%
    Info: Strict legalising 197 cells...

Locked or constrained cells play no part (only the I/O cells and the PLLs were fixed), and the
device has room (93 of 208 DP16KD). The gates are fixed in the placer and have no command-line
option, and the static placer keeps region constraints only from legalisation on, so a floorplan
cannot pull the pairs apart either.

## Fix

`flow/nextpnr.sh` now names the HeAP placer, which legalises every cell type in each of its
iterations and has no such gate. The same netlist was placed and routed with HeAP by
hand at d27c6c1 (`pnr_a_seed1_d27c6c1.md`); the floorplanned runs are in `floorplan_seed1.md`.

| Variant | Placer | Placement | Result |
|---|---|---|---|
| A | static, seed 1 | stopped after 45 min, RAM overlap 15.1% | no placement |
| B | static, seed 1 | converged (RAM overlap 14.9% at the gate) | every clock met |
| A | HeAP, seed 1, no floorplan | 540 s | every clock met |

## Not checked

The density dump gives positions only, so the stacked pairs are named from the netlist's
connectivity and not read from the placer; the spy buffer RAMs and the output buffers are not ruled
out by the dump itself. Other seeds of the static placer were not tried.
