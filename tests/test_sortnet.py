import itertools
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "gen"))
import sortnet  # noqa: E402


def zero_one_failure(net):
    """First 0/1 input that the network leaves unsorted in its outputs, or None."""
    for bits in itertools.product((0, 1), repeat=net.inputs):
        out = net.run(list(bits))[:net.outputs]
        if out != sorted(bits, reverse=True)[:net.outputs]:
            return bits
    return None


def merge_zero_one_failure(net, budget, group):
    """0-1 principle for a merge: every pair of sorted 0/1 inputs."""
    half = net.wires // 2
    for ones_list in range(budget + 1):
        for ones_group in range(group + 1):
            keys = [0] * net.wires
            keys[:ones_list] = [1] * ones_list
            keys[half:half + ones_group] = [1] * ones_group
            out = net.run(keys)[:budget]
            if out != [1] * min(budget, ones_list + ones_group) + \
                    [0] * (budget - min(budget, ones_list + ones_group)):
                return ones_list, ones_group
    return None


def merge_top(net, budget, group_keys, list_keys):
    half = net.wires // 2
    keys = [0] * net.wires
    keys[:len(list_keys)] = list_keys
    keys[half:half + len(group_keys)] = group_keys
    return net.run(keys)[:budget]


def merge_brute_failure(net, budget, group, rng, trials, tie_heavy=False):
    for _ in range(trials):
        span = 3 if tie_heavy else 1 << 14
        list_keys = sorted((rng.randrange(span) for _ in range(budget)), reverse=True)
        group_keys = sorted((rng.randrange(span) for _ in range(group)), reverse=True)
        expected = sorted(list_keys + group_keys, reverse=True)[:budget]
        if merge_top(net, budget, group_keys, list_keys) != expected:
            return list_keys, group_keys
    return None


def drop_one(net, mode=None):
    """Copy of the network with its first operation of the given mode removed."""
    levels = [list(ops) for ops in net.levels]
    for ops in levels:
        for op in ops:
            if mode is None or op[2] == mode:
                ops.remove(op)
                return sortnet.Network(net.wires, levels, net.live, net.inputs, net.outputs)
    raise AssertionError("no operation to drop")


def run_bin(plan, cycles, rng=None):
    """Block sort, group sort and truncating merge over one event of key cycles."""
    width, depth, budget, block = plan["width"], plan["depth"], plan["budget"], plan["block"]
    gsort = sortnet.group_network(width, depth, budget, block)
    presort = sortnet.block_network(width, block, gsort)
    merge = sortnet.merge_network(budget, min(width * depth, budget))
    kept = [0] * budget
    for start in range(0, len(cycles), depth):
        group = [k for cycle in cycles[start:start + depth] for k in cycle]
        ranked = sortnet.run_group(gsort, presort, width, depth, block, group)
        kept = merge_top(merge, budget, ranked, kept)
    return kept


def group_zero_one_failure(width, depth, keep, block, gsort=None, presort=None):
    """0-1 principle for the block sort and the group sort together."""
    gsort = gsort or sortnet.group_network(width, depth, keep, block)
    presort = presort or sortnet.block_network(width, block, gsort)
    for bits in itertools.product((0, 1), repeat=width * depth):
        out = sortnet.run_group(gsort, presort, width, depth, block, list(bits))
        if out != sorted(bits, reverse=True)[:gsort.outputs]:
            return bits
    return None


SMALL = [1, 2, 3, 5, 7, 8, 9, 12]


@pytest.mark.parametrize("size", SMALL)
def test_sort_zero_one(size):
    net = sortnet.sort_network(size, 30)
    assert zero_one_failure(net) is None


@pytest.mark.parametrize("size,keep", [(9, 4), (12, 5), (8, 1), (6, 3)])
def test_truncated_sort_zero_one(size, keep):
    net = sortnet.sort_network(size, keep)
    assert zero_one_failure(net) is None
    assert net.cx_single > 0 or keep == 1


def test_zero_one_check_fails_on_broken_sort():
    net = sortnet.sort_network(9, 30)
    assert zero_one_failure(drop_one(net, sortnet.FULL)) is not None


@pytest.mark.parametrize("budget,group", [(1, 1), (1, 4), (3, 2), (5, 5), (7, 3), (13, 6),
                                          (16, 9), (30, 9), (30, 12), (24, 24)])
def test_merge_zero_one(budget, group):
    net = sortnet.merge_network(budget, group)
    assert merge_zero_one_failure(net, budget, group) is None


def test_merge_zero_one_fails_on_broken_merge():
    net = sortnet.merge_network(30, 9)
    assert merge_zero_one_failure(drop_one(net, sortnet.MAX), 30, 9) is not None


@pytest.mark.parametrize("budget,group", [(1, 3), (4, 6), (14, 6), (30, 9), (30, 12), (17, 8)])
@pytest.mark.parametrize("tie_heavy", [False, True])
def test_merge_brute_force(budget, group, tie_heavy):
    net = sortnet.merge_network(budget, group)
    rng = random.Random(budget * 100 + group)
    assert merge_brute_failure(net, budget, group, rng, 300, tie_heavy) is None


def test_brute_force_check_fails_on_broken_merge():
    net = sortnet.merge_network(30, 9)
    rng = random.Random(1)
    assert merge_brute_failure(drop_one(net, sortnet.FULL), 30, 9, rng, 300) is not None


@pytest.mark.parametrize("size,budget,width", [(120, 30, 3), (8, 1, 1), (57, 14, 2), (96, 20, 4),
                                               (4, 4, 1), (30, 30, 2), (40, 3, 3)])
def test_event_top_k(size, budget, width):
    plan = sortnet.plan_bin(size, budget, width)
    rng = random.Random(size)
    for trial in range(40):
        ids = list(range(size))
        slots = [(u, p) for u in range(48) for p in range(width)]
        used = sorted(rng.sample(slots, min(size, len(slots))))
        energy = [rng.randrange(4) if trial % 2 else rng.randrange(128) for _ in ids]
        cycles = [[0] * width for _ in range(48)]
        for local_id, (u, p) in enumerate(used):
            cycles[u][p] = (energy[local_id] << 7) | (127 - local_id)
        expected = sorted((k for c in cycles for k in c), reverse=True)[:budget]
        assert run_bin(plan, cycles) == expected


@pytest.mark.parametrize("width,depth,keep", [(2, 2, 6), (2, 3, 20), (3, 3, 20), (3, 3, 4), (4, 3, 21),
                                               (4, 2, 3), (3, 2, 30), (2, 3, 1)])
def test_block_sort_zero_one(width, depth, keep):
    block = sortnet.next_pow2(width)
    assert group_zero_one_failure(width, depth, keep, block) is None


def test_block_sort_check_fails_on_broken_network():
    gsort = sortnet.group_network(3, 3, 20, 4)
    presort = sortnet.block_network(3, 4, gsort)
    assert group_zero_one_failure(3, 3, 20, 4, presort=drop_one(presort)) is not None
    assert group_zero_one_failure(3, 3, 20, 4, gsort=drop_one(gsort)) is not None


def test_block_sort_saves_repeated_compares():
    # the per-cycle sort runs once instead of once in each of the P windows
    for width, depth in [(2, 3), (3, 3), (4, 3), (2, 2)]:
        plain = sortnet.evaluate(120, 20, width, depth, 1)
        blocked = sortnet.evaluate(120, 20, width, depth, sortnet.next_pow2(width))
        repeated = (depth - 1) * (blocked["block_cx_full"] + blocked["block_cx_single"])
        assert repeated > 0
        assert plain["cx_full"] + plain["cx_single"] - blocked["cx_full"] - blocked["cx_single"] >= repeated
        assert blocked["pad_cycles"] >= 0


def test_idle_compare_exchanges_left_out():
    wires, n = sortnet.group_wires(3, 3, 4)
    constant = sorted(set(range(n)) - set(wires))
    batcher, _ = sortnet.prune(n, sortnet.batcher_levels(n, first_round=4), constant, range(9))
    kept = sortnet.group_network(3, 3, 20, 4)
    assert sum(1 for ops in batcher for op in ops if op[2] != sortnet.MOVE) == 19
    assert kept.cx_full + kept.cx_single == 18
    # with a class that holds only the empty group every compare-exchange looks idle
    empty = sortnet.drop_idle(n, sortnet.batcher_levels(n, first_round=4), constant, 9, [[0] * n])[0]
    dropped = sortnet.Network(n, empty, kept.live, 9, 9)
    assert group_zero_one_failure(3, 3, 20, 4, gsort=dropped) is not None


def test_largest_bin_counts():
    plan = sortnet.plan_bin(120, 30, 3)
    assert plan["depth"] == 3
    assert plan["group_size"] == 9
    assert plan["block"] == 4
    assert (plan["block_cx_full"], plan["sort_cx_full"] + plan["merge_cx_full"]) == (3, 86)
    assert (plan["cx_full"], plan["cx_single"]) == (89, 9)
    assert plan["lut4_estimate"] == 89 * 42 + 9 * 28 + sortnet.LUT4_CONTROL
    assert (plan["block_levels"], plan["sort_levels"], plan["merge_levels"]) == (3, 7, 6)
    plain = sortnet.evaluate(120, 30, 3, 3, 1)
    assert (plain["cx_full"], plain["cx_single"], plain["sort_levels"]) == (96, 9, 10)


@pytest.mark.parametrize("size,budget,width", [(120, 30, 3), (8, 1, 1), (96, 30, 4), (20, 5, 1),
                                               (60, 30, 2), (12, 12, 1)])
def test_plan_rules(size, budget, width):
    plan = sortnet.plan_bin(size, budget, width)
    assert 48 % plan["depth"] == 0
    assert plan["merge_levels"] <= 2 * plan["depth"]
    assert plan["pad_cycles"] >= 0
    for depth in (d for d in range(1, 49) if 48 % d == 0):
        other = sortnet.evaluate(size, budget, width, depth)
        if other["feasible"]:
            assert other["lut4_estimate"] >= plan["lut4_estimate"]


def stage_levels(net, stages):
    cuts = net.stage_cuts(stages)
    bounds = [-1] + cuts + [len(net.levels) - 1]
    compare = set(net.compare_levels())
    return [sum(1 for lv in range(lo + 1, hi + 1) if lv in compare)
            for lo, hi in zip(bounds, bounds[1:])]


def test_stage_cuts():
    merge = sortnet.merge_network(30, 9)
    assert stage_levels(merge, 3) == [2, 2, 2]
    gsort = sortnet.sort_network(9, 30)
    assert max(stage_levels(gsort, sortnet.sort_stages(gsort))) <= 2
    # two stages are too few for six levels
    assert max(stage_levels(merge, 2)) > 2


@pytest.mark.parametrize("size,budget,width", [(120, 31, 3), (10, 11, 1), (10, 0, 1), (10, 2, 0)])
def test_plan_rejects_bad_bins(size, budget, width):
    with pytest.raises(ValueError):
        sortnet.plan_bin(size, budget, width)


def test_package_lookup(tmp_path):
    out = tmp_path / "tpg_sortnet_pkg.sv"
    script = os.path.join(os.path.dirname(__file__), "..", "gen", "sortnet.py")
    subprocess.run([sys.executable, script, "--config", "3,30,3", "--config", "1,1,1",
                    "--package", str(out)], check=True)
    text = out.read_text()
    assert text.startswith("// generated by gen/sortnet.py")
    assert "NUM_NETS = 2;" in text
    bad = subprocess.run([sys.executable, script, "--config", "3,30,1", "--package",
                          str(tmp_path / "bad.sv")], capture_output=True)
    assert bad.returncode != 0
