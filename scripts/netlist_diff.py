#!/usr/bin/env python3
"""Compare two yosys JSON netlists cell by cell and net by net, leaving out source locations and
the crossing marks, and fail on any other difference."""

import argparse
import json
import sys

IGNORED = ("src", "crossing")


def normalized(path):
    with open(path) as handle:
        data = json.load(handle)
    marks = 0
    for module in data.get("modules", {}).values():
        for group in ("cells", "netnames"):
            for entry in module.get(group, {}).values():
                attributes = entry.get("attributes", {})
                marks += group == "cells" and "crossing" in attributes
                for name in IGNORED:
                    attributes.pop(name, None)
        module.get("attributes", {}).pop("src", None)
        for port in module.get("ports", {}).values():
            port.pop("src", None)
    data.pop("creator", None)
    return data, marks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, before_marks = normalized(args.before)
    after, after_marks = normalized(args.after)
    print(f"marked cells: {before_marks} before, {after_marks} after")
    differences = 0
    for name in sorted(set(before["modules"]) | set(after["modules"])):
        old, new = before["modules"].get(name), after["modules"].get(name)
        if old == new:
            continue
        if old is None or new is None:
            print(f"module {name} only in {'after' if old is None else 'before'}")
            differences += 1
            continue
        for group in ("cells", "netnames", "ports", "attributes", "parameter_default_values"):
            first, second = old.get(group, {}), new.get(group, {})
            changed = sorted(key for key in set(first) | set(second) if first.get(key) != second.get(key))
            if changed:
                differences += len(changed)
                print(f"module {name}: {len(changed)} of its {group} differ, for example {changed[:3]}")
        cells = len(new.get("cells", {}))
        print(f"module {name}: {cells} cells compared")
    if differences:
        print(f"netlist_diff: {differences} difference(s)")
        return 1
    print("netlist_diff: identical apart from source locations and crossing marks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
