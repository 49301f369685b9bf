# Counters after a clear, at 088c928

`tb/top/run_top.py --variants a b --tests counter_clear --latency 1118` (118 events, CI and long
form alike) ran on the RTL of 088c928, and once more on A with the `control_regs.sv` of c646bea in
its place (`--replace`). The scenario retimes lanes 2, 5, 8, 13, 17 and 20 to words 26 to 31, outside
the arrival window, so each lane stays LOCKED and reports a window error and a masked event in every
event.

- Window errors: the counters are cleared at event 50 (10 core cycles before the event's start),
  the six lanes stop at event 57, and `WINDOW_ERRORS` of each lane is read from event 60 on, when
  the model's count has been still for three events on either side, so the read must equal it.
- Masked events: the counters are cleared again at event 81, 46 core cycles after the event's start,
  which lies between the masked report of event 80 and that of event 81 (the unpacker reports after
  cell 47, about slot 70 of its event). The lanes are disabled from event 88 and `MASKED_EVENTS` is
  read from event 95.

A clear at the same slot cannot serve both counters: the model counts from the event of the clear,
and the masked report of an event comes after the window report of the next event for lanes that are
late, so the scenario uses two clears (`clear_counters` takes a `slot`).

| RTL | Variant | Result |
|---|---|---|
| c646bea `control_regs.sv` (pending count saturating at 3) | A | FAIL: `WINDOW_ERRORS` 6 of 7 on all six lanes, `MASKED_EVENTS` 6 of 7 on lanes 2, 5, 8 and 13 and 9 of 10 on lanes 17 and 20 |
| 088c928 (pending count saturating at 7) | A | PASS, every read exact |
| 088c928 | B | PASS, every read exact |

Lanes 17 and 20 count 10 masked events because the disable of lanes 16 to 23 lands one event after
that of lanes 0 to 15 (each half of `LANE_ENABLE` is a write of its own). Latency 1,118 bit times and
one event every 48 core cycles on both variants.
