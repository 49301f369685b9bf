# Committed flow on four seeds at 2301863

`make pnr-seeds` ran from a clean clone of 2301863: both variants synthesized once, then eight
nextpnr runs side by side (HeAP, shell locked to `flow/shell_placement.json` with the data input
of every shell flip-flop restored and the reference and four probe routes kept, variant A with its
receivers and word timing on their sides, variant B with its sides, right PLL trim 4 steps). Two
further runs of variant A with its partition in one region shared the machine (below); the load
average was 10 to 13 on 15 cores. Placement took 980 to 1,210 s for A and 730 to 1,070 s for B,
routing 1,760 to 2,580 s for A and 760 to 1,160 s for B.

Variant B met the sign-off again on seeds 1 (committed), 3 and 4. Variant A routed on all four
seeds, so the flip-flop input restore removed the routing failure of 6b86249
(`pnr_seeds_6b86249.md`), and met every clock on seeds 2 and 4, but missed clk_word_right on the
committed seed 1 (118.44 MHz, -0.111 ns) and on seed 3 (119.76 MHz, -0.018 ns). A's sign-off is
therefore not met. The shell check passed on all eight routed netlists and the committed file
(both variants), and every bitstream packed.

The table is the report that `scripts/seed_report.py` wrote (generated, not edited by hand).

| Variant | Seed | clk_core MHz (slack ns) | clk_word_left MHz (slack ns) | clk_word_right MHz (slack ns) | spi_sck MHz (slack ns) | clk_ref MHz (slack ns) | Hold | Logic cells | FF | DP16KD | Crossings | Skew (routed offset, limit) | Reference to PLL (ns) | Shell placement | Bitstream | Result |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| a | 1 (committed) | 76.41 (+3.579) | 141.22 (+1.251) | 118.44 (-0.111) | 118.96 (+31.594) | 677.05 (+23.523) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | FAIL: nextpnr exit 1; nextpnr counted 1 error(s); clock clk_word_right: 118.44 MHz achieved against 120.02 MHz, setup slack -0.111 ns |
| a | 2 | 77.27 (+3.725) | 137.12 (+1.039) | 126.84 (+0.448) | 127.00 (+32.126) | 661.38 (+23.488) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| a | 3 | 77.24 (+3.720) | 122.37 (+0.160) | 119.76 (-0.018) | 122.67 (+31.848) | 677.05 (+23.523) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | FAIL: nextpnr exit 1; nextpnr counted 1 error(s); clock clk_word_right: 119.76 MHz achieved against 120.02 MHz, setup slack -0.018 ns |
| a | 4 | 76.95 (+3.671) | 123.17 (+0.213) | 124.18 (+0.279) | 128.80 (+32.236) | 670.69 (+23.509) | none reported | 72,575 (87%) | 45,376 (54%) | 93 (45%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 1 (committed) | 77.02 (+3.683) | 127.57 (+0.493) | 128.42 (+0.545) | 126.14 (+32.072) | 670.69 (+23.509) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 2 | 76.47 (+3.590) | 119.39 (-0.044) | 134.63 (+0.904) | 121.15 (+31.746) | 661.38 (+23.488) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | FAIL: nextpnr exit 1; nextpnr counted 1 error(s); clock clk_word_left: 119.39 MHz achieved against 120.02 MHz, setup slack -0.044 ns |
| b | 3 | 76.51 (+3.596) | 139.20 (+1.148) | 138.77 (+1.126) | 129.20 (+32.260) | 670.69 (+23.509) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |
| b | 4 | 75.67 (+3.451) | 135.39 (+0.946) | 130.14 (+0.648) | 129.20 (+32.260) | 677.05 (+23.523) | none reported | 59,806 (72%) | 38,779 (46%) | 97 (47%) | pass | word_left +0.250 (limit 0.970); word_right +0.332 (limit 0.939) | pll_left 0.250, pll_right 3.457 | pass | pass | pass |

    check_shell_placement: PASS, 2809 shell cells on the same sites and 5 routes on the same wires in 9 placements

## Cause of the misses

Every run of variant A has the same worst clk_word_right path: a flip-flop of the tap request of
lane 15 in the receiver (partition), routed to the delay-line adapter of lane 15 in the right shell
strip, then through the adapter's compare and state logic. Seed 1:

    clk-to-q  0.40  partition.lane[15].receiver.rx.delay_tap_TRELLIS_FF_Q_1.Q
    routing   2.96  delay_tap[109] (94,85) -> (123,64)
    logic     0.35  ...gearing.adapter.direction_..._CCU2C_COUT (compare carry)
    routing   0.76  (124,64) -> (124,60)
    routing   0.85  (124,60) -> (124,50)
    routing   0.34, 0.38 (124,50)
    routing   1.05  (124,50) -> (124,61)
    setup           shell.rx_lane[15].gearing.adapter.state_TRELLIS_FF_Q.DI   8.44 ns, 1.98 logic, 6.47 routing

The route into the shell is 2.96 ns (seed 1), 2.76 (seed 3), 2.48 (seed 4) and 2.45 ns (seed 2),
so the path passes or fails with the receiver's distance from its pins. The other 3.5 ns of routing
lie inside the locked shell: the 76 cells of lane 15's adapter sit on rows 50 to 67 of the
two-column strip (X 123 and 124), as the run of variant B that wrote the placement left them, and
other lanes' adapters spread over up to 30 rows. The receivers of A's right side are spread over
X 42 to 122 (lane 15: mean X 91, Y 59 to 93 in seed 1), since the side region of A reaches X 40.

Seed 2 of variant B misses clk_word_left on the slot-zero pulse, sampled from the core clock near
the center and routed to the left word timing beside the output buffers:

    routing 3.76  partition.side[0].words.pulse_captured (75,73) -> (22,47)
    8.38 ns into partition.read_position_TRELLIS_FF_Q_6, 1.94 logic, 6.43 routing

## Variant A with its partition in one region

The same netlist of A ran with the partition in one region (the floorplan of 6b86249 with the new
shell lock) on seeds 1 and 2, from a clone of 2301863 whose `flow/make_floorplan.py` had A set back
to one region. Seed 2 met every clock (clk_core 76.46, word_left 127.28, word_right 127.15 MHz), no
hold violation, every crossing inside its bound, and its shell matched the committed file and B's
seed 1. Seed 1 met clk_core (76.46 MHz) and clk_word_left (131.60 MHz) but missed clk_word_right
(119.76 MHz) on the same path, lane 15's tap request (2.76 ns from (95,81) into the strip) through
the same adapter. Keeping the receivers on their sides or not does not move the miss: it is the
spread of the locked adapter plus a route into it that grows with the receiver's distance.

## Not checked

Hold across clock crossings (not analysed by nextpnr; see the clock and reset plan).
