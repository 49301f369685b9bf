#!/usr/bin/env python3
"""Fmax, cell counts and the critical path ends of out-of-context nextpnr-ecp5 logs."""

import argparse
import re
import sys


def clock_report(text, clock):
    """Last Fmax line and critical path of the clock whose net name ends in the given name."""
    fmax = None
    for match in re.finditer(r"Max frequency for clock '([^']+)': ([0-9.]+) MHz", text):
        if match.group(1).split("$")[-1] == clock:
            fmax = float(match.group(2))
    path = None
    for match in re.finditer(r"Critical path report for clock '([^']+)' \(posedge -> posedge\):\n((?:Info: .*\n)+?)Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing",
                             text):
        if match.group(1).split("$")[-1] == clock:
            body = match.group(2)
            source = re.search(r"Source (\S+)", body)
            sinks = re.findall(r"Sink (\S+)", body)
            levels = len(re.findall(r"^Info:\s+logic ", body, re.M))
            if not source or not sinks:
                return fmax, None
            path = (source.group(1), sinks[-1], levels, float(match.group(3)), float(match.group(4)))
    return fmax, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--fmax", type=float, required=True, help="lowest passing Fmax in MHz")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    failed = False
    for log in args.logs:
        try:
            with open(log) as handle:
                text = handle.read()
        except OSError as error:
            print(f"{log}: {error}")
            failed = True
            continue
        if "Program finished normally" not in text:
            print(f"{log}: nextpnr did not finish")
            failed = True
        # a clock below the 60 MHz constraint is an error line of its own, every other error fails
        errors = [line for line in text.splitlines()
                  if line.startswith("ERROR:") and "Max frequency for clock" not in line]
        if errors:
            print(f"{log}: {errors[0]}")
            failed = True
        cells = {name: int(count) for name, count in re.findall(r"(TRELLIS_COMB|TRELLIS_FF|DP16KD):\s+(\d+)/", text)}
        fmax, path = clock_report(text, args.clock)
        if fmax is None or path is None:
            print(f"{log}: no Fmax or critical path for {args.clock}")
            failed = True
            continue
        verdict = "ok" if fmax >= args.fmax else f"below {args.fmax:g} MHz"
        print(f"{log}: {fmax:.2f} MHz {verdict}, COMB {cells.get('TRELLIS_COMB', '?')}, FF {cells.get('TRELLIS_FF', '?')}")
        print(f"  {path[0]} -> {path[1]}, {path[2]} logic steps, {path[3]:.2f} ns logic, {path[4]:.2f} ns routing")
        failed |= fmax < args.fmax
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
