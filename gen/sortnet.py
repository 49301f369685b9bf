#!/usr/bin/env python3
"""Batcher networks for the bin sort units.

Each bin sorts a group of G = P*W keys (the keys of P schedule cycles) with a
Batcher odd-even merge sort and merges the sorted group into its running list
of K keys with a Batcher odd-even merge that keeps only the upper K outputs.
The group is taken every cycle from a window that slides by one cycle, so
each cycle's W keys pass P windows.  Where it is cheaper, the W keys of a
cycle are sorted once by a block network before they enter the window, each
cycle takes a block of next_pow2(W) wires, and the group sort starts at the
Batcher round that merges blocks; the rounds inside a block would only sort
the same keys again in each window.
Networks are built on a power-of-two number of wires.  Missing inputs are
constant zero keys, which rank below every real key, so a compare-exchange
with a constant input is either dropped or becomes a plain move.  A second,
backward pass drops every compare-exchange whose outputs are not needed and
keeps only one multiplexer where a single output is needed.

Choice of P for a bin: the list passes the merge once per group and the loop
from the list register through the merge back to it is cut into P register
stages, so the merge may have at most 2*P compare-exchange levels.  The loop
depth grows only with log2 of the padded list and group, while the group sort
grows with G*log2(G)**2, so the smallest divisor of 48 that meets the level
limit (and the fixed sort latency) gives the fewest compare-exchanges.  Every
divisor is costed and the cheapest LUT4 estimate is taken, the smaller P on a
tie, so the rule is checked rather than assumed.
"""

import argparse
import functools
import itertools
import json
import math
import os
import sys

KEY_BITS = 14
SLOT_CYCLES = 48
SORT_LATENCY = 62
LEVELS_PER_STAGE = 2

# compare-exchange costs in LUT4 (14-bit carry-chain compare and 14-bit
# multiplexers), from the architecture
LUT4_FULL = 42
LUT4_SINGLE = 28
# list clear and bank load are flip-flop resets and enables and the start
# delay is a flip-flop chain, so outside the networks only the two event
# counters remain (31 LUT4s incl. carry cells in synth_ecp5 of the largest bins)
LUT4_CONTROL = 31

FULL = 0
MAX = 1
MIN = 2
MOVE = 3
MODE_NAMES = {FULL: "full", MAX: "max", MIN: "min", MOVE: "move"}

# most 0/1 group inputs tried for idle compare-exchanges; larger groups keep them all
CLASS_LIMIT = 256

LEVEL_BITS = 5
POS_BITS = 7
ENTRY_BITS = LEVEL_BITS + 2 + 2 * POS_BITS


def next_pow2(n):
    return 1 << max(0, (n - 1).bit_length())


def batcher_levels(n, merge_only=False, first_round=1):
    """Odd-even merge sort levels for n = 2**k wires, max to the lower index.

    Rounds that merge blocks smaller than first_round are left out, so the
    input must arrive sorted in blocks of first_round wires.
    """
    assert n >= 1 and n & (n - 1) == 0
    levels = []
    p = 1
    while p < n:
        if (not merge_only or 2 * p == n) and p >= first_round:
            k = p
            while k >= 1:
                level = []
                j = k % p
                while j + k < n:
                    for i in range(k):
                        if i + j + k < n and (i + j) // (2 * p) == (i + j + k) // (2 * p):
                            level.append((i + j, i + j + k))
                    j += 2 * k
                if level:
                    levels.append(level)
                k //= 2
        p *= 2
    return levels


def prune(n, levels, constant_inputs, needed_outputs):
    """Constant and dead-output pruning.

    Returns levels of (a, b, mode) and the live wire sets at every level
    boundary (len(levels) + 1 sets).
    """
    constant = set(constant_inputs)
    constant_sets = [set(constant)]
    forward = []
    for level in levels:
        ops = []
        for a, b in level:
            ca, cb = a in constant, b in constant
            if ca and cb or cb:
                continue
            if ca:
                ops.append((a, b, MOVE))
                constant.discard(a)
                constant.add(b)
            else:
                ops.append((a, b, FULL))
        forward.append(ops)
        constant_sets.append(set(constant))

    needed = set(needed_outputs)
    live = [None] * (len(forward) + 1)
    live[-1] = set(needed)
    result = [None] * len(forward)
    for index in range(len(forward) - 1, -1, -1):
        ops = []
        before = set(needed)
        for a, b, mode in forward[index]:
            na, nb = a in needed, b in needed
            before.discard(a)
            before.discard(b)
            if mode == MOVE:
                if na:
                    ops.append((a, b, MOVE))
                    before.add(b)
                continue
            if na and nb:
                ops.append((a, b, FULL))
            elif na:
                ops.append((a, b, MAX))
            elif nb:
                ops.append((a, b, MIN))
            else:
                continue
            before.add(a)
            before.add(b)
        result[index] = ops
        needed = before
        live[index] = set(needed)

    # a kept operation never reads a constant wire, so the needed wires are
    # exactly the live ones
    for index in range(len(live)):
        assert not live[index] & constant_sets[index], "needed wire is constant"
    return result, live


def simulate(n, levels, inputs, constant=0):
    """Apply pruned levels to a list of keys (pads as given in inputs)."""
    wires = list(inputs) + [constant] * (n - len(inputs))
    for ops in levels:
        out = list(wires)
        for a, b, mode in ops:
            hi, lo = max(wires[a], wires[b]), min(wires[a], wires[b])
            if mode == MOVE:
                out[a], out[b] = wires[b], constant
            else:
                out[a], out[b] = hi, lo
        wires = out
    return wires


class Network:
    """A pruned network on n wires with its live sets and counts."""

    def __init__(self, n, levels, live, inputs, outputs):
        self.wires = n
        self.levels = [ops for ops in levels]
        self.live = live
        self.inputs = inputs
        self.outputs = outputs

    def count(self, mode):
        return sum(1 for ops in self.levels for op in ops if op[2] == mode)

    @property
    def cx_full(self):
        return self.count(FULL)

    @property
    def cx_single(self):
        return self.count(MAX) + self.count(MIN)

    def compare_levels(self):
        return [i for i, ops in enumerate(self.levels) if any(op[2] != MOVE for op in ops)]

    @property
    def depth(self):
        return len(self.compare_levels())

    def run(self, keys):
        return simulate(self.wires, self.levels, keys)

    def stage_cuts(self, stages):
        """Levels after which a register is placed, for the given stage count.

        Compare levels are shared as evenly as possible, the deeper stages
        first.  Move-only levels are wiring and follow their neighbours.
        """
        compare = self.compare_levels()
        depth = len(compare)
        cuts = []
        done = 0
        for stage in range(stages - 1):
            share = (depth - done + (stages - stage) - 1) // (stages - stage)
            done += share
            if 0 < done < depth:
                cuts.append(compare[done - 1])
        return cuts


def sort_network(group, keep):
    """Odd-even merge sort of `group` keys, upper `keep` outputs needed."""
    n = next_pow2(max(group, 2))
    levels = batcher_levels(n)
    ops, live = prune(n, levels, range(group, n), range(min(group, keep)))
    return Network(n, ops, live, group, min(group, keep))


def group_wires(width, depth, block):
    """Wire of every group key (cycle-major, port-minor) and the group's wire count."""
    if block == 1:
        return list(range(width * depth)), next_pow2(max(width * depth, 2))
    return [c * block + p for c in range(depth) for p in range(width)], next_pow2(depth) * block


def class_inputs(width, depth, block):
    """Every 0/1 group input on its wires, each cycle sorted when there is a block sort."""
    wires, n = group_wires(width, depth, block)
    if block > 1:
        cycles = [[1] * ones + [0] * (width - ones) for ones in range(width + 1)]
        patterns = ([bit for cycle in pick for bit in cycle]
                    for pick in itertools.product(cycles, repeat=depth))
    else:
        patterns = itertools.product((0, 1), repeat=width * depth)
    inputs = []
    for bits in patterns:
        vector = [0] * n
        for wire, bit in zip(wires, bits):
            vector[wire] = bit
        inputs.append(vector)
    return inputs


def drop_idle(n, levels, constant, outputs, inputs):
    """Leave out every compare-exchange that changes no needed output on any input of the class.

    The class is closed under thresholds, so by the 0-1 principle the network still gives the
    upper outputs of a sort on every input of the class, which are unique.
    """
    expected = [sorted(vector, reverse=True)[:outputs] for vector in inputs]
    levels = [list(level) for level in levels]
    for index in range(len(levels)):
        for pair in list(levels[index]):
            trial = [list(level) for level in levels]
            trial[index].remove(pair)
            try:
                ops, _ = prune(n, trial, constant, range(outputs))
            except AssertionError:
                continue
            if all(simulate(n, ops, vector)[:outputs] == result
                   for vector, result in zip(inputs, expected)):
                levels = trial
    return prune(n, [level for level in levels if level], constant, range(outputs))


@functools.lru_cache(maxsize=None)
def group_network(width, depth, keep, block):
    """Group sort of depth cycles of width keys, each cycle sorted in its own block."""
    wires, n = group_wires(width, depth, block)
    constant = sorted(set(range(n)) - set(wires))
    outputs = min(width * depth, keep)
    levels = batcher_levels(n, first_round=block)
    size = (width + 1) ** depth if block > 1 else 2 ** (width * depth)
    if size <= CLASS_LIMIT:
        ops, live = drop_idle(n, levels, constant, outputs, class_inputs(width, depth, block))
    else:
        ops, live = prune(n, levels, constant, range(outputs))
    return Network(n, ops, live, width * depth, outputs)


def block_network(width, block, group):
    """Sort of one cycle's keys, only the block positions that the group sort reads."""
    if block == 1:
        return Network(1, [], [set()], 1, 1)
    needed = sorted({w % block for w in group.live[0]})
    ops, live = prune(block, batcher_levels(block), range(width, block), needed)
    return Network(block, ops, live, width, width)


def run_group(gsort, block_net, width, depth, block, keys):
    """Group sort of keys (cycle-major) with the block sort in front, as the unit builds it."""
    wires, n = group_wires(width, depth, block)
    layout = [0] * n
    for c in range(depth):
        cycle = keys[c * width:(c + 1) * width]
        if block > 1:
            cycle = block_net.run(cycle)[:width]
        for p in range(width):
            layout[wires[c * width + p]] = cycle[p]
    return gsort.run(layout)[:gsort.outputs]


def merge_network(budget, group):
    """Odd-even merge of the list (wires 0..K-1) and a sorted group.

    The list fills the upper half from wire 0, the group the lower half from
    wire M; both halves are padded with constant zero keys.
    """
    half = next_pow2(max(budget, group, 1))
    n = 2 * half
    levels = batcher_levels(n, merge_only=True)
    constant = list(range(budget, half)) + list(range(half + group, n))
    ops, live = prune(n, levels, constant, range(budget))
    return Network(n, ops, live, budget + group, budget)


def sort_stages(net):
    return max(1, math.ceil(net.depth / LEVELS_PER_STAGE))


def block_stages(net):
    return math.ceil(net.depth / LEVELS_PER_STAGE)


def evaluate(size, budget, width, depth, block=None):
    """Costs of one bin; without a block size, the cheaper of no block sort and next_pow2(W)."""
    if block is None:
        plans = [evaluate(size, budget, width, depth, b) for b in sorted({1, next_pow2(width)})]
        fitting = [p for p in plans if p["feasible"]] or plans
        return min(fitting, key=lambda p: (p["lut4_estimate"], p["block"]))
    group = depth * width
    kept = min(group, budget)
    gsort = group_network(width, depth, budget, block)
    presort = block_network(width, block, gsort)
    merge = merge_network(budget, kept)
    stages = sort_stages(gsort)
    presort_stages = block_stages(presort)
    lead = SORT_LATENCY - SLOT_CYCLES
    pad = lead - depth - stages - presort_stages
    cx_full = presort.cx_full + gsort.cx_full + merge.cx_full
    cx_single = presort.cx_single + gsort.cx_single + merge.cx_single
    lut4 = LUT4_FULL * cx_full + LUT4_SINGLE * cx_single + LUT4_CONTROL
    live_block = sum(len(presort.live[c + 1]) for c in presort.stage_cuts(presort_stages))
    live_sort = sum(len(gsort.live[c + 1]) for c in gsort.stage_cuts(stages))
    live_merge = sum(len(merge.live[c + 1]) for c in merge.stage_cuts(depth))
    front = width + live_block if block > 1 else 0
    ff = KEY_BITS * (front + width * (max(pad, 0) + 1) + width * (depth - 1) + live_sort + kept
                     + live_merge + 2 * budget) + 15
    return {
        "size": size, "budget": budget, "width": width, "depth": depth, "block": block,
        "group_size": group, "group_kept": kept,
        "cx_full": cx_full, "cx_single": cx_single,
        "block_cx_full": presort.cx_full, "block_cx_single": presort.cx_single,
        "sort_cx_full": gsort.cx_full, "sort_cx_single": gsort.cx_single,
        "merge_cx_full": merge.cx_full, "merge_cx_single": merge.cx_single,
        "block_levels": presort.depth, "sort_levels": gsort.depth, "merge_levels": merge.depth,
        "block_stages": presort_stages, "sort_stages": stages, "pad_cycles": pad,
        "lut4_estimate": lut4, "ff_estimate": ff,
        "feasible": merge.depth <= LEVELS_PER_STAGE * depth and pad >= 0,
    }


def plan_bin(size, budget, width):
    """Cheapest P (divisor of 48) whose merge loop fits 2 levels per stage."""
    if not 1 <= budget <= min(size, 30):
        raise ValueError(f"budget {budget} outside 1..min(size {size}, 30)")
    if width < 1:
        raise ValueError(f"width {width} must be at least 1")
    best = None
    for depth in [d for d in range(1, SLOT_CYCLES + 1) if SLOT_CYCLES % d == 0]:
        plan = evaluate(size, budget, width, depth)
        if not plan["feasible"]:
            continue
        if best is None or plan["lut4_estimate"] < best["lut4_estimate"]:
            best = plan
    if best is None:
        raise ValueError(f"no depth fits bin size {size} budget {budget} width {width}")
    return best


def entries(net):
    out = []
    for level, ops in enumerate(net.levels):
        for a, b, mode in ops:
            out.append((level, mode, a, b))
    return out


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        assert 0 <= value < (1 << bits)
        word |= value << (index * bits)
    return word


def sv_vector(values, bits):
    width = max(1, len(values) * bits)
    return f"{width}'h{pack(values, bits):x}"


def network_tables(net, stages):
    cx = entries(net)
    code = [(level << (2 + 2 * POS_BITS)) | (mode << (2 * POS_BITS)) | (a << POS_BITS) | b
            for level, mode, a, b in cx]
    if not code:
        # an empty network keeps one entry on a level that never exists
        code = [((1 << LEVEL_BITS) - 1) << (2 + 2 * POS_BITS)]
    assert len(net.levels) < (1 << LEVEL_BITS) - 1 and net.wires <= (1 << POS_BITS)
    live = []
    for boundary in net.live:
        live.append(sum(1 << w for w in boundary))
    cuts = net.stage_cuts(stages)
    return {
        "wires": net.wires, "levels": len(net.levels), "count": len(code), "table": code,
        "live": live, "cuts": sum(1 << c for c in cuts),
    }


def emit_package(configs, source):
    """SystemVerilog package with one network pair per (W, K, P)."""
    nets = []
    for width, budget, depth in configs:
        group = width * depth
        block = evaluate(budget, budget, width, depth)["block"]
        gsort = group_network(width, depth, budget, block)
        presort = block_network(width, block, gsort)
        merge = merge_network(budget, min(group, budget))
        nets.append((width, budget, depth, network_tables(gsort, sort_stages(gsort)),
                     network_tables(merge, depth),
                     network_tables(presort, max(1, block_stages(presort))), block))

    lines = [f"// generated by gen/sortnet.py from {source}; do not edit",
             "package tpg_sortnet_pkg;", ""]
    lines.append(f"  localparam int NUM_NETS = {len(nets)};")
    lines.append(f"  localparam int NET_ENTRY_BITS = {ENTRY_BITS};")
    lines.append(f"  localparam int NET_LEVEL_BITS = {LEVEL_BITS};")
    lines.append(f"  localparam int NET_POS_BITS = {POS_BITS};")
    lines.append("")
    lines.append("  // configuration of each network pair")
    lines.append(f"  localparam logic [NUM_NETS*8-1:0] NET_WIDTH = {sv_vector([n[0] for n in nets], 8)};")
    lines.append(f"  localparam logic [NUM_NETS*8-1:0] NET_BUDGET = {sv_vector([n[1] for n in nets], 8)};")
    lines.append(f"  localparam logic [NUM_NETS*8-1:0] NET_DEPTH = {sv_vector([n[2] for n in nets], 8)};")
    lines.append(f"  localparam logic [NUM_NETS*8-1:0] NET_BLOCK = {sv_vector([n[6] for n in nets], 8)};")
    for tag, index in (("SORT", 3), ("MERGE", 4), ("BLOCK", 5)):
        tables = [n[index] for n in nets]
        table_offsets, live_offsets = [], []
        cx_total = live_total = 0
        for t in tables:
            table_offsets.append(cx_total)
            live_offsets.append(live_total)
            cx_total += t["count"]
            live_total += (t["levels"] + 1) * t["wires"]
        max_levels = max(t["levels"] for t in tables)
        lines.append("")
        lines.append(f"  // {tag.lower()} networks")
        lines.append(f"  localparam logic [NUM_NETS*8-1:0] {tag}_WIRES = {sv_vector([t['wires'] for t in tables], 8)};")
        lines.append(f"  localparam logic [NUM_NETS*8-1:0] {tag}_LEVELS = {sv_vector([t['levels'] for t in tables], 8)};")
        lines.append(f"  localparam logic [NUM_NETS*16-1:0] {tag}_COUNT = {sv_vector([t['count'] for t in tables], 16)};")
        lines.append(f"  localparam logic [NUM_NETS*16-1:0] {tag}_OFFSET = {sv_vector(table_offsets, 16)};")
        lines.append(f"  localparam logic [NUM_NETS*16-1:0] {tag}_LIVE_OFFSET = {sv_vector(live_offsets, 16)};")
        lines.append(f"  localparam logic [NUM_NETS*32-1:0] {tag}_CUTS = {sv_vector([t['cuts'] for t in tables], 32)};")
        all_cx = [c for t in tables for c in t["table"]]
        lines.append(f"  localparam int {tag}_TABLE_BITS = {max(1, len(all_cx)) * ENTRY_BITS};")
        lines.append(f"  localparam logic [{tag}_TABLE_BITS-1:0] {tag}_TABLE = {sv_vector(all_cx, ENTRY_BITS)};")
        live_bits = []
        for t in tables:
            for boundary in t["live"]:
                live_bits.extend((boundary >> w) & 1 for w in range(t["wires"]))
        lines.append(f"  localparam int {tag}_LIVE_BITS = {max(1, len(live_bits))};")
        lines.append(f"  localparam logic [{tag}_LIVE_BITS-1:0] {tag}_LIVE = {sv_vector(live_bits, 1)};")
        assert max_levels < (1 << LEVEL_BITS)
    lines.append("")
    lines.append("  function automatic int net_index(int width, int budget, int depth);")
    lines.append("    for (int i = 0; i < NUM_NETS; i++)")
    lines.append("      if (int'(NET_WIDTH[i*8 +: 8]) == width && int'(NET_BUDGET[i*8 +: 8]) == budget &&")
    lines.append("          int'(NET_DEPTH[i*8 +: 8]) == depth)")
    lines.append("        return i;")
    lines.append("    return -1;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def load_bins(path):
    with open(path) as handle:
        data = json.load(handle)
    return data["bins"]


def report(plans):
    head = f"{'bin':>4} {'size':>5} {'K':>3} {'W':>2} {'P':>3} {'G':>3} {'B':>2} {'full':>5} {'single':>6} " \
           f"{'levels':>9} {'pad':>4} {'LUT4':>6} {'FF':>6}"
    rows = [head]
    for index, plan in plans:
        rows.append(f"{index:>4} {plan['size']:>5} {plan['budget']:>3} {plan['width']:>2} "
                    f"{plan['depth']:>3} {plan['group_size']:>3} {plan['block']:>2} {plan['cx_full']:>5} "
                    f"{plan['cx_single']:>6} {plan['sort_levels']:>4}/{plan['merge_levels']:<4} "
                    f"{plan['pad_cycles']:>4} {plan['lut4_estimate']:>6} {plan['ff_estimate']:>6}")
    total_lut = sum(p["lut4_estimate"] for _, p in plans)
    total_ff = sum(p["ff_estimate"] for _, p in plans)
    rows.append(f"total LUT4 {total_lut}  FF {total_ff}")
    return "\n".join(rows)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--map", help="JSON map (maps/variant_<a|b>.json)")
    parser.add_argument("--config", action="append", default=[],
                        help="W,K,P of a network pair (repeatable, instead of --map)")
    parser.add_argument("--package", help="write tpg_sortnet_pkg.sv here")
    parser.add_argument("--plan", nargs=3, type=int, metavar=("SIZE", "BUDGET", "WIDTH"),
                        help="print the plan of one bin")
    args = parser.parse_args(argv)

    if args.plan:
        print(json.dumps(plan_bin(*args.plan), indent=1))
        return 0

    configs, source = [], None
    if args.map:
        plans = []
        for entry in load_bins(args.map):
            plan = plan_bin(entry["size"], entry["budget"], entry["width"])
            if "depth" in entry and entry["depth"] != plan["depth"]:
                plan = evaluate(entry["size"], entry["budget"], entry["width"], entry["depth"])
                if not plan["feasible"]:
                    sys.exit(f"bin {entry['index']}: depth {entry['depth']} does not fit")
            plans.append((entry["index"], plan))
            configs.append((plan["width"], plan["budget"], plan["depth"]))
        print(report(plans))
        source = args.map
    for text in args.config:
        width, budget, depth = (int(v) for v in text.split(","))
        plan = evaluate(budget, budget, width, depth)
        if not plan["feasible"]:
            sys.exit(f"config {text} does not fit the loop or the latency")
        configs.append((width, budget, depth))
    if args.config:
        source = "--config " + " ".join(args.config)
    if args.package:
        if not configs:
            sys.exit("no bins: give --map or --config")
        unique = sorted(set(configs))
        os.makedirs(os.path.dirname(args.package) or ".", exist_ok=True)
        with open(args.package, "w") as handle:
            handle.write(emit_package(unique, source))
    return 0


if __name__ == "__main__":
    sys.exit(main())
