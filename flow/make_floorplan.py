#!/usr/bin/env python3
"""Write flow/floorplan.json: the shell areas and the partition regions of both variants."""

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# logic tiles of the LFE5U-85F: columns 2 to 124, rows 2 to 93; rectangles are x0, y0, x1, y1
SHELL = {
    # rx and tx gearing of lanes 0-11 and tx 0-7, the left word reset and the left spy buffer,
    # whose two block RAMs take the EBR sites at X4 and X6 of row 70, beside the rx lanes
    "shell_left": [[2, 2, 3, 93], [4, 70, 6, 70]],
    "shell_right": [[123, 2, 124, 93], [118, 70, 120, 70]],
    # host port, register bridge, reset sequencer and clock control, under the SPI pins
    "shell_top": [[56, 2, 69, 9]],
}

# shell areas that the partition may not use
RESERVED = ["shell_left", "shell_right", "shell_top"]

PARTITION = [[4, 0, 122, 95]]

# a bin whose cells come from the left lanes in at least this share is placed on the left
SIDE_SHARE = 0.75

LEFT_RX_LANES = 12
LEFT_TX_LANES = 8

# partition flops pinned to a site beside the shell flop that they capture from another clock,
# because the crossing bounds their routed path: the first ref_toggle flop takes the toggle
# (X60/Y9 in flow/shell_placement.json; row 10 has no logic tiles) in at most 1.667 ns
# (flow/crossings.yaml). A site, not a small region: HeAP's legalisation of both variants did not
# end in 65 minutes with a region of the ten tiles X58 to X62, Y10 and Y11
PINNED = {
    "partition.timing.ref_sync.meta": "X60/Y11/SLICEA.FF0",
}


# the sides overlap by 47 columns, because HeAP's strict legalisation of variant A did not finish
# with sides that met in a 15-column band (X 56 to 70)
def side_regions():
    return {
        "part_left": [[4, 0, 86, 95]],
        "part_right": [[40, 0, 122, 95]],
        "part_center": [[30, 0, 96, 95]],
    }


# variant A keeps only its receivers and each side's word timing on their sides: with its bins on
# their sides too and the shell locked, HeAP's first strict legalisation of A (88% of the region)
# did not end in 35 minutes, and in one region a receiver spread over 40 rows and missed its clock
SIDES = {"a": "receivers", "b": "bins"}


def variant_plan(map_path, sides):
    with open(map_path) as handle:
        plan = json.load(handle)
    assign = {}
    bins = []
    for lane, present in enumerate(plan["lane_present"]):
        if present:
            side = "part_left" if lane < LEFT_RX_LANES else "part_right"
            assign[f"partition.lane[{lane}]."] = side
    for index in range(16):
        side = "part_left" if index < LEFT_TX_LANES else "part_right"
        assign[f"partition.out_lane[{index}]."] = side
    for entry in plan["bins"]:
        cells = entry["cells"]
        if not cells:
            print(f"make_floorplan: bin {entry['index']} of {map_path} has no cells", file=sys.stderr)
            raise SystemExit(2)
        left = sum(1 for cell in cells if cell["lane"] < LEFT_RX_LANES) / len(cells)
        if left >= SIDE_SHARE:
            side = "part_left"
        elif left <= 1 - SIDE_SHARE:
            side = "part_right"
        else:
            side = "part_center"
        assign[f"partition.bin[{entry['index']}]."] = side
        bins.append({"bin": entry["index"], "size": entry["size"], "left_share": round(left, 3), "side": side[5:]})
    if sides == "receivers":
        kept = {prefix: side for prefix, side in assign.items() if prefix.startswith("partition.lane[")}
        # word timing of each side, which reloads that side's output buffers
        kept["partition.side[0]."] = "part_left"
        kept["partition.side[1]."] = "part_right"
        regions = {name: rects for name, rects in side_regions().items() if name != "part_center"}
        return {"regions": dict(regions, partition=PARTITION), "assign": kept, "bins": bins}
    return {"regions": dict(side_regions(), partition=PARTITION), "assign": assign, "bins": bins}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--maps", default=str(ROOT / "maps"))
    parser.add_argument("--output", default=str(ROOT / "flow" / "floorplan.json"))
    args = parser.parse_args(argv)

    floorplan = {
        "generated": "by flow/make_floorplan.py from maps/variant_a.json and maps/variant_b.json; do not edit",
        "shell": SHELL,
        "reserved": RESERVED,
        "pinned": PINNED,
        "variants": {},
    }
    for variant in ("a", "b"):
        floorplan["variants"][variant] = variant_plan(pathlib.Path(args.maps) / f"variant_{variant}.json",
                                                      SIDES[variant])
    with open(args.output, "w") as handle:
        json.dump(floorplan, handle, indent=1)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
