# Spy capture armed again while it runs, at ee4f133

The figures are from the full top-level run at commit ee4f133 (`tb/top/run_top.py --selftest
--variants a b --length ci --build build/top --latency 1118 --jobs 4`, `runs/lost_lanes.md`). The
scenario `spy_rearm` arms a capture with a `SPY_CONTROL` write cut short after its issuing edge
and re-arms it with one (run `once`) or two (run `twice`) more such writes, each issued at the
earliest time that the SPI port allows, 1,700 ns after the one before at 25 MHz. The capture of
256 words takes 2,133 ns, so every re-arming write reaches both sides during a capture.

The capture itself behaves well. A start that arrives during a capture is held, the running
capture is stored to its end, and the next one starts 257 words after its start. The buffer then
holds only the last capture, and every word read back was placed in the serial stream of its
lane with the deferral of 2,141.7 ns for each re-arming write. That outcome is now stated in
doc/interface.rst (concurrent requests).

```
spy left side: arming writes issued 1700.0 ns apart, captures started at 86.6 2228.2 4369.9 ns after the first, a start held while capturing 1, SPY_CONTROL bit set 3 times at the bridge
spy  left side: 12 of 12 lanes placed, first captured bits 60.7 to 60.8 ns after the arming write and 4283.3 ns of deferral
```

The finished flag does not. `spy_buffer` reads a side finished while its synchronized done toggle
equals the start toggle. A re-arming command flips the start toggle back to the value that the
done toggle still holds from the last finished capture, so the side reads finished from that
command until the running capture ends. After one re-arm this lasts about 0.5 µs and ends before
the earliest read after the write can sample it, so only the bridge sees it. After a second
re-arm the deferred capture has run only 1.17 µs, and a read issued 740 ns after the third write
returns 0003 while the second capture is still stored and the third waits:

```
ERROR SPY_CONTROL read at the earliest time after the last arming write answers 01 with 0003, expected 01 with 0000 while a capture runs
ERROR spy left side: SPY_CONTROL bit set 3 times at the bridge between the first arming write and the end of the last capture, expected once, at that end
```

The fix keeps the flag in a core flop of `spy_buffer`. The flop is cleared in the cycle in which the
start toggle changes and set only when the synchronized done toggle changes to the value of the
start toggle. The shell is locked, so the change was not made in `rtl/shell/`. It was applied to a
copy of the tree at ee4f133 in the build folder, and `tb/top/run_top.py --variants a b --length ci
--latency 1118 --tests spy_rearm spy_capture` ran there:

```systemverilog
  logic trigger_before = 1'b0, done_before = 1'b0, finished = 1'b1;

  always_ff @(posedge clk_core) begin
    trigger_before <= trigger_toggle;
    done_before <= done_sync;
    if (trigger_toggle != trigger_before)
      finished <= 1'b0;
    else if (done_sync != done_before && done_sync == trigger_toggle)
      finished <= 1'b1;
  end

  assign captured = finished;
```

| Run (both variants) | ee4f133 | ee4f133 with the fix in a copy |
|---|---|---|
| `spy_rearm_once` | bridge flag set 2 times, port read 0000 (listed miss) | flag set once, read 0000, placed (passes, so run_top asks to take it off the list) |
| `spy_rearm_twice` | bridge flag set 3 times, port read 0003 (listed miss) | flag set once, read 0000, placed (passes) |
| `spy_capture` (3 runs) | pass | pass |

Not checked: the fixed buffer was not synthesized, placed or checked for the crossing list, and its
power-on value of the flag (1, as the present buffer reads before any capture) was not compared
on the netlist. Two start commands inside one capture cannot come through the port at 25 MHz or
below (they need 3.40 µs), and the fix, like the present buffer, would read finished after such a
pair. A `SPY_DATA` read during a capture returns whatever the memory holds, which
doc/interface.rst does not specify.

## Fix

The shell was placed again for the discarded-energy sums (doc/design_review.rst, row 23), so the
fix above went into `rtl/shell/spy_buffer.sv` at d62250b, and `spy_rearm` is no longer a listed
miss. In the CI run at 1fb6258 (`.ci/run` on a clean clone), `spy_rearm_once`,
`spy_rearm_twice` and the three `spy_capture` runs passed on both variants.
