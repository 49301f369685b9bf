#!/usr/bin/env python3
"""Check every inter-clock path of a routed nextpnr report against the list of clock crossings."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

import yaml


class ReportError(Exception):
    pass


FEEDBACK_OUTPUTS = {"INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}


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


def same_clock(source, sink):
    return source.split(" ")[-1] == sink.split(" ")[-1]


def path_delay(path):
    try:
        return sum(float(step["delay"]) for step in path)
    except (KeyError, TypeError, ValueError) as exc:
        raise ReportError(f"path step without a delay: {exc}")


def delay_range(delay):
    values = [float(x) for x in delay] if isinstance(delay, list) else [float(delay)]
    return min(values), max(values)


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def load_list(path):
    with open(path) as handle:
        data = yaml.safe_load(handle)
    crossings = {}
    for entry in data.get("crossings") or []:
        key = (entry["from"], entry["to"])
        if key in crossings:
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]} listed twice")
        if ("bound_ns" in entry) == ("window_ns" in entry):
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]} needs exactly one of bound_ns and window_ns")
        if "window_ns" in entry and "skew" not in entry:
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]} has a window but no skew side")
        if not entry.get("captures") or not entry.get("synchronizer"):
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]} names no synchronizer or capture cells")
        crossings[key] = entry
    nets = {entry["net"]: entry for entry in data.get("nets") or []}
    if not crossings:
        raise ReportError(f"{path}: no crossings listed")
    return crossings, nets, data.get("skew")


# routed clock arrival

def setting(params, name):
    value = params[name]
    return int(value, 2) if re.fullmatch(r"[01]+", value) and len(value) > 8 else int(value)


def pll_output(entry, name, port):
    """Phase of a pll output against its reference pin, and the output period, in ns."""
    params, attrs = entry.get("params") or {}, entry.get("attrs") or {}
    feedback = FEEDBACK_OUTPUTS.get(params.get("FEEDBK_PATH"))
    if feedback is None:
        raise ReportError(f"pll {name}: feedback path {params.get('FEEDBK_PATH')!r} is not modelled")
    if "FREQUENCY_PIN_CLKI" not in attrs:
        raise ReportError(f"pll {name}: no FREQUENCY_PIN_CLKI, so the vco period is unknown")
    try:
        reference_ns = 1000.0 / float(attrs["FREQUENCY_PIN_CLKI"])
        vco_ns = reference_ns * setting(params, "CLKI_DIV") / (
            setting(params, "CLKFB_DIV") * setting(params, f"{feedback}_DIV"))

        # steps of an eighth vco period from the zero phase of each output
        def steps(output):
            return ((setting(params, f"{output}_CPHASE") - setting(params, f"{output}_DIV") + 1) * 8
                    + setting(params, f"{output}_FPHASE"))

        phase = (steps(port) - steps(feedback)) * vco_ns / 8
        period = setting(params, f"{port}_DIV") * vco_ns
    except (KeyError, ValueError, ZeroDivisionError) as exc:
        raise ReportError(f"pll {name}: setting missing or not understood: {exc}")
    return phase, period


def clock_arrival(delays, net_name):
    """Routed arrival of a clock at the root of its net, from the reference pin."""
    nets, tree = delays.get("nets") or {}, delays.get("tree") or {}
    if net_name not in nets:
        raise ReportError(f"clock net {net_name} not in the clock delays")
    cell, port = nets[net_name]["driver_cell"], nets[net_name]["driver_port"]
    arrival, steps, modulus, divided = 0.0, [], None, False
    while cell in tree:
        entry = tree[cell]
        if entry["type"] == "EHXPLLL":
            phase, period = pll_output(entry, cell, port)
            arrival += phase
            steps.append(f"{cell}.{port} phase {phase:+.3f}")
            if divided and modulus is None:
                modulus = period
        elif entry["type"] == "CLKDIVF":
            divided = True
        source = entry.get("input")
        if not source:
            raise ReportError(f"clock tree cell {cell} has no routed clock input")
        arrival += float(source["route_ns"])
        steps.append(f"{source['driver']} -> {cell}.{source['port']} {float(source['route_ns']):.3f}")
        cell, port = source["driver_cell"], source["driver"].rsplit(".", 1)[1]
    if divided and modulus is None:
        raise ReportError(f"clock {net_name} passes a divider with no pll behind it")
    return arrival, f"{cell}.{port}", list(reversed(steps)), modulus


def pll_references(delays):
    """Routed delay from the reference source to the clock input of every pll."""
    tree, result = delays.get("tree") or {}, {}
    for name, entry in sorted(tree.items()):
        if entry["type"] != "EHXPLLL":
            continue
        cell, total = name, 0.0
        while cell in tree:
            source = tree[cell].get("input")
            if not source:
                raise ReportError(f"clock tree cell {cell} has no routed clock input")
            total += float(source["route_ns"])
            cell = source["driver_cell"]
        result[name] = (total, cell, entry.get("bel", ""))
    return result


def probe_arrival(by_name, net):
    item = by_name.get(net)
    if item is None or not item.get("endpoints"):
        raise ReportError(f"probe net {net} not in the detailed net timings")
    ranges = [delay_range(endpoint["delay"]) for endpoint in item["endpoints"]]
    return min(low for low, _ in ranges), max(high for _, high in ranges)


def side_skews(skew, delays, by_name):
    """Skew of each word clock against the core clock, bounded by the divider phase check."""
    sides, errors, lines = {}, [], []
    core, core_source, core_steps, _ = clock_arrival(delays, skew["core"])
    for side, entry in skew["sides"].items():
        arrival, source, steps, modulus = clock_arrival(delays, entry["clock"])
        if source != core_source:
            raise ReportError(f"{entry['clock']} comes from {source}, the core clock from {core_source}")
        offset = arrival - core
        if modulus:
            offset -= modulus * round(offset / modulus)
        lag_floor, lag_limit = probe_arrival(by_name, entry["to_word"])
        lead_floor, lead_limit = probe_arrival(by_name, entry["to_core"])
        sides[side] = max(lag_limit, lead_limit)
        accepted = offset < lag_floor if offset >= 0 else -offset < lead_floor
        lines.append(f"skew {side}: routed clock offset {offset:+.3f} ns against the core clock "
                     f"({'lagging' if offset >= 0 else 'leading'}), always accepted up to "
                     f"{lag_floor:.3f} ns lag and {lead_floor:.3f} ns lead, "
                     f"phase check limit {sides[side]:.3f} ns used as the skew")
        lines.append(f"    {entry['clock']}: {arrival:.3f} ns from {source}: " + ", ".join(steps))
        if not accepted:
            errors.append(f"skew {side}: routed clock offset {offset:+.3f} ns is outside the window that "
                          f"the divider phase check always accepts, so the side may be refused at power-on")
    lines.append(f"    {skew['core']}: {core:.3f} ns from {core_source}: " + ", ".join(core_steps))
    sides["word"] = max(sides.values())
    return sides, errors, lines


def crossing_endpoints(report):
    """Capture cells of every inter-clock arrival in the detailed net timings.

    The report names one launch clock per net (that of its first entry) and repeats an endpoint
    once for every launch clock that reaches it, so the launch of an endpoint is known only on a
    net without repeats. Repeated endpoints are returned apart, by capture clock.
    """
    pairs, shared = defaultdict(list), defaultdict(set)
    for item in report["detailed_net_timings"]:
        launch = clock_name(item["event"])
        seen = defaultdict(int)
        for endpoint in item["endpoints"]:
            seen[(endpoint["cell"], endpoint["port"], endpoint["event"])] += 1
        repeated = any(count > 1 for count in seen.values())
        for endpoint in item["endpoints"]:
            capture = clock_name(endpoint["event"])
            if repeated:
                shared[capture].add(endpoint["cell"])
            elif not same_clock(launch, capture):
                pairs[(launch, capture)].append((endpoint["cell"], delay_range(endpoint["delay"])[1]))
    return pairs, shared


def check(report, crossings, nets, skew=None, delays=None):
    errors, lines = [], []
    for section in ("critical_paths", "fmax", "detailed_net_timings"):
        if section not in report:
            raise ReportError(f"report has no '{section}' section (run nextpnr with --detailed-timing-report)")
    by_name = {item["net"]: item for item in report["detailed_net_timings"]}

    sides = {}
    if skew:
        if delays is None:
            raise ReportError("the list bounds skew but no clock delays were given")
        sides, skew_errors, skew_lines = side_skews(skew, delays, by_name)
        errors += skew_errors
        lines += skew_lines

    worst = {}
    for entry in report["critical_paths"]:
        source, sink = clock_name(entry["from"]), clock_name(entry["to"])
        if same_clock(source, sink):
            continue
        worst[(source, sink)] = max(worst.get((source, sink), 0.0), path_delay(entry["path"]))
    endpoints, shared = crossing_endpoints(report)
    for key, cells in endpoints.items():
        worst[key] = max(worst.get(key, 0.0), max(delay for _, delay in cells))

    for key in sorted(worst):
        source, sink = key
        listed = crossings.get(key)
        if listed is None:
            errors.append(f"unlisted crossing {source} -> {sink}, worst path {worst[key]:.3f} ns, "
                          f"{len(endpoints.get(key, []))} capture cells")
            continue
        if "window_ns" in listed:
            side = listed["skew"]
            if side not in sides:
                raise ReportError(f"crossing {source} -> {sink}: skew side {side!r} unknown")
            bound = float(listed["window_ns"]) - sides[side]
            basis = f"{float(listed['window_ns']):.3f} less skew {side} {sides[side]:.3f}"
        else:
            bound = float(listed["bound_ns"])
            basis = "fixed"
        status = "ok" if worst[key] <= bound else "OVER"
        lines.append(f"{source:>24} -> {sink:<24} {worst[key]:7.3f} ns  bound {bound:6.3f} ns ({basis})  {status}")
        lines.append(f"{'':>28}synchronizer: {listed['synchronizer']}")
        if worst[key] > bound:
            errors.append(f"crossing {source} -> {sink}: worst path {worst[key]:.3f} ns exceeds its bound {bound:.3f} ns")

        patterns = [(pattern, pattern_regex(pattern)) for pattern in listed["captures"]]
        counts = dict.fromkeys(listed["captures"], 0)
        stray = []
        for cell, _ in endpoints.get(key, []):
            match = next((pattern for pattern, regex in patterns if regex.match(cell)), None)
            if match is None:
                stray.append(cell)
            else:
                counts[match] += 1
        lines.append(f"{'':>28}capture cells: " + ", ".join(f"{pattern} {count}" for pattern, count in counts.items()))
        if stray:
            errors.append(f"crossing {source} -> {sink}: {len(stray)} capture cell(s) outside the listed "
                          f"synchronizers: {', '.join(sorted(stray)[:5])}")

    for key in crossings:
        if key not in worst:
            errors.append(f"listed crossing {key[0]} -> {key[1]} not in the report")

    # a cell reached from more than one launch clock must be a listed capture of its clock
    for capture, cells in sorted(shared.items()):
        regexes = [pattern_regex(pattern) for key, listed in crossings.items() if key[1] == capture
                   for pattern in listed["captures"]]
        stray = sorted(cell for cell in cells if not any(regex.match(cell) for regex in regexes))
        lines.append(f"{'':>28}{len(cells)} cells reached from more than one launch clock into {capture}, "
                     f"{len(cells) - len(stray)} of them listed captures")
        if stray:
            errors.append(f"{len(stray)} cell(s) reached from more than one launch clock into {capture} are no "
                          f"listed capture: {', '.join(stray[:5])}")

    for name, listed in nets.items():
        item = by_name.get(name)
        if item is None:
            errors.append(f"listed net {name} not in the report")
            continue
        if not item["endpoints"]:
            errors.append(f"listed net {name} has no endpoints in the report")
            continue
        least, most = probe_arrival(by_name, name)
        bound = float(listed["bound_ns"])
        status = "ok" if most <= bound else "OVER"
        lines.append(f"{'net ' + name:>51} {most:7.3f} ns  bound {bound:6.3f} ns  {status}")
        if most > bound:
            errors.append(f"net {name}: routed delay {most:.3f} ns exceeds its bound {bound:.3f} ns")
        if "min_ns" in listed:
            floor = float(listed["min_ns"])
            status = "ok" if least >= floor else "UNDER"
            lines.append(f"{'net ' + name + ' (min)':>51} {least:7.3f} ns  floor {floor:6.3f} ns  {status}")
            if least < floor:
                errors.append(f"net {name}: routed minimum delay {least:.3f} ns is below its minimum {floor:.3f} ns")
    return errors, lines


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="nextpnr --report JSON of a routed design")
    parser.add_argument("--list", default=os.path.join(root, "flow", "crossings.yaml"))
    parser.add_argument("--clock-delays", help="clock_delays.json of the same run (default: beside the report)")
    args = parser.parse_args(argv)

    try:
        crossings, nets, skew = load_list(args.list)
        with open(args.report) as handle:
            report = json.load(handle)
        delays = None
        if skew:
            path = args.clock_delays or os.path.join(os.path.dirname(args.report), "clock_delays.json")
            with open(path) as handle:
                delays = json.load(handle)
        errors, lines = check(report, crossings, nets, skew, delays)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, ReportError, yaml.YAMLError) as exc:
        print(f"check_crossings: cannot check: {exc}", file=sys.stderr)
        return 2

    for line in lines:
        print(line)
    for error in errors:
        print(f"check_crossings: {error}", file=sys.stderr)
    if errors:
        print(f"check_crossings: FAIL, {len(errors)} problem(s) in {args.report}", file=sys.stderr)
        return 1
    print(f"check_crossings: every inter-clock path of {args.report} is listed, captured by its "
          f"synchronizers and within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
