#!/usr/bin/env python3
"""Stimulus and expected kept lists for the bin_sort unit testbench."""

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "gen"))
import sortnet  # noqa: E402

CYCLES = 48

# bins that exist in no map: extremes of W and K and a group larger than K
EXTRA_BINS = [
    ("w4_k30", 120, 30, 4),
    ("w3_k3", 40, 3, 3),
    ("w1_k1", 8, 1, 1),
    ("w2_k30", 96, 30, 2),
]


def map_bins(path, tag):
    with open(path) as handle:
        bins = json.load(handle)["bins"]
    by_size = sorted(bins, key=lambda b: (b["size"], b["index"]))
    largest = max(bins, key=lambda b: (b["width"] * b["depth"], b["budget"], b["size"]))
    picks = {f"{tag}_bin{b['index']}": b for b in (by_size[0], by_size[-1], largest)}
    rng = random.Random(tag)
    for b in rng.sample(bins, 2):
        picks[f"{tag}_bin{b['index']}"] = b
    return [(name, b["size"], b["budget"], b["width"], b["depth"]) for name, b in picks.items()]


def schedule(size, width, rng):
    """Static slot set of the bin: local id n sits at the n-th used (cycle, port)."""
    slots = [(u, p) for u in range(CYCLES) for p in range(width)]
    if size > len(slots):
        raise ValueError(f"{size} cells do not fit {width} ports")
    return sorted(rng.sample(slots, size))


def energies(case, size, rng):
    if case == "zero":
        return [0] * size
    if case == "equal":
        return [rng.randrange(1, 128)] * size
    if case == "full":
        return [127] * size
    if case == "ties":
        return [rng.choice((0, 1, 127)) for _ in range(size)]
    if case == "late":
        # strong cells in the last group only
        return [127 if n >= size - 3 else rng.randrange(4) for n in range(size)]
    return [rng.randrange(128) for _ in range(size)]


def event(slots, width, values):
    cycles = [[0] * width for _ in range(CYCLES)]
    for local_id, (u, p) in enumerate(slots):
        cycles[u][p] = (values[local_id] << 7) | (~local_id & 0x7F)
    return cycles


def reference(cycles, budget):
    keys = sorted((k for cycle in cycles for k in cycle), reverse=True)
    return keys[:budget]


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def pack(keys):
    word = 0
    for index, key in enumerate(keys):
        word |= key << (14 * index)
    return word


def build(name, size, budget, width, depth, events, out, seed, corrupt):
    rng = random.Random(f"{seed}-{name}")
    slots = schedule(size, width, rng)
    cases = ["zero", "equal", "full", "ties", "late"]
    stimulus, expected, gaps = [], [], []
    for index in range(events):
        case = cases[index] if index < len(cases) else rng.choice(["random"] * 4 + cases)
        cycles = event(slots, width, energies(case, size, rng))
        if index == events - 3:
            cycles = [[0] * width for _ in range(CYCLES)]
        stimulus.extend(pack(c) for c in cycles)
        expected.append(pack(reference(cycles, budget)))
        # most events back to back, a few idle gaps and one reset in flight
        gap = 0
        if index in (7, 8):
            gap = rng.randrange(1, 30)
        if index == events // 2:
            gap = (1 << 15) | 5
        gaps.append(gap)
    if corrupt:
        expected[3] ^= 1 << (14 * (budget - 1))
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "stimulus.hex"), stimulus, 14 * width)
    write_hex(os.path.join(folder, "expected.hex"), expected, 14 * budget)
    write_hex(os.path.join(folder, "gap.hex"), gaps, 16)
    with open(os.path.join(folder, "params"), "w") as handle:
        handle.write(f"-GW={width} -GK={budget} -GP={depth} -GEVENTS={events}\n")
    return width, budget, depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", action="append", default=[], help="TAG=maps/variant_x.json")
    parser.add_argument("--events", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected key of every bin (the testbench must fail)")
    args = parser.parse_args()

    bins = []
    for name, size, budget, width in EXTRA_BINS:
        bins.append((name, size, budget, width, sortnet.plan_bin(size, budget, width)["depth"]))
    for item in args.map:
        tag, path = item.split("=", 1)
        bins.extend(map_bins(path, tag))

    configs = set()
    for name, size, budget, width, depth in bins:
        configs.add(build(name, size, budget, width, depth, args.events, args.out, args.seed,
                          args.corrupt))
    with open(os.path.join(args.out, "bins"), "w") as handle:
        handle.write("\n".join(b[0] for b in bins) + "\n")
    # the bin with the widest group also goes through the four-state simulator
    widest = max(bins, key=lambda b: (b[3] * b[4], b[2]))
    with open(os.path.join(args.out, "four_state"), "w") as handle:
        handle.write(widest[0] + "\n")
    argv = ["--package", os.path.join(args.out, "tpg_sortnet_pkg.sv")]
    for width, budget, depth in sorted(configs):
        argv += ["--config", f"{width},{budget},{depth}"]
    sortnet.main(argv)
    print(" ".join(b[0] for b in bins))


if __name__ == "__main__":
    main()
