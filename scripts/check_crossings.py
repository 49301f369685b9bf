#!/usr/bin/env python3
"""Check the inter-clock paths of a routed nextpnr report against the list of clock crossings."""

import argparse
import json
import os
import re
import sys

import yaml


class ReportError(Exception):
    pass


def clock_name(event):
    """'posedge $glbnet$spi_sck$TRELLIS_IO_IN' -> 'posedge spi_sck'."""
    if event == "<async>":
        return event
    match = re.fullmatch(r"(posedge|negedge) (.+)", event)
    if not match:
        raise ReportError(f"clock event not understood: {event!r}")
    net = match.group(2)
    net = re.sub(r"^\$glbnet\$", "", net)
    net = re.sub(r"\$TRELLIS_IO_IN$", "", net)
    net = re.sub(r"^shell\.", "", net)
    return f"{match.group(1)} {net}"


def path_delay(path):
    try:
        return sum(float(step["delay"]) for step in path)
    except (KeyError, TypeError, ValueError) as exc:
        raise ReportError(f"path step without a delay: {exc}")


def load_list(path):
    with open(path) as handle:
        data = yaml.safe_load(handle)
    crossings = {}
    for entry in data.get("crossings") or []:
        key = (entry["from"], entry["to"])
        if key in crossings:
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]} listed twice")
        crossings[key] = entry
    nets = {entry["net"]: entry for entry in data.get("nets") or []}
    if not crossings:
        raise ReportError(f"{path}: no crossings listed")
    return crossings, nets


def check(report, crossings, nets):
    errors, lines = [], []
    for section in ("critical_paths", "fmax"):
        if section not in report:
            raise ReportError(f"report has no '{section}' section")
    if nets and "detailed_net_timings" not in report:
        raise ReportError("report has no 'detailed_net_timings' section (run nextpnr with "
                          "--detailed-timing-report)")

    seen = set()
    for entry in report["critical_paths"]:
        source, sink = clock_name(entry["from"]), clock_name(entry["to"])
        if source == sink:
            continue
        delay = path_delay(entry["path"])
        key = (source, sink)
        seen.add(key)
        listed = crossings.get(key)
        if listed is None:
            errors.append(f"unlisted crossing {source} -> {sink}, worst path {delay:.3f} ns")
            continue
        bound = float(listed["bound_ns"])
        status = "ok" if delay <= bound else "OVER"
        lines.append(f"{source:>24} -> {sink:<24} {delay:7.3f} ns  bound {bound:6.3f} ns  {status}")
        if delay > bound:
            errors.append(f"crossing {source} -> {sink}: worst path {delay:.3f} ns exceeds "
                          f"its bound {bound:.3f} ns")
    for key in crossings:
        if key not in seen:
            errors.append(f"listed crossing {key[0]} -> {key[1]} not in the report")

    if nets:
        by_name = {item["net"]: item for item in report["detailed_net_timings"]}
        for name, listed in nets.items():
            item = by_name.get(name)
            if item is None:
                errors.append(f"listed net {name} not in the report")
                continue
            # an endpoint delay is a [min, max] pair or one figure
            if not item["endpoints"]:
                errors.append(f"listed net {name} has no endpoints in the report")
                continue
            worst, least = 0.0, None
            for endpoint in item["endpoints"]:
                delay = endpoint["delay"]
                delays = [float(x) for x in delay] if isinstance(delay, list) else [float(delay)]
                worst = max(worst, max(delays))
                least = min(delays) if least is None else min(least, min(delays))
            bound = float(listed["bound_ns"])
            status = "ok" if worst <= bound else "OVER"
            lines.append(f"{'net ' + name:>51} {worst:7.3f} ns  bound {bound:6.3f} ns  {status}")
            if worst > bound:
                errors.append(f"net {name}: routed delay {worst:.3f} ns exceeds its bound {bound:.3f} ns")
            if "min_ns" in listed:
                floor = float(listed["min_ns"])
                status = "ok" if least >= floor else "UNDER"
                lines.append(f"{'net ' + name + ' (min)':>51} {least:7.3f} ns  floor {floor:6.3f} ns  {status}")
                if least < floor:
                    errors.append(f"net {name}: routed minimum delay {least:.3f} ns is below its minimum "
                                  f"{floor:.3f} ns")
    return errors, lines


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON of a routed design")
    parser.add_argument("--list", default=os.path.join(root, "flow", "crossings.yaml"))
    args = parser.parse_args(argv)

    try:
        crossings, nets = load_list(args.list)
        with open(args.report) as handle:
            report = json.load(handle)
        errors, lines = check(report, crossings, nets)
    except (OSError, ValueError, KeyError, TypeError, ReportError, yaml.YAMLError) as exc:
        print(f"check_crossings: cannot check: {exc}", file=sys.stderr)
        return 2

    for line in lines:
        print(line)
    for error in errors:
        print(f"check_crossings: {error}", file=sys.stderr)
    if errors:
        print(f"check_crossings: FAIL, {len(errors)} problem(s) in {args.report}", file=sys.stderr)
        return 1
    print(f"check_crossings: every inter-clock path of {args.report} is listed and within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
