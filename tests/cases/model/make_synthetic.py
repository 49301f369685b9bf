#!/usr/bin/env python3
"""Writes the synthetic maps used by the model tests: synthetic_map.json (cell fields only)
and synthetic_sums.json (fewer cells and a 14-bit discarded-energy field per bin)."""
import json
import os
import random

HERE = os.path.dirname(os.path.abspath(__file__))
SIZES = [120, 96, 90, 80, 64, 57, 48, 40, 33, 16, 8, 4, 5]
BUDGETS = [30, 30, 30, 30, 30, 30, 30, 30, 20, 12, 3, 4, 1]
PRESENT = [lane not in (10, 11, 22, 23) for lane in range(24)]


def build(seed=7):
    rng = random.Random(seed)
    lanes = [lane for lane in range(24) if PRESENT[lane]]
    pool = [(lane, cell) for lane in lanes for cell in range(48)]
    rng.shuffle(pool)
    addresses = rng.sample(range(1 << 13), sum(SIZES))

    bins = []
    for index, (size, budget) in enumerate(zip(SIZES, BUDGETS)):
        members = [pool.pop() for _ in range(size)]
        placed = []
        for lane, cell in members:
            cycle = min(47, cell + rng.randrange(3))
            placed.append([cycle, lane, cell])
        placed.sort()
        cells = []
        port_of_cycle = {}
        for local_id, (cycle, lane, cell) in enumerate(placed):
            port = port_of_cycle.get(cycle, 0)
            port_of_cycle[cycle] = port + 1
            cells.append({"local_id": local_id, "lane": lane, "cell": cell, "cycle": cycle,
                          "port": port, "global_address": addresses.pop()})
        bins.append({"index": index, "size": size, "budget": budget,
                     "width": max(port_of_cycle.values()), "depth": 1, "cells": cells})

    return {"generated": "by tests/cases/model/make_synthetic.py; do not edit",
            "variant": "synthetic", "lanes": 24, "cells_per_lane": 48, "energy_bits": 7,
            "address_bits": 13, "lane_present": PRESENT,
            "lane_module": [lanes.index(lane) if PRESENT[lane] else None for lane in range(24)],
            "bins": bins, "container_bits": 5632, "out_lanes": 16, "lane_payload_bits": 352}


def cell_fields(bins, ranks):
    fields = []
    offset = 0
    for item, count in zip(bins, ranks):
        for rank in range(count):
            fields.append({"offset": offset, "width": 20, "kind": "cell", "bin": item["index"],
                           "rank": rank})
            offset += 20
    return fields, offset


def main():
    data = build()
    data["field_layout"] = "cells"
    data["fields"], _ = cell_fields(data["bins"], BUDGETS)
    with open(os.path.join(HERE, "synthetic_map.json"), "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")

    # sums layout: the 20 lowest-ranked cells of the budget give way to one 14-bit sum per bin
    ranks = list(BUDGETS)
    for _ in range(20):
        largest = max(range(len(ranks)), key=lambda b: (ranks[b], -b))
        ranks[largest] -= 1
    fields, offset = cell_fields(data["bins"], ranks)
    for item in data["bins"]:
        fields.append({"offset": offset, "width": 14, "kind": "sum", "bin": item["index"]})
        offset += 14
    data["fields"] = fields
    data["field_layout"] = "cells_and_sums"
    data["generated"] = "by tests/cases/model/make_synthetic.py (sums layout); do not edit"
    with open(os.path.join(HERE, "synthetic_sums.json"), "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
