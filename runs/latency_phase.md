# Latency against input phase, at b5a7561

`tb/top/run_top.py --tests latency_phase basic --length ci` and `--tests latency_phase --length
long` (6 and 40 events) ran on both variants with the RTL of b5a7561 and the scenario of 069cacd.
Every run passed. Each run moves every input lane by `input_shift_ps` against the crossing
reference and takes `XING_TRIM` from its own arrival. The latency is counted from the unmoved
first bit of the reference lane (the testbench adds the shift back), so it stays on the crossing
grid: 1,106 bit times below the receiver's sampling step and 1,118 above it.

| Run | Shift (bit times) | *t* after a reference rising edge (bit times) | Arrival | `XING_TRIM` | Words from the moved first bit (A) | Latency from the unmoved bit, A and B, CI and long |
|---|---|---|---|---|---|---|
| phase_0 | -7 | 0.25 | 55 | 1 | 278.187 | 1,106 |
| phase_1 | -6 | 1.25 | 55 | 1 | 277.938 | 1,106 |
| phase_3 | -3 | 4.25 | 56 | 2 | 277.188 | 1,106 |
| phase_3_late_reference | -3 | 4.25, other PLL lock parity | 53 | 2 | 277.188 | 1,106 |
| phase_5 | -2 | 5.25 | 56 | 2 | 276.938 | 1,106 |
| phase_6 | -1 | 6.25 | 57 | 0 | 279.687 | 1,118 |
| basic | 0 | 7.25 | 57 | 0 | 279.438 | 1,118 |
| phase_10 | +3 | 10.25 | 58 | 1 | 278.688 | 1,118 |
| phase_11 | +4 | 11.25 | 58 | 1 | 278.438 | 1,118 |

Arrival and `XING_TRIM` are those of variant A's CI runs; the crossing phase at the measure was 2
in each. `run_top.py` checked the two groups: 1,118 bit times on all 6 runs above the step, 1,106
on all 10 below it, in both lengths; skew 0 ps and one event every 48 core cycles on every run.
The stepped words follow *L_ref* = 1,125 - *t* bit times above the step and 12 less below it
(doc/specification.rst, Latency against input phase). The step itself comes from the IDDRX2F and
DELAYF models; the device's step was not measured.
