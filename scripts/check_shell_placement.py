#!/usr/bin/env python3
"""Fail unless every shell cell sits on the same site in each routed netlist (and in the
committed shell placement, if given)."""

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from shell_placement import PlacementError, locked_routes, shell_sites  # noqa: E402


def route_pairs(routing):
    fields = routing.split(";")
    return {(fields[index], fields[index + 1]) for index in range(0, len(fields) - 2, 3)}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", nargs="+", help="netlists written by nextpnr --write")
    parser.add_argument("--placement", help="committed shell placement (flow/shell_placement.json)")
    args = parser.parse_args(argv)

    if len(args.routed) + bool(args.placement) < 2:
        print("check_shell_placement: nothing to compare", file=sys.stderr)
        return 2
    placements = []
    try:
        if args.placement:
            with open(args.placement) as handle:
                record = json.load(handle)
            cells = record["cells"]
            if not cells:
                raise PlacementError(f"{args.placement} lists no cells")
            placements.append((args.placement, cells, record.get("routes", {})))
        for path in args.routed:
            with open(path) as handle:
                netlist = json.load(handle)
            placements.append((path, shell_sites(netlist), locked_routes(netlist)))
    except (OSError, ValueError, KeyError, PlacementError) as error:
        print(f"check_shell_placement: cannot check: {error}", file=sys.stderr)
        return 2

    reference_path, reference, reference_routes = placements[0]
    differences = 0
    for path, sites, routes in placements[1:]:
        for net in sorted(set(reference_routes) | set(routes)):
            if route_pairs(reference_routes.get(net, "")) != route_pairs(routes.get(net, "")):
                differences += 1
                print(f"check_shell_placement: net {net} is routed differently in {reference_path} and {path}")
        for key in sorted(set(reference) | set(sites)):
            here, there = reference.get(key), sites.get(key)
            if here != there:
                differences += 1
                if differences <= 20:
                    print(f"check_shell_placement: {key}: {here or 'absent'} in {reference_path}, "
                          f"{there or 'absent'} in {path}")
    if differences:
        print(f"check_shell_placement: FAIL, {differences} shell cells or routes differ")
        return 1
    print(f"check_shell_placement: PASS, {len(reference)} shell cells on the same sites and "
          f"{len(reference_routes)} routes on the same wires in {len(placements)} placements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
