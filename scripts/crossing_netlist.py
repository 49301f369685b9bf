#!/usr/bin/env python3
"""Check every clock crossing of a synthesized netlist against the list of clock crossings, by the
crossing marks of the RTL."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MARK = "crossing"
ROLES = ("capture", "launch")

# combinational cells: each output and the inputs that it depends on
LUT_INPUTS = ("A", "B", "C", "D")
COMBINATIONAL = {
    "LUT4": {"Z": LUT_INPUTS},
    "CCU2C": {"S0": ("A0", "B0", "C0", "D0", "CIN"), "S1": ("A1", "B1", "C1", "D1", "CIN"),
              "COUT": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN")},
    "PFUMX": {"Z": ("ALUT", "BLUT", "C0")},
    "L6MUX21": {"Z": ("D0", "D1", "SD")},
    "DELAYF": {"Z": ("A",)},
    "DELAYG": {"Z": ("A",)},
    "INV": {"Z": ("A",)},
}

# clock buffers that a clock is traced through, and the cells where a clock starts
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO")}
CLOCK_SOURCES = {"EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"), "CLKDIVF": ("CDIVX",)}

# registers other than TRELLIS_FF: their clock pin, and the outputs or inputs that it times
IO_REGISTERS = {"IDDRX2F": ("SCLK", ("Q0", "Q1", "Q2", "Q3"), ()),
                "ODDRX2F": ("SCLK", (), ("D0", "D1", "D2", "D3"))}


class NetlistError(Exception):
    pass


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def public(name):
    return not name.startswith("$") and re.search(r"_(LUT4|TRELLIS_FF|CCU2C|DP16KD)(_|$)", name) is None


class Netlist:
    """The flattened design: every register with its clock, its marks and its RTL names, and the
    registers, block RAM outputs and ports in the combinational cone of each register input."""

    def __init__(self, data):
        modules = data.get("modules") or {}
        tops = [name for name, module in modules.items() if str(module.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise NetlistError(f"the netlist has {len(tops)} top modules")
        top = tops[0]
        self.drivers = {}
        self.names = defaultdict(list)
        self.cells = {}
        self.ports = {}
        self._flatten(modules, top, "", {})

    def _flatten(self, modules, name, prefix, outer):
        module = modules[name]

        def bit(value):
            if not isinstance(value, int):
                return value
            return outer.get(value, (prefix, value))

        for net, entry in module.get("netnames", {}).items():
            if entry.get("hide_name") or not public(net) or "hdlname" not in entry.get("attributes", {}):
                continue
            for index, value in enumerate(entry["bits"]):
                if isinstance(value, int):
                    self.names[bit(value)].append(f"{prefix}{net}" + (f"[{index}]" if len(entry["bits"]) > 1 else ""))
        if not prefix:
            for port, entry in module.get("ports", {}).items():
                for value in entry["bits"]:
                    if isinstance(value, int) and entry["direction"] == "input":
                        self.drivers[bit(value)] = ("port", port)
                        self.ports[port] = entry
        for cell, entry in module.get("cells", {}).items():
            kind = entry["type"]
            connections = {pin: [bit(value) for value in values] for pin, values in entry["connections"].items()}
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox") and modules[kind].get("cells") is not None \
                    and kind not in COMBINATIONAL and kind != "TRELLIS_FF":
                inner = {}
                for pin, values in entry["connections"].items():
                    for value, inner_value in zip(values, modules[kind]["ports"][pin]["bits"]):
                        if isinstance(inner_value, int):
                            inner[inner_value] = bit(value)
                self._flatten(modules, kind, f"{prefix}{cell}.", inner)
                continue
            name = f"{prefix}{cell}"
            self.cells[name] = {"type": kind, "connections": connections, "parameters": entry.get("parameters", {}),
                                "attributes": entry.get("attributes", {})}
            directions = entry.get("port_directions", {})
            for pin, values in connections.items():
                if directions.get(pin) == "output":
                    for value in values:
                        if isinstance(value, tuple):
                            self.drivers[value] = (name, pin)


def load(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as exc:
        raise NetlistError(f"cannot read {path}: {exc}")
    return Netlist(data)


class Crossings:
    """Clock domains and crossings of a netlist."""

    def __init__(self, netlist, clock_names):
        self.netlist = netlist
        self.clock_names = clock_names
        self.roots = {}
        self.registers = {}
        for name, cell in netlist.cells.items():
            if cell["type"] == "TRELLIS_FF":
                clock = cell["connections"].get("CLK", [None])[0]
                edge = "negedge" if cell["parameters"].get("CLKMUX") == "INV" else "posedge"
                inputs = [pin for pin in ("DI", "M", "CE", "LSR") if pin in cell["connections"]]
                self.registers[name] = {"clock": self.domain(clock, name), "edge": edge, "inputs": inputs,
                                        "mark": cell["attributes"].get(MARK), "outputs": ("Q",)}
            elif cell["type"] in IO_REGISTERS:
                pin, outputs, inputs = IO_REGISTERS[cell["type"]]
                self.registers[name] = {"clock": self.domain(cell["connections"][pin][0], name), "edge": "posedge",
                                        "inputs": list(inputs), "mark": cell["attributes"].get(MARK), "outputs": outputs}
        for name, register in self.registers.items():
            mark = register["mark"]
            if mark is not None and mark not in ROLES:
                raise NetlistError(f"{name}: crossing mark {mark!r} is neither of {', '.join(ROLES)}")
        self.ram_clocks, self.ram_writes, self.ram_reads = {}, {}, {}
        for name, cell in netlist.cells.items():
            if cell["type"] == "DP16KD":
                # a port whose write enable is tied high only writes, so the outputs belong to the other
                # a 36-bit port reads on both output halves, otherwise each port reads on its own
                clocks = {side: self.domain(cell["connections"][f"CLK{side}"][0], name) for side in "AB"
                          if isinstance(cell["connections"][f"CLK{side}"][0], tuple)}
                reading = [side for side in clocks if cell["connections"].get(f"WE{side}") == ["0"]]
                wide = any(str(cell["parameters"].get(f"DATA_WIDTH_{side}", "")).lstrip("0") in ("100100", "36")
                           for side in "AB")
                self.ram_clocks[name] = {side: clocks[reading[0]] if wide and len(reading) == 1 else clocks.get(side)
                                         for side in "AB"}
                self.ram_writes[name] = {clocks[side] for side in clocks if side not in reading}
                self.ram_reads[name] = {clocks[side] for side in reading} or set(clocks.values())
        self.cone_memo = {}
        self.clock_ports = {driver[1] for bit, driver in ((bit, netlist.drivers.get(bit)) for bit in self.roots)
                            if driver and driver[0] == "port"}

    def domain(self, bit, user):
        """Name of the clock that a clock pin takes, traced through the clock buffers to a PLL or
        divider output or a port, and named by the listed clock that one of its nets carries."""
        seen, chain = set(), []
        while True:
            if bit in seen or not isinstance(bit, tuple):
                raise NetlistError(f"{user}: clock input not traced to a source ({bit!r})")
            seen.add(bit)
            chain.append(bit)
            driver = self.netlist.drivers.get(bit)
            if driver is None:
                raise NetlistError(f"{user}: clock net {self.netlist.names.get(bit, [bit])[0]} has no driver")
            cell, pin = driver
            if cell == "port":
                break
            kind = self.netlist.cells[cell]["type"]
            if kind in CLOCK_BUFFERS and pin == CLOCK_BUFFERS[kind][1]:
                bit = self.netlist.cells[cell]["connections"][CLOCK_BUFFERS[kind][0]][0]
                continue
            if kind in CLOCK_SOURCES and pin in CLOCK_SOURCES[kind]:
                break
            raise NetlistError(f"{user}: clock driven by {cell}.{pin} ({kind}), which is no clock source")
        root = self.roots.get(bit)
        if root is None:
            found = [clock for step in chain for name in self.netlist.names.get(step, [])
                     for clock in self.clock_names if name.split(".")[-1] == clock]
            if not found:
                names = sorted({name for step in chain for name in self.netlist.names.get(step, [])})
                raise NetlistError(f"{user}: clock from {driver[0]}.{driver[1]} carries no listed clock name "
                                   f"(nets {', '.join(names[:6])})")
            root = self.roots[bit] = found[0]
        return root

    def sources(self, bit):
        """Registers, block RAM and ports in the combinational cone of one net, as (kind, name, clock)."""
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        result, stack, order = set(), [(bit, False)], []
        visiting = set()
        while stack:
            current, done = stack.pop()
            if done:
                visiting.discard(current)
                found = set()
                cell, pin = self.netlist.drivers[current]
                for inner in COMBINATIONAL[self.netlist.cells[cell]["type"]][pin]:
                    for value in self.netlist.cells[cell]["connections"].get(inner, []):
                        if isinstance(value, tuple):
                            found |= self.cone_memo.get(value, set())
                self.cone_memo[current] = frozenset(found)
                continue
            if current in self.cone_memo or current in visiting:
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.cone_memo[current] = frozenset()
                continue
            cell, pin = driver
            if cell == "port":
                self.cone_memo[current] = frozenset({("port", pin, "<async>")}) if pin not in self.clock_ports \
                    else frozenset()
                continue
            kind = self.netlist.cells[cell]["type"]
            if cell in self.registers and pin in self.registers[cell]["outputs"]:
                register = self.registers[cell]
                self.cone_memo[current] = frozenset({("register", cell, f"{register['edge']} {register['clock']}")})
                continue
            if kind == "DP16KD":
                clock = self.ram_clocks[cell].get(pin[2]) if pin.startswith("DO") else None
                if clock is None:
                    raise NetlistError(f"{cell}.{pin}: block RAM output without a read clock")
                self.cone_memo[current] = frozenset({("ram", cell, f"posedge {clock}")})
                continue
            if kind not in COMBINATIONAL or pin not in COMBINATIONAL[kind]:
                self.cone_memo[current] = frozenset({("cell", cell, kind)})
                continue
            visiting.add(current)
            stack.append((current, True))
            for inner in COMBINATIONAL[kind][pin]:
                for value in self.netlist.cells[cell]["connections"].get(inner, []):
                    if isinstance(value, tuple) and value not in self.cone_memo:
                        stack.append((value, False))
        return self.cone_memo[bit]

    def rtl_names(self, cell):
        """RTL names of the nets that a register drives or, where synthesis dropped them all, of
        the net at its data input, which in a synchronizer is the stage before it."""
        register = self.registers[cell]
        for pins in (register["outputs"], ("DI",)):
            names = {name for pin in pins for value in self.netlist.cells[cell]["connections"].get(pin, [])
                     for name in self.netlist.names.get(value, [])}
            if names:
                return sorted(names)
        return []

    def crossings(self):
        """Every register input reached from a register or block RAM of another clock:
        (launch event, capture event) -> capture register -> launching cells."""
        found = defaultdict(lambda: defaultdict(set))
        for name, register in self.registers.items():
            capture = f"{register['edge']} {register['clock']}"
            for pin in register["inputs"]:
                for value in self.netlist.cells[name]["connections"].get(pin, []):
                    if not isinstance(value, tuple):
                        continue
                    for kind, source, event in self.sources(value):
                        if kind == "port" and self.netlist.cells[name]["type"] != "TRELLIS_FF":
                            continue
                        if kind in ("register", "ram", "port") and event.split(" ")[-1] != register["clock"]:
                            found[(event, capture)][name].add((kind, source))
        return found


def strip_bit(name):
    return re.sub(r"\[\d+\]$", "", name)


def matches(patterns, names):
    regexes = [pattern_regex(pattern) for pattern in patterns]
    return any(regex.match(name) or regex.match(strip_bit(name)) for regex in regexes for name in names)


def check(netlist, listed, clock_names):
    """Errors and report lines of the listing check, and the registers that it accepts for each
    listed crossing."""
    crossings = Crossings(netlist, clock_names)
    errors, lines = [], []
    for name, register in sorted(crossings.registers.items()):
        if register["mark"] and not crossings.rtl_names(name):
            errors.append(f"{name}: marked {register['mark']}, but no net of the RTL names it")

    accepted = defaultdict(set)
    found = crossings.crossings()
    for key, captures in sorted(found.items()):
        launch, capture = key
        entry = listed.get(key)
        if entry is None:
            if all(kind == "ram" for sources in captures.values() for kind, _ in sources):
                accepted[key] = set(captures)
                lines.append(f"{launch:>24} -> {capture:<24} {len(captures)} register(s) read from block RAM only, "
                             f"by design")
                continue
            example = sorted(captures)[0]
            errors.append(f"unlisted crossing {launch} -> {capture} into {len(captures)} register(s), for example "
                          f"{example} from {', '.join(sorted(source for _, source in captures[example]))}")
            continue
        capture_patterns = entry.get("captures") or []
        launch_patterns = entry.get("launches") or []
        counts = defaultdict(int)
        for register, sources in sorted(captures.items()):
            names = crossings.rtl_names(register)
            if crossings.registers[register]["mark"] == "capture" and matches(capture_patterns, names):
                counts["listed captures"] += 1
                accepted[key].add(register)
                continue
            stray = []
            for kind, source in sorted(sources):
                if kind == "port" and matches(launch_patterns, [source]):
                    continue
                if kind == "register" and crossings.registers[source]["mark"] == "launch" \
                        and matches(launch_patterns, crossings.rtl_names(source)):
                    continue
                if kind != "ram":
                    stray.append(source)
            if stray:
                shown = f"{names[0]} ({register})" if names else register
                errors.append(f"crossing {launch} -> {capture}: {shown} takes {', '.join(stray[:3])}, but it is no "
                              f"listed capture and they are no listed launches")
            else:
                counts["taking listed launches only"] += 1
                accepted[key].add(register)
        lines.append(f"{launch:>24} -> {capture:<24} {len(captures)} register(s): "
                     + ", ".join(f"{count} {what}" for what, count in sorted(counts.items())))

    for key in sorted(listed):
        if key[1] != "<async>" and key not in found:
            errors.append(f"listed crossing {key[0]} -> {key[1]} not in the netlist")

    # block ram written on one clock and read on another carries its crossing by design
    shared = defaultdict(list)
    for name in sorted(crossings.ram_writes):
        reads, writes = crossings.ram_reads[name], crossings.ram_writes[name]
        if writes - reads:
            shared[(", ".join(sorted(writes)), ", ".join(sorted(reads)))].append(name)
    for (writes, reads), names in sorted(shared.items()):
        lines.append(f"{'block RAM':>24}    written on {writes}, read on {reads}: {len(names)}, by design "
                     f"(for example {names[0]})")
    return errors, lines, crossings, accepted


def load_list(path):
    with open(path) as handle:
        data = yaml.safe_load(handle)
    clocks = [entry["clock"] for entry in data.get("clocks") or []]
    listed = {(entry["from"], entry["to"]): entry for entry in data.get("crossings") or []}
    if not clocks or not listed:
        raise NetlistError(f"{path}: no clocks or no crossings listed")
    return listed, clocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist of the whole design")
    parser.add_argument("--list", default=os.path.join(ROOT, "flow", "crossings.yaml"))
    args = parser.parse_args(argv)
    try:
        listed, clocks = load_list(args.list)
        errors, lines, _, _ = check(load(args.netlist), listed, clocks)
    except (OSError, KeyError, TypeError, ValueError, NetlistError, yaml.YAMLError) as exc:
        print(f"crossing_netlist: cannot check: {exc}", file=sys.stderr)
        return 2
    for line in lines:
        print(line)
    for error in errors:
        print(f"crossing_netlist: {error}", file=sys.stderr)
    if errors:
        print(f"crossing_netlist: FAIL, {len(errors)} problem(s) in {args.netlist}", file=sys.stderr)
        return 1
    print(f"crossing_netlist: every crossing of {args.netlist} is listed and marked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
