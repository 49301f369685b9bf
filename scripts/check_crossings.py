#!/usr/bin/env python3
"""Check every inter-clock path of a routed nextpnr report against the list of clock crossings, and hold
across the crossings of related clocks."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict
from fractions import Fraction

import yaml

import crossing_netlist


class ReportError(Exception):
    pass


FEEDBACK_OUTPUTS = {"INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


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
        if not (entry.get("captures") or entry.get("launches")) or not entry.get("synchronizer"):
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]} names no synchronizer, captures or launches")
        enabled = entry.get("enabled")
        if enabled is not None and (enabled.get("edges") not in ("capture", "launch") or not enabled.get("cells")):
            raise ReportError(f"{path}: crossing {key[0]} -> {key[1]}: an enable needs edges (capture or launch) "
                              f"and the cells it gates")
        crossings[key] = entry
    nets = {entry["net"]: entry for entry in data.get("nets") or []}
    if not crossings:
        raise ReportError(f"{path}: no crossings listed")
    return crossings, nets, data.get("skew")


def load_hold(path):
    """Clocks of one reference that the hold check relates, with their periods and offset sides."""
    with open(path) as handle:
        data = yaml.safe_load(handle)
    hold = data.get("hold")
    if not hold:
        return None
    rates = {entry["clock"]: entry["mhz"] for entry in data.get("clocks") or []}
    sides = {hold["reference"]: None, **(hold.get("clocks") or {})}
    if (data.get("skew") or {}).get("sides") is None:
        raise ReportError(f"{path}: the hold check takes the clock offsets from the skew section, which is missing")
    periods = {}
    for clock, side in sides.items():
        if clock not in rates:
            raise ReportError(f"{path}: hold clock {clock} has no frequency in the clock list")
        if side is not None and side not in data["skew"]["sides"]:
            raise ReportError(f"{path}: hold clock {clock} names the unknown skew side {side!r}")
        periods[clock] = Fraction(1000) / Fraction(str(rates[clock]))
    spread = hold.get("tree_spread_ns") or {}
    if set(spread) != set(sides):
        raise ReportError(f"{path}: the hold section must give tree_spread_ns for exactly the clocks {sorted(sides)}")
    assertion = hold.get("enable_assertion")
    if assertion is None or not assertion.get("file") or not assertion.get("block"):
        raise ReportError(f"{path}: the hold section names no enable_assertion (file and block)")
    return {"sides": sides, "periods": periods, "reference": hold["reference"],
            "spread": {clock: float(value) for clock, value in spread.items()},
            "spread_source": hold.get("tree_spread_source", ""), "assertion": assertion}


def assertion_found(assertion):
    """The testbench block that proves the crossing enables, looked up in its file."""
    path = os.path.join(ROOT, assertion["file"])
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        return False
    return re.search(r"\bbegin\s*:\s*" + re.escape(assertion["block"]) + r"\b", text) is not None


class Selection:
    """Which routed cells the list accepts. With a netlist, a register is accepted where the netlist
    check accepts it, by its crossing mark and RTL names, and a cell that is no register (a clock
    cell or an I/O) by its instance or port name. Without one, the list's patterns are matched
    against the cell names of the report, as in the hand-made cases of tests/cases/crossings."""

    def __init__(self, crossings, netlist=None):
        self.crossings = crossings
        self.netlist = netlist
        if netlist is not None:
            clocks = sorted({part.split(" ")[-1] for key in crossings for part in key if part != "<async>"})
            errors, _, self.found, self.accepted = crossing_netlist.check(netlist, crossings, clocks)
            if errors:
                raise ReportError(f"the netlist check fails ({len(errors)} problem(s)), for example {errors[0]}")

    def register(self, cell):
        if self.netlist is None:
            return None
        if cell in self.found.registers:
            return cell
        if cell not in self.netlist.cells and re.search(r"_TRELLIS_FF", cell):
            raise ReportError(f"routed cell {cell} is not in the netlist, so its marks are unknown")
        return None

    def captures(self, key, cell):
        register = self.register(cell)
        if register is not None:
            return register in self.accepted.get(key, ())
        return any(pattern_regex(pattern).match(cell) for pattern in self.crossings[key].get("captures") or [])

    def marked(self, patterns, cell, role):
        register = self.register(cell)
        if self.netlist is None:
            return any(pattern_regex(pattern).match(cell) for pattern in patterns)
        return register is not None and self.found.registers[register]["mark"] == role \
            and crossing_netlist.matches(patterns, self.found.rtl_names(register))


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


def probe_arrival(by_name, net, traced=None):
    """Least and greatest arrival of a net. nextpnr's least arrival takes the slow pip delays, so the
    fast-routing minimum traced by the post-route hook replaces it where there is one."""
    item = by_name.get(net)
    if item is None or not item.get("endpoints"):
        raise ReportError(f"probe net {net} not in the detailed net timings")
    ranges = [delay_range(endpoint["delay"]) for endpoint in item["endpoints"]]
    least = min(low for low, _ in ranges)
    return min(least, (traced or {}).get(net, least)), max(high for _, high in ranges)


def traced_minimums(delays):
    traced = {}
    for endpoint in ((delays or {}).get("hold") or {}).get("endpoints") or []:
        for launch in endpoint["launches"].values():
            traced[endpoint["net"]] = min(traced.get(endpoint["net"], math.inf), float(launch["min_ns"]))
    return traced


def side_skews(skew, delays, by_name, traced=None):
    """Skew of each word clock against the core clock, bounded by the divider phase check."""
    sides, errors, lines, offsets = {}, [], [], {}
    core, core_source, core_steps, _ = clock_arrival(delays, skew["core"])
    for side, entry in skew["sides"].items():
        arrival, source, steps, modulus = clock_arrival(delays, entry["clock"])
        if source != core_source:
            raise ReportError(f"{entry['clock']} comes from {source}, the core clock from {core_source}")
        offset = arrival - core
        if modulus:
            offset -= modulus * round(offset / modulus)
        offsets[side] = offset
        lag_floor, lag_limit = probe_arrival(by_name, entry["to_word"], traced)
        lead_floor, lead_limit = probe_arrival(by_name, entry["to_core"], traced)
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
    return sides, errors, lines, offsets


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


# hold between related clocks

def hold_separation(launch, capture, periods, gated=None, reference=None):
    """Least time from a launch edge back to the last capture edge at or before it, in the planned
    phase, where every rising edge of the slower clock meets a rising edge of the faster one. A
    gated side ('launch' or 'capture') uses only its edges that meet no edge of the reference clock."""
    def edges(event):
        edge, clock = event.split(" ")
        return (periods[clock] / 2 if edge == "negedge" else Fraction(0)), periods[clock]

    launch_first, launch_period = edges(launch)
    capture_first, capture_period = edges(capture)
    common = Fraction(math.lcm(launch_period.numerator, capture_period.numerator),
                      math.gcd(launch_period.denominator, capture_period.denominator))
    if gated is not None:
        common = Fraction(math.lcm(common.numerator, periods[reference].numerator),
                          math.gcd(common.denominator, periods[reference].denominator))

    def between(time):
        return gated is None or time % periods[reference] != 0

    captures = [capture_first + step * capture_period for step in range(-1, int(common / capture_period) + 1)]
    if gated == "capture":
        captures = [time for time in captures if between(time)]
    separations = []
    for step in range(int(common / launch_period)):
        launch_time = launch_first + step * launch_period
        if gated == "launch" and not between(launch_time):
            continue
        if gated == "capture":
            hold_edge = max(time for time in captures if time <= launch_time)
        else:
            hold_edge = capture_first + math.floor((launch_time - capture_first) / capture_period) * capture_period
        separations.append(launch_time - hold_edge)
    if not separations:
        raise ReportError(f"{launch} -> {capture}: no launch edge left by the enable")
    return float(min(separations))


def path_parts(steps):
    parts = {"clock-to-out": 0, "route": 0, "logic": 0}
    for step in steps:
        match = re.search(r" (clock-to-out|route|logic) (-?\d+)$", step)
        if not match:
            raise ReportError(f"hold path step not understood: {step!r}")
        parts[match.group(1)] += int(match.group(2))
    return parts


def report_minimums(report):
    """Least arrival that nextpnr gives each capture input, and the inter-clock pairs of nets
    without repeated endpoints."""
    least, pairs = {}, defaultdict(set)
    for item in report["detailed_net_timings"]:
        launch = clock_name(item["event"])
        seen = defaultdict(int)
        for endpoint in item["endpoints"]:
            seen[(endpoint["cell"], endpoint["port"])] += 1
        for endpoint in item["endpoints"]:
            key = (endpoint["cell"], endpoint["port"])
            least[key] = min(least.get(key, math.inf), delay_range(endpoint["delay"])[0])
            capture = clock_name(endpoint["event"])
            if max(seen.values()) == 1 and not same_clock(launch, capture):
                pairs[(launch, capture)].add(key)
    return least, pairs


def window_extremes(skew, hold, by_name, figures):
    """Largest word clock lag and lead against clk_core that the divider phase check accepts at
    any load: the probe arrival at slow routing and the setup time of the probe flop, where it
    still reads the planned phase, widened by the spread of both global clock trees."""
    setups, entries = figures.get("setup_ps"), figures.get("clock_tree_entries")
    if setups is None or entries is None:
        raise ReportError("the clock delays give no setup times or clock tree entries (run the current "
                          "flow/clock_delays.py)")
    if entries:
        raise ReportError(f"the timing database holds clock tree figures ({', '.join(entries[:5])}), so the "
                          f"assumed tree spread of the hold section must be bounded from them")
    clocks = {side: clock for clock, side in hold["sides"].items() if side is not None}
    extremes, lines = {}, []
    for side, entry in skew["sides"].items():
        if side not in clocks:
            raise ReportError(f"skew side {side} has no clock in the hold section")
        spread = hold["spread"][hold["reference"]] + hold["spread"][clocks[side]]
        extremes[side] = {}
        for direction, net in (("lag", entry["to_word"]), ("lead", entry["to_core"])):
            item = by_name.get(net)
            if item is None or not item.get("endpoints"):
                raise ReportError(f"probe net {net} not in the detailed net timings")
            arrival = max(delay_range(endpoint["delay"])[1] for endpoint in item["endpoints"])
            ports = {re.sub(r"\d+$", "", endpoint["port"]) for endpoint in item["endpoints"]}
            if not ports <= set(setups):
                raise ReportError(f"probe net {net}: no setup time for port(s) {sorted(ports - set(setups))}")
            setup = max(setups[port] for port in ports) / 1000.0
            extremes[side][direction] = arrival + setup + spread
            lines.append(f"window {side}: accepted {direction} {extremes[side][direction]:.3f} ns = probe "
                         f"{net} {arrival:.3f} + setup {setup:.3f} + tree spread {spread:.3f} "
                         f"({hold['spread_source'] or 'assumed'})")
    return extremes, lines


def hold_margins(report, crossings, delays, hold, offsets, skew=None, by_name=None, selection=None):
    errors, lines = [], []
    found = delays.get("hold")
    if not found:
        raise ReportError("the clock delays have no hold section (run nextpnr with flow/clock_delays.py)")
    if "error" in found:
        raise ReportError(f"the hold paths were not traced: {found['error']}")
    if found.get("route_mismatch_count"):
        raise ReportError(f"{found['route_mismatch_count']} routed delays summed from the pips differ from "
                          f"nextpnr's, for example {found['route_mismatches'][0]}")
    sides = hold["sides"]
    clocks = sides

    def offset(clock):
        return 0.0 if sides[clock] is None else offsets[sides[clock]]

    def related(event):
        return event != "<async>" and event.split(" ")[1] in clocks

    extremes, window_lines = window_extremes(skew, hold, by_name, found.get("figures") or {})
    lines += window_lines
    probes = {net for entry in skew["sides"].values() for net in (entry["to_word"], entry["to_core"])}
    reference = hold["reference"]
    credited_assertion = assertion_found(hold["assertion"])
    for (launch, capture), listed in sorted(crossings.items()):
        if listed.get("enabled") and not credited_assertion:
            errors.append(f"hold: {launch} -> {capture} declares an enable, but {hold['assertion']['file']} has no "
                          f"block {hold['assertion']['block']}, so its hold separation is not credited")

    # a gated capture is named by its cell, a gated launch by every launching flop of the clock
    def gating(launch, capture, cell, entry):
        enabled = crossings[(launch, capture)].get("enabled")
        if not enabled or not credited_assertion:
            return None
        if enabled["edges"] == "capture":
            names = [cell]
        elif "cells" in entry:
            names = entry["cells"]
        else:
            raise ReportError(f"{cell}: the traced path from {launch} names no launching cells (run the current "
                              f"flow/clock_delays.py)")
        role = "capture" if enabled["edges"] == "capture" else "launch"
        matched = names and all(selection.marked(enabled["cells"], name, role) for name in names)
        return enabled["edges"] if matched else None

    least, pairs = report_minimums(report)
    worst, covered, asynchronous = {}, defaultdict(set), 0
    extreme_worst, credited = {}, defaultdict(int)
    for endpoint in found["endpoints"]:
        key = (endpoint["cell"], endpoint["port"])
        capture = clock_name(endpoint["capture"])
        if key not in least:
            errors.append(f"hold: {key[0]}.{key[1]} is not in the report's net timings")
        elif endpoint["nextpnr_min_ns"] > least[key] + 0.002:
            errors.append(f"hold: {key[0]}.{key[1]} shortest arrival {endpoint['nextpnr_min_ns']:.3f} ns at slow "
                          f"routing is above nextpnr's {least[key]:.3f} ns, so a shorter path was missed")
        for launch_event, entry in endpoint["launches"].items():
            launch = clock_name(launch_event)
            covered[(launch, capture)].add(key)
            if not (related(launch) and related(capture)):
                continue
            if endpoint.get("asynchronous"):
                asynchronous += 1
                continue
            if (launch, capture) not in crossings:
                errors.append(f"hold: unlisted crossing {launch} -> {capture} into {key[0]}.{key[1]}")
                continue
            gated = gating(launch, capture, endpoint["cell"], entry)
            credited[(launch, capture)] += gated is not None
            separation = hold_separation(launch, capture, hold["periods"], gated, reference)
            skew = offset(launch.split(" ")[1]) - offset(capture.split(" ")[1])
            margin = separation + float(entry["min_ns"]) + skew - float(endpoint["hold_ns"])
            if (launch, capture) not in worst or margin < worst[(launch, capture)][0]:
                worst[(launch, capture)] = (margin, separation, skew, endpoint, entry)

            # the same input with the word clock at the far end of the accepted phase window
            launch_clock, capture_clock = launch.split(" ")[1], capture.split(" ")[1]
            if endpoint["net"] in probes or reference not in (launch_clock, capture_clock) \
                    or launch_clock == capture_clock:
                continue
            side = clocks[capture_clock if launch_clock == reference else launch_clock]
            direction = "lag" if launch_clock == reference else "lead"
            extreme = extremes[side][direction]
            margin = separation + float(entry["min_ns"]) - extreme - float(endpoint["hold_ns"])
            if (launch, capture) not in extreme_worst or margin < extreme_worst[(launch, capture)][0]:
                extreme_worst[(launch, capture)] = (margin, separation, direction, extreme, endpoint, entry)

    for (launch, capture), listed in sorted(crossings.items()):
        if not (related(launch) and related(capture)):
            continue
        if (launch, capture) not in worst:
            errors.append(f"hold: listed crossing {launch} -> {capture} has no routed minimum path")
            continue
        margin, separation, skew, endpoint, entry = worst[(launch, capture)]
        where = f"{endpoint['cell']}.{endpoint['port']}"
        shortest = float(entry["min_ns"])
        parts = {name: value / 1000 for name, value in path_parts(entry["path"]).items()}
        lines.append(f"hold {launch} -> {capture}: worst margin {margin:+.3f} ns at {where}  "
                     f"{'ok' if margin >= 0 else 'NEGATIVE'}")
        lines.append(f"{'':>28}edge separation {separation:.3f}, shortest path {shortest:.3f} (clock-to-out "
                     f"{parts['clock-to-out']:.3f}, route {parts['route']:.3f}, logic {parts['logic']:.3f}), "
                     f"clock offset {skew:+.3f} (launch less capture), hold {float(endpoint['hold_ns']):.3f} ns")
        lines.append(f"{'':>28}from {entry['path'][0].split(' ')[0]}")
        if margin < 0:
            errors.append(f"hold: crossing {launch} -> {capture}: margin {margin:+.3f} ns at {where} (path "
                          f"{shortest:.3f} ns, separation {separation:.3f} ns, offset {skew:+.3f} ns)")
        if listed.get("enabled"):
            lines.append(f"{'':>28}{credited[(launch, capture)]} input(s) gated on the {listed['enabled']['edges']} "
                         f"side, credited with the edges between core edges")
            if credited_assertion and not credited[(launch, capture)]:
                errors.append(f"hold: {launch} -> {capture} declares an enable, but no traced path matches its cells")
        if (launch, capture) in extreme_worst:
            margin, separation, direction, extreme, endpoint, entry = extreme_worst[(launch, capture)]
            where = f"{endpoint['cell']}.{endpoint['port']}"
            lines.append(f"{'':>28}at the accepted {direction} of {extreme:.3f} ns: worst margin {margin:+.3f} ns at "
                         f"{where}, separation {separation:.3f}, shortest path {float(entry['min_ns']):.3f}  "
                         f"{'ok' if margin >= 0 else 'NEGATIVE'}")
            if margin < 0:
                errors.append(f"hold: crossing {launch} -> {capture}: margin {margin:+.3f} ns at {where} with the word "
                              f"clock at the accepted {direction} of {extreme:.3f} ns (path {float(entry['min_ns']):.3f} "
                              f"ns, separation {separation:.3f} ns), so the phase check may release the side "
                              f"with this hold broken")

    # every capture input that nextpnr shows for a related pair must have its traced minimum
    for (launch, capture), keys in sorted(pairs.items()):
        if not (related(launch) and related(capture)):
            continue
        missing = sorted(keys - covered[(launch, capture)])
        if missing:
            errors.append(f"hold: {len(missing)} capture input(s) of {launch} -> {capture} have no traced "
                          f"path: " + ", ".join(f"{cell}.{port}" for cell, port in missing[:5]))
    if asynchronous:
        lines.append(f"{'':>28}{asynchronous} asynchronous reset input(s) reached from a related clock, "
                     f"left out of hold")
    return errors, lines


def check(report, crossings, nets, skew=None, delays=None, hold=None, selection=None, figures=None):
    """Errors and report lines of one routed run; figures, if given, receives the worst routed path and
    the bound of every listed crossing found in the report, by (source, sink)."""
    errors, lines = [], []
    selection = selection or Selection(crossings)
    for section in ("critical_paths", "fmax", "detailed_net_timings"):
        if section not in report:
            raise ReportError(f"report has no '{section}' section (run nextpnr with --detailed-timing-report)")
    by_name = {item["net"]: item for item in report["detailed_net_timings"]}

    sides, traced = {}, traced_minimums(delays) if hold else {}
    if skew:
        if delays is None:
            raise ReportError("the list bounds skew but no clock delays were given")
        sides, skew_errors, skew_lines, offsets = side_skews(skew, delays, by_name, traced)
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
        if figures is not None:
            figures[key] = (worst[key], bound)
        status = "ok" if worst[key] <= bound else "OVER"
        lines.append(f"{source:>24} -> {sink:<24} {worst[key]:7.3f} ns  bound {bound:6.3f} ns ({basis})  {status}")
        lines.append(f"{'':>28}synchronizer: {listed['synchronizer']}")
        if worst[key] > bound:
            errors.append(f"crossing {source} -> {sink}: worst path {worst[key]:.3f} ns exceeds its bound {bound:.3f} ns")

        cells = sorted({cell for cell, _ in endpoints.get(key, [])})
        stray = [cell for cell in cells if not selection.captures(key, cell)]
        lines.append(f"{'':>28}capture cells: {len(cells) - len(stray)} accepted, {len(stray)} not")
        if stray:
            errors.append(f"crossing {source} -> {sink}: {len(stray)} capture cell(s) outside the listed "
                          f"synchronizers: {', '.join(sorted(stray)[:5])}")

    for key in crossings:
        if key not in worst:
            errors.append(f"listed crossing {key[0]} -> {key[1]} not in the report")

    # a cell reached from more than one launch clock must be a listed capture of its clock
    for capture, cells in sorted(shared.items()):
        keys = [key for key in crossings if key[1] == capture]
        stray = sorted(cell for cell in cells if not any(selection.captures(key, cell) for key in keys))
        lines.append(f"{'':>28}{len(cells)} cells reached from more than one launch clock into {capture}, "
                     f"{len(cells) - len(stray)} of them listed captures")
        if stray:
            errors.append(f"{len(stray)} cell(s) reached from more than one launch clock into {capture} are no "
                          f"listed capture: {', '.join(stray[:5])}")

    if hold:
        if not skew:
            raise ReportError("the hold check needs the clock offsets of the skew section")
        hold_errors, hold_lines = hold_margins(report, crossings, delays, hold, offsets, skew, by_name, selection)
        errors += hold_errors
        lines += hold_lines

    for name, listed in nets.items():
        item = by_name.get(name)
        if item is None:
            errors.append(f"listed net {name} not in the report")
            continue
        if not item["endpoints"]:
            errors.append(f"listed net {name} has no endpoints in the report")
            continue
        least, most = probe_arrival(by_name, name, traced)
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
    parser.add_argument("--netlist", help="synthesized netlist of the same run, whose crossing marks select the "
                                          "cells (default: tpg_top.json beside the report)")
    parser.add_argument("--cell-names", action="store_true",
                        help="match the list's patterns against the report's cell names, for reports without a netlist")
    args = parser.parse_args(argv)

    try:
        crossings, nets, skew = load_list(args.list)
        hold = load_hold(args.list)
        with open(args.report) as handle:
            report = json.load(handle)
        delays = None
        if skew or hold:
            path = args.clock_delays or os.path.join(os.path.dirname(args.report), "clock_delays.json")
            with open(path) as handle:
                delays = json.load(handle)
        netlist = None
        if not args.cell_names:
            netlist = crossing_netlist.load(args.netlist or os.path.join(os.path.dirname(args.report), "tpg_top.json"))
        errors, lines = check(report, crossings, nets, skew, delays, hold, Selection(crossings, netlist))
    except (OSError, ValueError, KeyError, TypeError, AttributeError, ReportError, crossing_netlist.NetlistError,
            yaml.YAMLError) as exc:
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
          f"synchronizers and within its bound" + (", and holds across the related clocks" if hold else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
