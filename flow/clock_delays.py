# post-route hook: routed delay of every clock net to its loads, and every clock tree cell with the
# routed delay into its clock input and its settings, for the skew and phase trim arithmetic of the
# clock plan, and the shortest paths between clocks for the hold check; written to $CLOCK_DELAYS
# as json
import json
import os

CLOCK_PORTS = {"CLK", "CLKI", "ECLKI", "ECLK", "SCLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR"}
TREE_INPUTS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "CLKDIVF": "CLKI",
               "EHXPLLL": "CLKI"}


# the python maps of nextpnr hand out an iterator that a for loop does not accept
def iterate(mapping):
    iterator = iter(mapping)
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


def entries(settings):
    return {str(key): str(value) for key, value in iterate(settings)}


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


# clock nets
nets = {}
for name, net in ctx.nets:
    if net.driver.cell is None or name.startswith("$PACKER_"):
        continue
    # a plain loop, because the python binding of net users cannot feed a comprehension
    loads = []
    for user in net.users:
        if user.port in CLOCK_PORTS:
            loads.append((user.cell.name, user.port, route_ns(net, user)))
    if not loads:
        continue
    loads.sort(key=lambda item: item[2])
    delays = [delay for _, _, delay in loads]
    nets[name] = {
        "driver": f"{net.driver.cell.name}.{net.driver.port}",
        "driver_cell": net.driver.cell.name,
        "driver_port": net.driver.port,
        "loads": len(loads),
        "min_ns": min(delays),
        "max_ns": max(delays),
        "examples": [f"{cell}.{port} {delay:.3f}" for cell, port, delay in loads[:2] + loads[-2:]],
    }

# clock tree cells
tree = {}
for name, cell in ctx.cells:
    port = TREE_INPUTS.get(cell.type)
    if port is None:
        continue
    entry = {"type": cell.type, "bel": str(cell.bel), "input": None}
    net = cell.ports[port].net
    if net is not None and net.driver.cell is not None:
        for user in net.users:
            if user.cell.name == name and user.port == port:
                entry["input"] = {"port": port, "net": net.name,
                                  "driver": f"{net.driver.cell.name}.{net.driver.port}",
                                  "driver_cell": net.driver.cell.name, "route_ns": route_ns(net, user)}
    if cell.type == "EHXPLLL":
        entry["params"] = entries(cell.params)
        entry["attrs"] = entries(cell.attrs)
    tree[name] = entry


# hold paths between clocks. every flop input that a flop of another clock reaches gets the
# shortest path from each launching clock, with clock-to-out and logic from the speed 8 timing
# database. nextpnr times every route at its slow pip delays, for the shortest path as well, so
# each route is summed here at the fast pip delays and, for comparison with the report, at the
# slow ones
DATABASE = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                        "ECP5", "timing", "speed_8", "cells.json")
COMB_INPUTS = {"A", "B", "C", "D", "M", "F1", "FXA", "FXB", "FCI"}
FLOP_INPUTS = ("DI", "M", "CE", "LSR")
# clock tree cells and global network pips; the crossing check assumes their spread while the
# database holds none of them
TREE_CELLS = ("DCC", "ECLKSYNC", "CLKDIV", "PLL")
TREE_PIPS = ("glb", "spine", "branch", "hpbx", "vprx", "eclk", "dcc", "pll")


def database_figures(path):
    with open(path) as handle:
        cells = json.load(handle)
    with open(os.path.join(os.path.dirname(path), "interconnect.json")) as handle:
        pips = json.load(handle)
    arcs, holds, setups = {}, {}, {}
    for cell in ("SLOGICB", "SCCU2C"):
        for entry in cells[cell]:
            if entry["type"] == "IOPath":
                arcs[(cell, entry["from_pin"], entry["to_pin"])] = min(entry["rising"][0], entry["falling"][0])
            elif entry["type"] == "SetupHold" and cell == "SLOGICB":
                pin = entry["pin"].rstrip("01")
                holds[pin] = max(holds.get(pin, 0), entry["hold"][2])
                setups[pin] = max(setups.get(pin, 0), entry["setup"][2])
    tree = sorted([name for name in cells if any(kind in name.upper() for kind in TREE_CELLS)]
                  + [name for name in pips if any(kind in name.lower() for kind in TREE_PIPS)])

    # the split cells of nextpnr; a carry cell takes the smaller figure of its two positions
    comb = {}

    def take(key, value):
        comb[key] = min(comb.get(key, value), value)

    for pin in "ABCD":
        take((pin, "F"), arcs[("SLOGICB", pin + "0", "F0")])
        take((pin, "OFX"), arcs[("SLOGICB", pin + "0", "OFX0")])
        for half in "01":
            take((pin, "F"), arcs[("SCCU2C", pin + half, "F" + half)])
            take((pin, "FCO"), arcs[("SCCU2C", pin + half, "FCO")])
    take(("M", "OFX"), arcs[("SLOGICB", "M0", "OFX0")])
    take(("F1", "OFX"), arcs[("SLOGICB", "A1", "OFX0")] - arcs[("SLOGICB", "A1", "F1")])
    take(("FXA", "OFX"), arcs[("SLOGICB", "FXA", "OFX1")])
    take(("FXB", "OFX"), arcs[("SLOGICB", "FXB", "OFX1")])
    take(("FCI", "F"), arcs[("SCCU2C", "FCI", "F0")])
    take(("FCI", "F"), arcs[("SCCU2C", "FCI", "F1")] - arcs[("SCCU2C", "FCI", "FCO")])
    take(("FCI", "FCO"), 0)
    return {"clock_to_out_ps": arcs[("SLOGICB", "CLK", "Q0")],
            "hold_ps": {pin: holds[pin] for pin in FLOP_INPUTS},
            "setup_ps": {pin: setups[pin] for pin in FLOP_INPUTS},
            "tree": tree,
            "comb_ps": comb}


def hold_paths(figures):
    # netlist in plain dicts
    cells, drivers = {}, {}
    for name, cell in ctx.cells:
        ports = {}
        for port, info in iterate(cell.ports):
            if info.net is not None:
                ports[str(port)] = info.net.name
        params = entries(cell.params)
        cells[name] = {"type": cell.type, "bel": cell.bel, "ports": ports,
                       "clkmux": params.get("CLKMUX", "CLK"), "srmode": params.get("SRMODE", "LSR_OVER_CE")}
    for name, net in ctx.nets:
        if net.driver.cell is not None:
            drivers[name] = (net.driver.cell.name, net.driver.port)

    def domain(cell):
        edge = "negedge" if cells[cell]["clkmux"] == "INV" else "posedge"
        return f"{edge} {cells[cell]['ports'].get('CLK')}"

    def arcs_into(cell, port):
        entry = cells[cell]
        if entry["type"] == "TRELLIS_COMB":
            return [(source, figures["comb_ps"][(source, port)]) for source in entry["ports"]
                    if source in COMB_INPUTS and (source, port) in figures["comb_ps"]]
        if entry["type"] == "TRELLIS_RAMW":
            return [(source, 0) for source in entry["ports"] if source[0] in "ABCD" and source[1:] in ("0", "1")]
        return []

    # launching clocks of every driver output, without routing
    launches = {}

    def launch_set(start):
        stack = [start]
        while stack:
            key = stack[-1]
            if key in launches:
                stack.pop()
                continue
            cell, port = key
            if cells[cell]["type"] == "TRELLIS_FF" and port == "Q" and "CLK" in cells[cell]["ports"]:
                launches[key] = {domain(cell)}
                stack.pop()
                continue
            inputs = [drivers[cells[cell]["ports"][source]] for source, _ in arcs_into(cell, port)
                      if cells[cell]["ports"][source] in drivers]
            waiting = [item for item in inputs if item not in launches and item not in stack]
            if waiting:
                stack.extend(waiting)
                continue
            launches[key] = set().union(*(launches.get(item, set()) for item in inputs))
            stack.pop()
        return launches[start]

    # routed delay of one load at the fast and the slow pip delays; the slow sum must equal nextpnr's
    wiremaps, mismatches = {}, []

    def route(net_name, cell, port):
        net = ctx.nets[net_name]
        if net_name not in wiremaps:
            wiremaps[net_name] = {str(wire): entry.pip for wire, entry in iterate(net.wires)}
        wires = wiremaps[net_name]
        fast = slow = 0
        cursor = ctx.getBelPinWire(cells[cell]["bel"], port)
        while cursor in wires and wires[cursor] is not None:
            pip = wires[cursor]
            delay = ctx.getPipDelay(pip)
            fast += delay.minDelay()
            slow += delay.maxDelay()
            cursor = str(ctx.getPipSrcWire(pip))
        for user in net.users:
            if user.cell.name == cell and user.port == port:
                nextpnr = ctx.getNetinfoRouteDelay(net, user)
                if nextpnr != slow:
                    mismatches.append(f"{net_name} -> {cell}.{port}: {slow} ps summed, {nextpnr} ps from nextpnr")
        return fast, slow

    # shortest arrival of each launching clock at a driver output: fast, slow and the step before
    arrivals = {}

    def arrival(start):
        stack = [start]
        while stack:
            key = stack[-1]
            if key in arrivals:
                stack.pop()
                continue
            cell, port = key
            if cells[cell]["type"] == "TRELLIS_FF" and port == "Q" and "CLK" in cells[cell]["ports"]:
                delay = figures["clock_to_out_ps"]
                arrivals[key] = {domain(cell): (delay, delay, None)}
                stack.pop()
                continue
            steps = [(source, delay, drivers.get(cells[cell]["ports"][source]))
                     for source, delay in arcs_into(cell, port)]
            waiting = [item for _, _, item in steps if item is not None and item not in arrivals and item not in stack]
            if waiting:
                stack.extend(waiting)
                continue
            best = {}
            for source, delay, item in steps:
                if item not in arrivals:
                    continue
                fast, slow = route(cells[cell]["ports"][source], cell, source)
                for clock, (early, model, _) in arrivals[item].items():
                    early, model = early + fast + delay, model + slow + delay
                    known = best.get(clock, (early + 1, model, None))
                    step = (item, cell, source, fast, delay) if early < known[0] else known[2]
                    best[clock] = (min(early, known[0]), min(model, known[1]), step)
            arrivals[key] = best
            stack.pop()
        return arrivals[start]

    # every launching flop of each clock in the logic cone of a driver output, so that the check can
    # tell whether all of them are gated and not only the one on the shortest path
    def launch_cells(start):
        found, seen, stack = {}, set(), [start]
        while stack:
            key = stack.pop()
            if key in seen:
                continue
            seen.add(key)
            cell, port = key
            if cells[cell]["type"] == "TRELLIS_FF" and port == "Q" and "CLK" in cells[cell]["ports"]:
                found.setdefault(domain(cell), set()).add(cell)
                continue
            stack.extend(drivers[cells[cell]["ports"][source]] for source, _ in arcs_into(cell, port)
                         if cells[cell]["ports"][source] in drivers)
        return found

    def path(item, clock):
        steps = []
        while item is not None:
            _, _, previous = arrivals[item][clock]
            if previous is None:
                steps.append(f"{item[0]}.{item[1]} clock-to-out {figures['clock_to_out_ps']}")
                break
            source_item, cell, source, fast, delay = previous
            steps.append(f"{cell}.{source} -> {cell}.{item[1]} logic {delay}")
            steps.append(f"{source_item[0]}.{source_item[1]} -> {cell}.{source} route {fast}")
            item = source_item
        return list(reversed(steps))

    endpoints, asynchronous = [], 0
    for name in sorted(cells):
        entry = cells[name]
        if entry["type"] != "TRELLIS_FF" or "CLK" not in entry["ports"]:
            continue
        capture = domain(name)
        for port in FLOP_INPUTS:
            net_name = entry["ports"].get(port)
            if net_name is None or net_name not in drivers:
                continue
            source = drivers[net_name]
            if not any(clock.split(" ", 1)[1] != capture.split(" ", 1)[1] for clock in launch_set(source)):
                continue
            fast, slow = route(net_name, name, port)
            found = {clock: (early + fast, model + slow) for clock, (early, model, _) in arrival(source).items()}
            record = {"cell": name, "port": port, "capture": capture, "net": net_name,
                      "hold_ns": figures["hold_ps"][port] / 1000.0,
                      "nextpnr_min_ns": min(model for _, model in found.values()) / 1000.0, "launches": {}}
            if port == "LSR" and entry["srmode"] == "ASYNC":
                record["asynchronous"] = True
                asynchronous += 1
            launchers = launch_cells(source)
            for clock, (early, _) in sorted(found.items()):
                if clock.split(" ", 1)[1] == capture.split(" ", 1)[1]:
                    continue
                steps = path(source, clock) + [f"{source[0]}.{source[1]} -> {name}.{port} route {fast}"]
                record["launches"][clock] = {"min_ns": early / 1000.0, "path": steps,
                                             "cells": sorted(launchers.get(clock, ()))}
            endpoints.append(record)
    comb = {f"{source}>{target}": delay for (source, target), delay in sorted(figures["comb_ps"].items())}
    return {"database": DATABASE,
            "figures": {"clock_to_out_ps": figures["clock_to_out_ps"], "hold_ps": figures["hold_ps"],
                        "setup_ps": figures["setup_ps"], "clock_tree_entries": figures["tree"], "comb_ps": comb},
            "endpoints": endpoints, "asynchronous_resets": asynchronous, "route_mismatches": mismatches[:20],
            "route_mismatch_count": len(mismatches)}


# a failure here is recorded for the crossing check rather than stopping the run
try:
    hold = hold_paths(database_figures(DATABASE))
except Exception as exc:  # noqa: BLE001
    hold = {"error": f"{type(exc).__name__}: {exc}"}

with open(os.environ.get("CLOCK_DELAYS", "clock_delays.json"), "w") as handle:
    json.dump({"nets": nets, "tree": tree, "hold": hold}, handle, indent=1, sort_keys=True)
