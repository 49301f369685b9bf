#!/usr/bin/env python3
"""Fail when a shell flip-flop of a synthesized netlist takes a constant on DI or M.

nextpnr's packer ties its constant driver to a flip-flop fed by the constant, and the placer then
moves that flip-flop with the driver, away from its locked site. The netlist is flattened first,
so a constant that reaches the shell through a port of the shell is found as well.
"""

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

DATA_INPUTS = ("DI", "M")


class NetlistError(Exception):
    pass


def flatten(netlist, top):
    with tempfile.TemporaryDirectory() as folder:
        flat = Path(folder) / "flat.json"
        command = ["yosys", "-q", "-p", f"read_json {netlist}; hierarchy -top {top}; flatten; write_json {flat}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not flat.exists():
            raise NetlistError(f"yosys could not flatten {netlist}: {result.stderr.strip() or result.stdout.strip()}")
        with open(flat) as handle:
            return json.load(handle)["modules"][top]


def check(module, prefix):
    drivers = set()
    for port in module["ports"].values():
        if port["direction"] in ("input", "inout"):
            drivers.update(bit for bit in port["bits"] if isinstance(bit, int))
    # a primitive whose definition was removed after synthesis has no port directions, so each
    # of its connections counts as a possible driver
    for cell in module["cells"].values():
        directions = cell.get("port_directions")
        for name, bits in cell["connections"].items():
            if directions is None or directions.get(name) == "output":
                drivers.update(bit for bit in bits if isinstance(bit, int))

    flops, errors = 0, []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "TRELLIS_FF" or not name.startswith(prefix):
            continue
        flops += 1
        for port in DATA_INPUTS:
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, str):
                    errors.append(f"{name} takes the constant {bit!r} on {port}")
                elif bit not in drivers:
                    errors.append(f"{name} takes an undriven net on {port}")
    if flops == 0:
        raise NetlistError(f"no flip-flop named {prefix}* in the netlist")
    return flops, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--top", default="tpg_top")
    parser.add_argument("--prefix", default="shell.", help="instance path of the shell in the flattened top")
    args = parser.parse_args()

    failed = False
    for netlist in args.netlists:
        try:
            flops, errors = check(flatten(netlist, args.top), args.prefix)
        except (NetlistError, OSError, KeyError, json.JSONDecodeError) as error:
            print(f"check_shell_constants: {netlist}: cannot check: {error}")
            failed = True
            continue
        for error in errors:
            print(f"check_shell_constants: {netlist}: {error}")
        if errors:
            failed = True
        else:
            print(f"check_shell_constants: {netlist}: none of {flops} shell flip-flops takes a constant on DI or M")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
