# Timing check cases

| File | Contents |
|---|---|
| routed.log | excerpt of the nextpnr log of variant B at d27c6c1, seed 1, every clock met; tests/test_timing.py derives the bad logs from it |
| hold_case.v, hold_case.lpf | two flops on `clk` and two on `late_clock`, which is `clk` through four LUTs, so that nextpnr relates the clocks and reports a hold violation |
| hold_case.yaml | clock list of the hold case |
| hold.log | final report of the hold case, seed 1 |
