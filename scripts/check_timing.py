#!/usr/bin/env python3
"""Check the final timing report of a routed nextpnr-ecp5 log: every clock met, no hold violation."""

import argparse
import os
import re
import sys

import yaml

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import ReportError, clock_name  # noqa: E402

ROUTED = re.compile(r"Info: Router[12] time [0-9.]+s")
EVENT = r"(?:<async>|(?:posedge|negedge) .+?)"
LEVEL = r"(Info|Warning|ERROR)"

# every line that the final report may contain
CLOCK_REPORT = re.compile(r"Info: Critical path report for clock '(.+)' \((posedge|negedge) -> (posedge|negedge)\):")
CROSS_REPORT = re.compile(rf"Info: Critical path report for cross-domain path '({EVENT})' -> '({EVENT})':")
HOLD_COUNT = re.compile(r"Info: (\d+) Hold/min time violations \(showing 10 worst paths\):")
HOLD_PATH = re.compile(rf"{LEVEL}: Hold/min time violation for (?:clock '({EVENT})'|path '({EVENT})' -> '({EVENT})'):")
FMAX = re.compile(rf"{LEVEL}: Max frequency for clock +'(.+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
RELATED_FMAX = re.compile(rf"{LEVEL}: Max frequency for +({EVENT}) +-> ({EVENT}) *: (-?[0-9.]+|-?inf) MHz "
                          rf"\((PASS|FAIL) at ([0-9.]+) MHz\)")
CLOCK_TO_CLOCK = re.compile(rf"Info: Clock to clock delay ({EVENT}) +-> ({EVENT}) *: (-?[0-9.]+) ns")
EMPTY_CLOCK = re.compile(r"Info: Clock '(.+)' has no interior paths")
NO_FMAX = "Info: No Fmax available; no interior timing paths found in design."
COUNTS = re.compile(r"(\d+) warnings?, (\d+) errors?")
FINISHED = "Info: Program finished normally."
ROUTINE = [re.compile(pattern) for pattern in (
    r"",
    r"Info: Checksum: 0x[0-9a-f]+",
    r"Info: +type curr +total name",
    r"Info: +(clk-to-q|source|logic|setup|hold|routing|clk-to-clk|clk-skew) +-?[0-9.]+ +-?[0-9.]+ (Source|Net) .*",
    r"Info: {20,}Sink .+",
    r"Info: {20,}Defined in:",
    r"Info: {25,}\S.*",
    r"Info: -?[0-9.]+ ns logic, -?[0-9.]+ ns routing",
    rf"Info: Max delay {EVENT} +-> {EVENT} *: -?[0-9.]+ ns",
    r"Info: Slack histogram:",
    r"Info: +legend: \* represents \d+ endpoint\(s\)",
    r"Info: +\+ represents \[1,\d+\) endpoint\(s\)",
    r"Info: \[ *-?\d+, *-?\d+\) \|[*+ ]*",
)]


def final_report(lines):
    """Lines of the report that follows the last router run."""
    starts = [index for index, line in enumerate(lines) if ROUTED.fullmatch(line)]
    if not starts:
        raise ReportError("no 'Router time' line, so the log holds no routed design")
    return starts[-1] + 1, lines[starts[-1] + 1:]


def parse(lines):
    first, report = final_report(lines)
    result = {"fmax": {}, "reports": set(), "cross": 0, "hold_count": 0, "hold": [], "related": [],
              "clock_delays": [], "empty": [], "errors": [], "finished": False, "no_fmax": False}
    unparsed = []
    for number, line in enumerate(report, start=first + 1):
        if result["finished"]:
            unparsed.append((number, line))
            continue
        if match := CLOCK_REPORT.fullmatch(line):
            result["reports"].add(clock_name(f"posedge {match.group(1)}").split(" ", 1)[1])
        elif CROSS_REPORT.fullmatch(line):
            result["cross"] += 1
        elif match := HOLD_COUNT.fullmatch(line):
            result["hold_count"] += int(match.group(1))
        elif match := HOLD_PATH.fullmatch(line):
            if match.group(2):
                result["hold"].append((clock_name(match.group(2)), clock_name(match.group(2))))
            else:
                result["hold"].append((clock_name(match.group(3)), clock_name(match.group(4))))
        elif match := FMAX.fullmatch(line):
            name = clock_name(f"posedge {match.group(2)}").split(" ", 1)[1]
            result["fmax"][name] = (float(match.group(3)), float(match.group(5)), match.group(4))
        elif match := RELATED_FMAX.fullmatch(line):
            result["related"].append((clock_name(match.group(2)), clock_name(match.group(3)),
                                      float(match.group(4)), match.group(5), float(match.group(6))))
        elif match := CLOCK_TO_CLOCK.fullmatch(line):
            result["clock_delays"].append((clock_name(match.group(1)), clock_name(match.group(2)),
                                           float(match.group(3))))
        elif match := EMPTY_CLOCK.fullmatch(line):
            result["empty"].append(match.group(1))
        elif line == NO_FMAX:
            result["no_fmax"] = True
        elif match := COUNTS.fullmatch(line):
            if int(match.group(2)):
                result["errors"].append(f"nextpnr counted {match.group(2)} error(s)")
        elif line == FINISHED:
            result["finished"] = True
        elif not any(pattern.fullmatch(line) for pattern in ROUTINE):
            unparsed.append((number, line))
    return result, unparsed


def load_clocks(path):
    with open(path) as handle:
        data = yaml.safe_load(handle)
    clocks = {entry["clock"]: float(entry["mhz"]) for entry in data.get("clocks") or []}
    if not clocks:
        raise ReportError(f"{path}: no clocks listed")
    return clocks


def check(result, unparsed, clocks):
    """Violations, report lines and the problems that leave the log unchecked."""
    errors, lines, missing = list(result["errors"]), [], []
    if not result["finished"]:
        missing.append("the log ends before 'Program finished normally.'")
    if unparsed:
        shown = "; ".join(f"line {number}: {line[:100]!r}" for number, line in unparsed[:5])
        missing.append(f"{len(unparsed)} line(s) of the final report not understood: {shown}")
    if result["no_fmax"]:
        missing.append("nextpnr found no interior timing path, so no clock was analysed")
    if not result["reports"]:
        missing.append("no 'Critical path report for clock' section after routing")
    if not result["fmax"]:
        missing.append("no 'Max frequency for clock' line after routing")
    for name in sorted(result["reports"] - set(result["fmax"])):
        missing.append(f"clock {name} has a critical path report but no 'Max frequency' line")

    hold_by_clock = {}
    for launch, capture in result["hold"]:
        clock = capture.split(" ", 1)[-1]
        hold_by_clock[clock] = hold_by_clock.get(clock, 0) + 1
    if result["hold_count"] or result["hold"]:
        shown = ", ".join(f"{launch} -> {capture}" for launch, capture in result["hold"])
        errors.append(f"{result['hold_count']} hold violation(s) reported, the worst {len(result['hold'])}: {shown}")

    lines.append(f"{'clock':<16} {'achieved':>10} {'constraint':>11} {'setup slack':>12}  hold")
    for name in sorted(set(result["fmax"]) | set(clocks)):
        if name not in result["fmax"]:
            errors.append(f"clock {name} is listed at {clocks[name]:.2f} MHz but not in the final report")
            continue
        achieved, constraint, verdict = result["fmax"][name]
        slack = 1000.0 / constraint - 1000.0 / achieved
        hold = f"{hold_by_clock[name]} violation(s)" if name in hold_by_clock else "none reported"
        lines.append(f"{name:<16} {achieved:7.2f} MHz {constraint:7.2f} MHz {slack:9.3f} ns  {hold}")
        if verdict != "PASS" or achieved < constraint:
            errors.append(f"clock {name}: {achieved:.2f} MHz achieved against {constraint:.2f} MHz, "
                          f"setup slack {slack:.3f} ns")
        if name not in clocks:
            errors.append(f"clock {name} ({constraint:.2f} MHz) is not in the clock list")
        elif constraint < clocks[name] * 0.999:
            errors.append(f"clock {name} is constrained to {constraint:.2f} MHz, below its "
                          f"{clocks[name]:.2f} MHz")
    for name in result["empty"]:
        lines.append(f"clock {name} has no interior paths")
    for launch, capture, achieved, verdict, constraint in result["related"]:
        lines.append(f"related {launch} -> {capture}: {achieved:.2f} MHz ({verdict} at {constraint:.2f} MHz)")
        if verdict != "PASS":
            errors.append(f"related clocks {launch} -> {capture}: {achieved:.2f} MHz against {constraint:.2f} MHz")
    for launch, capture, delay in result["clock_delays"]:
        lines.append(f"related {launch} -> {capture}: clock to clock delay {delay:.2f} ns")
    lines.append(f"{result['cross']} cross-domain path report(s); hold is analysed by nextpnr within each "
                 f"clock edge and between related clocks only")
    return errors, lines, missing


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="nextpnr log (-l) of a routed run")
    parser.add_argument("--list", default=os.path.join(root, "flow", "crossings.yaml"),
                        help="YAML file whose 'clocks' section gives every clock and its frequency")
    args = parser.parse_args(argv)

    try:
        clocks = load_clocks(args.list)
        with open(args.log, errors="replace") as handle:
            result, unparsed = parse(handle.read().splitlines())
        errors, lines, missing = check(result, unparsed, clocks)
    except (OSError, ValueError, KeyError, TypeError, ReportError, yaml.YAMLError) as exc:
        print(f"check_timing: cannot check {args.log}: {exc}", file=sys.stderr)
        return 2

    for line in lines:
        print(line)
    for error in errors:
        print(f"check_timing: {error}", file=sys.stderr)
    for problem in missing:
        print(f"check_timing: cannot check: {problem}", file=sys.stderr)
    if missing or errors:
        print(f"check_timing: FAIL, {len(errors) + len(missing)} problem(s) in {args.log}", file=sys.stderr)
        return 2 if missing else 1
    print(f"check_timing: every clock of {args.log} meets its constraint, no hold violation reported")
    return 0


if __name__ == "__main__":
    sys.exit(main())
