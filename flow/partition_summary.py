#!/usr/bin/env python3
"""Per-unit cell counts of a partition netlist from yosys `stat -json`, hierarchy kept."""
import argparse
import json
import sys
from collections import defaultdict

COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "CCU2C"), ("TRELLIS_DPR16X4", "DPR16X4"),
           ("TRELLIS_FF", "FF"), ("DP16KD", "EBR")]
KNOWN = {name for name, _ in COLUMNS} | {"TRELLIS_IO", "PFUMX", "L6MUX21", "TRELLIS_COMB"}


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="stat -json output")
    parser.add_argument("--variant", default="?")
    parser.add_argument("--top", default="tpg_partition")
    args = parser.parse_args(argv)

    with open(args.stat) as handle:
        modules = {name.lstrip("\\"): entry.get("num_cells_by_type", {})
                   for name, entry in json.load(handle)["modules"].items()}
    if args.top not in modules:
        print(f"partition_summary: no module {args.top} in {args.stat}", file=sys.stderr)
        return 1

    totals = {}

    def total(module):
        if module not in totals:
            counts = defaultdict(int)
            for kind, number in modules[module].items():
                kind = kind.lstrip("\\")
                if kind in modules:
                    for name, value in total(kind).items():
                        counts[name] += number * value
                elif kind in KNOWN:
                    counts[kind] += number
                else:
                    raise SystemExit(f"partition_summary: unknown cell type {kind} in {module}")
            totals[module] = dict(counts)
        return totals[module]

    units = defaultdict(lambda: defaultdict(int))
    instances = defaultdict(int)
    for kind, number in modules[args.top].items():
        kind = kind.lstrip("\\")
        name = base_name(kind) if kind in modules else "(partition top)"
        instances[name] += number if kind in modules else 0
        source = total(kind) if kind in modules else {kind: 1}
        for cell, value in source.items():
            units[name][cell] += number * value

    header = f"{'unit':<16} {'count':>5} " + " ".join(f"{label:>8}" for _, label in COLUMNS)
    print(f"variant {args.variant.upper()}")
    print(header)
    grand = defaultdict(int)
    for name in sorted(units):
        row = units[name]
        for cell, value in row.items():
            grand[cell] += value
        print(f"{name:<16} {instances[name] or '':>5} "
              + " ".join(f"{row.get(cell, 0):>8}" for cell, _ in COLUMNS))
    print(f"{'total':<16} {'':>5} " + " ".join(f"{grand.get(cell, 0):>8}" for cell, _ in COLUMNS))
    print(f"LUT4 with carry cells (2 per CCU2C): {grand.get('LUT4', 0) + 2 * grand.get('CCU2C', 0)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
