#!/usr/bin/env python3
"""Stimulus and expected discarded-energy sums for the bin_sort sum testbench."""

import argparse
import json
import os
import random
import sys

CYCLES = 48
ENERGY_MAX = 127

# the sum of an event is checked once the next event has started, so the last event of every
# run only pushes the one before it out of the unit
PATTERN = ["full", "random", "zero", "ties", "full", "masked", "ties_all", "edges", "random",
           "single", "full", "late", "random", "random", "random", "masked", "random", "ties",
           "full", "zero", "random", "edges", "random", "random"]

# event cut by a reset after this many of its cycles
CUT_EVENT = 13
CUT_CYCLES = 20


def pick_bins(bins, tag):
    by_size = sorted(bins, key=lambda b: (-b["size"], b["index"]))
    picks = [by_size[0], max(bins, key=lambda b: (b["width"] * b["depth"], b["size"], -b["index"])),
             min(bins, key=lambda b: (b["budget"], b["index"])), by_size[-1]]
    picks += [b for b in bins if b["budget"] == b["size"]]
    chosen = {}
    for b in picks:
        chosen.setdefault(f"{tag}_bin{b['index']}", b)
    return chosen


def schedule(size, width, rng):
    # local id n at the n-th used (cycle, port); the first and last schedule cycles are always
    # used, so a total that misses either end of the 48 cycles is seen
    slots = [(u, p) for u in range(CYCLES) for p in range(width)]
    ends = [(0, rng.randrange(width)), (CYCLES - 1, rng.randrange(width))][:size]
    rest = [s for s in slots if s not in ends]
    return sorted(ends + rng.sample(rest, size - len(ends)))


def energies(case, size, budget, slots, rng):
    if case == "full":
        return [ENERGY_MAX] * size
    if case == "zero":
        return [0] * size
    if case == "masked":
        # whole groups of cells off, as a masked lane leaves them: energy zero, local id kept
        lanes = rng.sample(range(6), 2)
        off = {n for n in range(size) if n % 6 in lanes}
        return [0 if n in off else rng.randrange(1, 128) for n in range(size)]
    if case == "ties":
        # equal energies on both sides of the last kept rank
        above = max(budget - 2, 0)
        level = rng.randrange(20, 100)
        values = [rng.randrange(level + 1, 128) for _ in range(above)]
        values += [level] * min(6, size - above)
        values += [rng.randrange(0, level) for _ in range(size - len(values))]
        rng.shuffle(values)
        return values
    if case == "ties_all":
        return [rng.randrange(1, 127)] * size
    if case == "edges":
        # small energies in the first and last schedule cycles, so they are among the discarded
        return [rng.randrange(1, 6) if slots[n][0] in (0, CYCLES - 1) else rng.randrange(64, 128)
                for n in range(size)]
    if case == "single":
        values = [0] * size
        values[rng.randrange(size)] = ENERGY_MAX
        return values
    if case == "late":
        return [ENERGY_MAX if slots[n][0] >= CYCLES - 4 else rng.randrange(8) for n in range(size)]
    return [rng.randrange(128) for _ in range(size)]


def discarded(values, budget):
    kept = sorted(values, reverse=True)[:budget]
    return sum(values) - sum(kept)


def keys(slots, width, values):
    cycles = [[0] * width for _ in range(CYCLES)]
    for local_id, (u, p) in enumerate(slots):
        cycles[u][p] = (values[local_id] << 7) | (~local_id & 0x7F)
    return cycles


def pack(words, bits):
    value = 0
    for index, word in enumerate(words):
        value |= word << (bits * index)
    return value


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build(name, size, budget, width, depth, out, seed, corrupt):
    rng = random.Random(f"{seed}-{name}")
    slots = schedule(size, width, rng)
    events = len(PATTERN) + 1
    stimulus, expected, plan, sums = [], [], [], []
    for index in range(events):
        case = PATTERN[index] if index < len(PATTERN) else "random"
        for _ in range(50):
            values = energies(case, size, budget, slots, rng)
            total = discarded(values, budget)
            # back-to-back sums must differ, so that a value from the wrong event or sampled a
            # cycle off is seen; a bin that keeps every cell has nothing to differ in
            if budget >= size or not sums or total != sums[-1] or case in ("full", "zero", "single"):
                break
        sums.append(total)
        stimulus.extend(pack(c, 14) for c in keys(slots, width, values))
        checked = index < events - 1 and index != CUT_EVENT
        window_cut = index == CUT_EVENT - 1
        expected.append((checked << 15) | (window_cut << 14) | total)
        plan.append(CUT_CYCLES if index == CUT_EVENT else 0)

    # every check of the sums must be able to fail
    for index in range(1, events - 1):
        if budget < size and index - 1 != CUT_EVENT and index != CUT_EVENT and sums[index] == sums[index - 1]:
            raise ValueError(f"{name}: events {index - 1} and {index} have the same sum {sums[index]}")
    if budget >= size and any(sums):
        raise ValueError(f"{name}: a bin that keeps every cell has a nonzero sum")
    if max(sums) >= 1 << 14:
        raise ValueError(f"{name}: sum {max(sums)} does not fit 14 bits")

    if corrupt:
        expected[3] ^= 1 << 2
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "stimulus.hex"), stimulus, (14 * width + 3) // 4)
    write_lines(os.path.join(folder, "expected.hex"), expected, 4)
    write_lines(os.path.join(folder, "plan.hex"), plan, 2)
    with open(os.path.join(folder, "params"), "w") as handle:
        handle.write(f"-GW={width} -GK={budget} -GP={depth} -GEVENTS={events}\n")
    with open(os.path.join(folder, "sums.txt"), "w") as handle:
        for index, (case, total) in enumerate(zip(PATTERN + ["random"], sums)):
            handle.write(f"{index} {case} {total}\n")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", action="append", default=[], help="TAG=maps/variant_x.json")
    parser.add_argument("--bins", nargs="*", help="only these bins (TAG_binN)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected sum (the testbench must fail)")
    args = parser.parse_args()

    chosen = {}
    four_state = []
    for item in args.map:
        tag, path = item.split("=", 1)
        with open(path) as handle:
            picks = pick_bins(json.load(handle)["bins"], tag)
        chosen.update(picks)
        # the largest bin of each map and every bin that keeps all its cells also run in icarus
        four_state += [name for index, (name, b) in enumerate(picks.items())
                       if index == 0 or b["budget"] == b["size"]]
    if args.bins:
        missing = [name for name in args.bins if name not in chosen]
        if missing:
            sys.exit(f"bins not chosen from the maps: {' '.join(missing)}")
        chosen = {name: chosen[name] for name in args.bins}
    elif not any(b["budget"] == b["size"] for b in chosen.values()):
        sys.exit("no bin whose budget equals its size among " + " ".join(chosen))

    os.makedirs(args.out, exist_ok=True)
    for name, b in chosen.items():
        sums = build(name, b["size"], b["budget"], b["width"], b["depth"], args.out, args.seed, args.corrupt)
        print(f"{name}: size {b['size']} budget {b['budget']} W {b['width']} P {b['depth']}, "
              f"sums {min(sums)} to {max(sums)}")
    with open(os.path.join(args.out, "bins"), "w") as handle:
        handle.write("\n".join(chosen) + "\n")
    with open(os.path.join(args.out, "four_state"), "w") as handle:
        handle.write("\n".join(name for name in four_state if name in chosen) + "\n")


if __name__ == "__main__":
    main()
