#!/usr/bin/env python3
"""Write the shell placement (flow/shell_placement.json) from a routed nextpnr netlist."""

import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


# the reference from its pin to the left PLL and to the DCCA that feeds the right PLL, whose routed
# delay sets the right PLL trim, and the probe nets of the divider check, whose routed delays have
# a floor and a bound; their routes are kept as well
LOCKED_ROUTES = [
    "ref_clk$TRELLIS_IO_IN",
    "shell.sequencer.probe[0]",
    "shell.sequencer.probe[1]",
    "shell.sequencer.probe_left_b",
    "shell.sequencer.probe_right_b",
]


class PlacementError(Exception):
    pass


def top_cells(netlist):
    return top_module(netlist)["cells"]


def is_shell(key):
    return key.startswith("shell.") or key.startswith("$gbuf$") or bool(re.search(r"\$tr_io(\$IOL)?$", key))


def stable_keys(cells):
    """Name every cell; carry cells that nextpnr adds are named after the nearest synthesized
    cell of their chain, because their numbers change with the rest of the design."""
    carry_out = {}
    carry_in = {}
    for name, cell in cells.items():
        for bit in cell.get("connections", {}).get("FCO", []):
            carry_out[bit] = name
        for bit in cell.get("connections", {}).get("FCI", []):
            carry_in[bit] = name

    def step(name, forward):
        connections = cells[name].get("connections", {})
        if forward:
            bits = connections.get("FCO", [])
            return next((carry_in[b] for b in bits if b in carry_in), None)
        bits = connections.get("FCI", [])
        return next((carry_out[b] for b in bits if b in carry_out), None)

    keys = {}
    for name in cells:
        if not name.startswith("$nextpnr_"):
            keys[name] = name
            continue
        for forward, sign in ((True, "-"), (False, "+")):
            count, current = 0, name
            while current is not None:
                count += 1
                current = step(current, forward)
                if current is not None and not current.startswith("$nextpnr_"):
                    keys[name] = f"{current}@{sign}{count}"
                    break
            if name in keys:
                break
        else:
            raise PlacementError(f"no stable name for {name}")
    return keys


def top_module(netlist):
    tops = [module for module in netlist.get("modules", {}).values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise PlacementError("no single top module in the routed netlist")
    return tops[0]


def locked_routes(netlist):
    nets = top_module(netlist).get("netnames", {})
    routes = {}
    for name in LOCKED_ROUTES:
        routing = nets.get(name, {}).get("attributes", {}).get("ROUTING")
        if not routing:
            raise PlacementError(f"net {name} has no route; is the netlist routed?")
        routes[name] = routing
    return routes


def shell_sites(netlist):
    cells = top_cells(netlist)
    keys = stable_keys(cells)
    sites = {}
    for name, cell in cells.items():
        key = keys[name]
        if not is_shell(key):
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            raise PlacementError(f"shell cell {name} has no bel; is the netlist placed?")
        if key in sites:
            raise PlacementError(f"two shell cells share the name {key}")
        sites[key] = bel
    if not sites:
        raise PlacementError("no shell cells in the netlist")
    return sites


def flip_flop_inputs(netlist):
    """The data input (DI from the LUT beside it, or M from the fabric) of every shell flip-flop.
    nextpnr pairs a LUT that feeds two flip-flops with either of them, and the choice changes with
    the rest of the design, so the lock has to restore the pairing of the placed run."""
    cells = top_cells(netlist)
    keys = stable_keys(cells)
    inputs = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or not is_shell(keys[name]):
            continue
        used = [port for port in ("DI", "M") if cell.get("connections", {}).get(port)]
        if len(used) > 1:
            raise PlacementError(f"flip-flop {name} uses both DI and M")
        if used:
            inputs[keys[name]] = used[0]
    return inputs


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="netlist written by nextpnr --write")
    parser.add_argument("--output", default=str(ROOT / "flow" / "shell_placement.json"))
    parser.add_argument("--source", default="", help="run that wrote the routed netlist, for the record")
    args = parser.parse_args(argv)

    try:
        with open(args.routed) as handle:
            netlist = json.load(handle)
        sites = shell_sites(netlist)
        routes = locked_routes(netlist)
        inputs = flip_flop_inputs(netlist)
    except (OSError, ValueError, PlacementError) as error:
        print(f"shell_placement: {error}", file=sys.stderr)
        return 2
    record = {
        "generated": f"by flow/shell_placement.py from {args.source or pathlib.Path(args.routed).name}; do not edit",
        "cells": dict(sorted(sites.items())),
        "routes": routes,
        "flip_flop_inputs": dict(sorted(inputs.items())),
    }
    with open(args.output, "w") as handle:
        json.dump(record, handle, indent=0)
        handle.write("\n")
    print(f"shell_placement: {len(sites)} shell cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
