# Hold analysis of nextpnr-ecp5 and the seed target on the shell stub, commit c45c760

Earlier records said that nextpnr-ecp5 prints no hold analysis. It does: nextpnr-ecp5 0.11.1
reports hold in its final timing report, but only when a violation exists, so the clean runs at
d27c6c1 had no hold line. The hold case `tests/cases/timing/hold_case.v` (two flops on `clk`, two
on `late_clock`, which is `clk` through four LUTs) makes it appear. Placed and routed with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1` (as `tests/test_timing.py` does), the
log reads:

    Info: 1 Hold/min time violations (showing 10 worst paths):

    ERROR: Hold/min time violation for path 'posedge late_clock' -> 'posedge clk$TRELLIS_IO_IN':
    Info:       type curr  total name
    Info: clk-to-clk -0.72 -0.72 Net  (57,2) -> (58,2)
    Info:   clk-skew -2.03 -2.75 Net  (57,2) -> (58,2)
    Info:   clk-to-q  0.33 -2.42 Source capture_next.Q
    Info:    routing  0.46 -1.96 Net capture_next_q (57,2) -> (58,2)
    Info:       hold -0.23 -2.19 Source back.M

nextpnr exits 1 ("0 warnings, 2 errors", the second being the related-clock Fmax of the same
pair) and `scripts/check_timing.py` fails with "1 hold violation(s) reported". The flagged path is
launched by the late clock, which is safe for hold. With chains of 1, 2, 4 and 8 LUTs the
clock-to-clock term counted against that path was -0.18, -0.36, -0.72 and -1.44 ns, so a later
launch clock lowered its reported hold slack, and the opposite path, which is the one at risk,
passed each time. nextpnr relates two clocks only
through combinational cells, and a scratch design (not kept) with flops on CLKOP and CLKOS of one
EHXPLLL showed no clock-to-clock line, so no pair of this design is related.

`make pnr-seeds SHELL_STUB=1 SEED_JOBS=2` then ran the shell around the unit-test stub on seeds 1
to 4 for both variant labels (one stub netlist each) in 2 min 11 s. Both labels gave the same
figures on every seed.

| Seed | clk_core | clk_word_left | clk_word_right | Hold | Skew limit left, right | Least probe arrival | Result |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 126.84 | 178.99 | 173.58 | none reported | 1.111, 0.943 | 0.698 (probe_left_b) | FAIL |
| 2 | 124.81 | 151.42 | 169.84 | none reported | 0.764, 1.147 | 0.698 (probe[0], probe_left_b) | FAIL |
| 3 | 121.64 | 173.76 | 151.06 | none reported | 0.914, 0.922 | 0.847 | pass |
| 4 | 125.42 | 178.16 | 151.40 | none reported | 0.970, 0.937 | 0.842 | pass |

Frequencies are in MHz and delays in ns. The routed clock offset was +0.250 ns on the left and
+0.273 ns on the right (+0.293 ns on seed 4, where the reference reached the right PLL in 3.158
instead of 3.138 ns). The target failed, as it must, because the committed seed misses the 0.7 ns
probe floor by 2 ps. Nothing pins the probe flops apart, so a seed of the full design can miss it
too. The time-out path was tried with `SEED_TIMEOUT=5`, which failed every run as "nextpnr timed
out". The full variants were not run on four seeds, and no bitstream is packed by this target.
