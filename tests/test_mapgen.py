import copy
import json
import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "gen"))

import mapgen  # noqa: E402

CASES = ROOT / "tests" / "cases" / "geometry"
GEOMETRY = {"A": ROOT / "geometry" / "variant_a.yaml", "B": ROOT / "geometry" / "variant_b.yaml"}


def run_mapgen(*args):
    return subprocess.run([sys.executable, str(ROOT / "gen" / "mapgen.py"), *map(str, args)],
                          capture_output=True, text=True)


@pytest.fixture(scope="module")
def maps():
    return {variant: mapgen.build_map(path) for variant, path in GEOMETRY.items()}


@pytest.fixture(scope="module")
def cells_maps():
    return {variant: mapgen.build_map(path, "cells") for variant, path in GEOMETRY.items()}


# checks

def schedule_faults(entry, members):
    """Faults of one bin's schedule; members are the (lane, cell) pairs the geometry puts in it."""
    faults = []
    cells = entry["cells"]
    placed = [(c["lane"], c["cell"]) for c in cells]
    if sorted(placed) != sorted(members) or len(set(placed)) != len(placed):
        faults.append("cells not each placed exactly once")
    if [c["local_id"] for c in cells] != list(range(entry["size"])) or len(cells) != entry["size"]:
        faults.append("local ids not 0..size-1")
    slots = [(c["cycle"], c["port"]) for c in cells]
    if slots != sorted(set(slots)):
        faults.append("local ids not in schedule order or a slot used twice")
    for c in cells:
        if not c["cell"] <= c["cycle"] < mapgen.SCHED_CYCLES:
            faults.append(f"cell {c['lane']}/{c['cell']} at cycle {c['cycle']}")
        if not 0 <= c["port"] < entry["width"]:
            faults.append(f"cell {c['lane']}/{c['cell']} on port {c['port']}")
    for cycle in range(mapgen.SCHED_CYCLES):
        if sum(1 for c in cells if c["cycle"] == cycle) > entry["width"]:
            faults.append(f"more than {entry['width']} cells in cycle {cycle}")
    if mapgen.min_width([c["cell"] for c in cells]) != entry["width"]:
        faults.append("width is not the smallest")
    return faults


def field_faults(fields, budgets):
    """Faults of a cells-only field table: bin by bin in rank order, no gap."""
    faults = []
    expected = [("cell", index, rank) for index, budget in enumerate(budgets) for rank in range(budget)]
    if [(f["kind"], f["bin"], f.get("rank")) for f in fields] != expected:
        faults.append("fields not bin by bin in rank order")
    offset = 0
    for f in fields:
        if f["offset"] != offset or f["width"] != mapgen.CELL_FIELD_BITS:
            faults.append(f"field at {f['offset']} width {f['width']}, expected {offset} and 20")
        offset += f["width"]
    if offset > mapgen.CONTAINER_BITS:
        faults.append(f"fields end at bit {offset}")
    return faults


def sum_place_faults(offset, width=14):
    """Both placement rules, bit by bit.

    With SORT_DONE 86, SUM_LATENCY 4, PACK_READ_LEAD 1 and PAYLOAD_START 90 the first payload
    byte that may carry a sum bit is 86 + 4 + 1 - 90 = 1.
    """
    faults = []
    bits = range(offset, offset + width)
    if any(bit % 352 < 8 for bit in bits):
        faults.append("bit in byte 0")
    if offset // 352 != (offset + width - 1) // 352:
        faults.append("crosses a lane boundary")
    return faults


def sums_faults(fields, budgets):
    """Faults of a cells-and-sums field table.

    Cell fields bin by bin in rank order, no gap, both rules met by every sum, and every sum at
    the first field boundary after its bin's last cell at which the rules allow it.
    """
    faults = []
    cells = [(f["bin"], f["rank"]) for f in fields if f["kind"] == "cell"]
    if cells != [(index, rank) for index, budget in enumerate(budgets) for rank in range(budget)]:
        faults.append("cell fields not bin by bin in rank order")
    sums = [f for f in fields if f["kind"] == "sum"]
    if sorted(f["bin"] for f in sums) != list(range(len(budgets))):
        faults.append("not one sum field per bin")
    offset = 0
    for f in sorted(fields, key=lambda f: f["offset"]):
        width = 14 if f["kind"] == "sum" else 20
        if f["offset"] != offset or f["width"] != width:
            faults.append(f"field at {f['offset']} width {f['width']}, expected {offset} and {width}")
        offset = f["offset"] + f["width"]
    if offset > mapgen.CONTAINER_BITS:
        faults.append(f"fields end at bit {offset}")
    boundaries = sorted(f["offset"] for f in fields)
    for f in sums:
        faults += [f"sum of bin {f['bin']}: {fault}" for fault in sum_place_faults(f["offset"], f["width"])]
        last = max((c for c in fields if c["kind"] == "cell" and c["bin"] == f["bin"]),
                   key=lambda c: c["offset"])
        earlier = [b for b in boundaries if last["offset"] + 20 <= b < f["offset"]
                   and not sum_place_faults(b)]
        if earlier:
            faults.append(f"sum of bin {f['bin']} at {f['offset']} could be at {earlier[0]}")
    return faults


def naive_sums_layout(budgets):
    """Every sum right after its bin's cells."""
    fields = []
    offset = 0
    for index, budget in enumerate(budgets):
        for rank in range(budget):
            fields.append({"offset": offset, "width": 20, "kind": "cell", "bin": index, "rank": rank})
            offset += 20
        fields.append({"offset": offset, "width": 14, "kind": "sum", "bin": index})
        offset += 14
    return fields


def reduce_budgets(budgets):
    budgets = list(budgets)
    for _ in range(20):
        budgets[budgets.index(max(budgets))] -= 1
    return budgets


def order_faults(order, fields, bin_index):
    ranks = {f["rank"]: f for f in fields if f["kind"] == "cell" and f["bin"] == bin_index}
    if sorted(order) != sorted(ranks):
        return ["not a permutation of the bin's ranks"]
    keys = [(mapgen.first_needed(ranks[r]), r) for r in order]
    return [] if keys == sorted(keys) else ["not ordered by first needed payload cycle"]


def members_of(variant):
    geometry = mapgen.parse_geometry(GEOMETRY[variant], mapgen.load_geometry(GEOMETRY[variant]))
    return [[(c[0], c[1]) for c in entry["cells"]] for entry in geometry["bins"]]


def parse_package(text):
    values = {}
    for name, value in re.findall(r"localparam int (\w+) = (\d+);", text):
        values[name] = int(value)
    for name, value in re.findall(r"localparam bit (\w+) = 1'b([01]);", text):
        values[name] = int(value)
    for name, width, hexa in re.findall(r"localparam logic \[[^\]]+\] (\w+) = (\d+)'h([0-9a-f]+);",
                                        text):
        values[name] = int(hexa, 16)
    for name, body in re.findall(r"localparam logic \[[^\]]+\] (\w+) = \{(.*?)\};", text, re.S):
        items = re.findall(r"\d+'d(\d+)", body)
        values[name] = [int(v) for v in reversed(items)]
    return values


# bad geometry

BAD_CASES = [
    ("bin_too_small.yaml", "bin 3: 4 cells, outside 8..120 of variant A"),
    ("bin_too_large.yaml", "bin 0: 130 cells, outside 8..120 of variant A"),
    ("bin_too_large_b.yaml", "bin 0: 102 cells, outside 4..96 of variant B"),
    ("budget_zero.yaml", "bin 13: budget 0 outside 1..30"),
    ("budget_over_30.yaml", "bin 0: budget 31 outside 1..30"),
    ("budget_over_size.yaml", "bin 3: budget 9 above its size 8"),
    ("budget_sum.yaml", "budgets add up to 281, above 280"),
    ("budget_too_small_for_sums.yaml", "budgets add up to 24, too few to give up 20 ranks"),
    ("cell_in_no_bin.yaml", "cell 5/10 (lane 14, eta 40.5, phi 42.5) is in no bin"),
    ("cell_in_two_bins.yaml", "cell 3/40 (lane 12, eta 5.5, phi 24.5) is in bins [1, 6]"),
    ("module_on_absent_lane.yaml", "module 17: lane 10 has no receiver in variant B"),
]


@pytest.mark.parametrize("case, message", BAD_CASES)
def test_bad_geometry_is_refused(tmp_path, case, message):
    result = run_mapgen(CASES / case, "--root", tmp_path, "--report", tmp_path / "report.rst")
    assert result.returncode == 1
    assert message in result.stderr
    assert not any(tmp_path.iterdir()), "nothing may be written for a bad geometry"


def test_every_case_is_used():
    assert sorted(p.name for p in CASES.glob("*.yaml")) == sorted(case for case, _ in BAD_CASES)


def test_committed_geometry_is_accepted():
    result = run_mapgen("--check", *GEOMETRY.values())
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("variant, sizes, count", [("A", (8, 120), 24), ("B", (4, 96), 28)])
def test_geometry_reaches_the_size_extremes(cells_maps, variant, sizes, count):
    bins = cells_maps[variant]["bins"]
    assert len(bins) == count
    assert {min(b["size"] for b in bins), max(b["size"] for b in bins)} == set(sizes)
    assert sum(b["budget"] for b in bins) == mapgen.TOTAL_BUDGET
    assert sum(b["size"] for b in bins) == 48 * len(mapgen.VARIANTS[variant]["lanes"])


# schedule

@pytest.mark.parametrize("variant", ["A", "B"])
def test_schedule_is_valid(maps, variant):
    for entry, members in zip(maps[variant]["bins"], members_of(variant)):
        assert schedule_faults(entry, members) == [], f"bin {entry['index']}"


def test_schedule_check_catches_faults(maps):
    good = maps["A"]["bins"][0]
    members = members_of("A")[0]
    assert schedule_faults(good, members) == []

    def broken(change):
        entry = copy.deepcopy(good)
        change(entry)
        return schedule_faults(entry, members)

    def duplicate(entry):
        entry["cells"][1].update(lane=entry["cells"][0]["lane"], cell=entry["cells"][0]["cell"])

    def early(entry):
        cell = next(c for c in entry["cells"] if c["cell"] > 0)
        cell["cycle"] = cell["cell"] - 1

    def crowded(entry):
        entry["width"] += 1
        last = entry["cells"][-1]
        last.update(cycle=entry["cells"][0]["cycle"], port=entry["width"] - 1)

    def renumbered(entry):
        entry["cells"][0]["local_id"], entry["cells"][1]["local_id"] = 1, 0

    def too_wide(entry):
        entry["width"] += 1

    assert "cells not each placed exactly once" in broken(duplicate)
    assert any("at cycle" in f for f in broken(early))
    assert "local ids not in schedule order or a slot used twice" in broken(crowded)
    assert "local ids not 0..size-1" in broken(renumbered)
    assert "width is not the smallest" in broken(too_wide)

    def overfull(entry):
        for c in entry["cells"][:entry["width"] + 1]:
            c["cycle"] = 40
    assert any("more than" in f for f in broken(overfull))


def as_entry(cells, width, node_limit=20000):
    placed, method = mapgen.schedule_bin(cells, width, node_limit)
    entry = {"size": len(cells), "width": width,
             "cells": [{"local_id": i, "lane": c[0], "cell": c[1], "cycle": u, "port": p}
                       for i, (u, p, c) in enumerate(placed)]}
    return entry, method


def test_schedule_methods():
    # lane 0 at 0, 1 and 46 and lane 1 at 0 and 47 fit one port only when lane 0 is split
    cells = [(0, 0), (0, 1), (0, 46), (1, 0), (1, 47)]
    entry, method = as_entry(cells, 1)
    assert method == "runs"
    assert schedule_faults(entry, cells) == []

    entry, method = as_entry(cells, 1, node_limit=0)
    assert method == "oldest first"
    assert schedule_faults(entry, cells) == []


def test_random_bins_schedule(tmp_path):
    generator = random.Random(7)
    for _ in range(60):
        lanes = generator.sample(range(24), generator.randint(1, 6))
        cells = sorted({(lane, t) for lane in lanes for t in range(48) if generator.random() < 0.6})
        width = mapgen.min_width([t for _, t in cells])
        for limit in (20000, 0):
            entry, _ = as_entry(cells, width, limit)
            assert schedule_faults(entry, cells) == []


def test_min_width_meets_the_suffix_bound():
    # 8 cells arriving in the last two cycles need 4 ports
    assert mapgen.min_width([46] * 4 + [47] * 4) == 4
    assert mapgen.min_width(list(range(48))) == 1
    assert mapgen.min_width(list(range(48)) * 3) == 3


# field table and expansion order

@pytest.mark.parametrize("variant", ["A", "B"])
def test_cells_field_table(cells_maps, variant):
    mapping = cells_maps[variant]
    budgets = [b["budget"] for b in mapping["bins"]]
    assert field_faults(mapping["fields"], budgets) == []
    assert len(mapping["fields"]) == 280
    assert mapping["fields"][-1]["offset"] + 20 == 5600


@pytest.mark.parametrize("variant, used", [("A", 5536), ("B", 5592)])
def test_sums_field_table(maps, cells_maps, variant, used):
    mapping = maps[variant]
    budgets = [b["budget"] for b in mapping["bins"]]
    assert budgets == reduce_budgets([b["budget"] for b in cells_maps[variant]["bins"]])
    assert sum(budgets) == 260
    assert sums_faults(mapping["fields"], budgets) == []
    assert sum(f["width"] for f in mapping["fields"]) == used
    assert max(f["offset"] + f["width"] for f in mapping["fields"]) == used


@pytest.mark.parametrize("name, layout", [("a", "cells_and_sums"), ("b", "cells_and_sums"),
                                          ("a_cells", "cells"), ("b_cells", "cells")])
def test_committed_maps_meet_the_rules(name, layout):
    data = json.loads((ROOT / "maps" / f"variant_{name}.json").read_text())
    assert data["field_layout"] == layout
    budgets = [b["budget"] for b in data["bins"]]
    if layout == "cells":
        assert field_faults(data["fields"], budgets) == []
        assert sum(budgets) == 280
    else:
        cells = json.loads((ROOT / "maps" / f"variant_{name}_cells.json").read_text())
        assert budgets == reduce_budgets([b["budget"] for b in cells["bins"]])
        assert sum(budgets) == 260
        assert sums_faults(data["fields"], budgets) == []
        assert sum(f["width"] for f in data["fields"]) == {"a": 5536, "b": 5592}[name]
    assert mapgen.layout_faults(data["fields"], data["bins"], layout != "cells") == []


def test_reduction_takes_the_largest_budget_first():
    # ties go to the lower bin index
    for budgets, reduced in [([30, 30, 5, 1], [20, 20, 5, 1]), ([25, 26, 10], [15, 16, 10]),
                             ([3, 9, 9, 9, 8], [3, 3, 4, 4, 4])]:
        assert reduce_budgets(budgets) == reduced
        assert mapgen.reduced_budgets(budgets) == reduced
    assert mapgen.reduced_budgets([10, 9, 3]) is None


def test_field_checks_catch_faults(maps, cells_maps):
    fields = cells_maps["A"]["fields"]
    budgets = [b["budget"] for b in cells_maps["A"]["bins"]]
    shifted = copy.deepcopy(fields)
    shifted[5]["offset"] += 1
    assert field_faults(shifted, budgets)
    swapped = copy.deepcopy(fields)
    swapped[0]["rank"], swapped[1]["rank"] = 1, 0
    assert "fields not bin by bin in rank order" in field_faults(swapped, budgets)

    # the naive layout of B, and a sum moved past one more cell than it needs
    budgets = [b["budget"] for b in maps["B"]["bins"]]
    naive = sums_faults(naive_sums_layout(budgets), budgets)
    assert "sum of bin 8: bit in byte 0" in naive and "sum of bin 8: crosses a lane boundary" in naive
    late = copy.deepcopy(maps["A"]["fields"])
    position = next(i for i, f in enumerate(late) if f["kind"] == "sum" and f["bin"] == 1)
    total, cell = late[position], late[position + 1]
    cell["offset"], total["offset"] = total["offset"], total["offset"] + 20
    faults = sums_faults(late, [b["budget"] for b in maps["A"]["bins"]])
    assert faults == [f"sum of bin 1 at {total['offset']} could be at {cell['offset']}"]
    assert sum_place_faults(352 * 3 - 14) == []
    assert sum_place_faults(352 * 3 - 13) == ["bit in byte 0", "crosses a lane boundary"]
    assert sum_place_faults(352 * 3 + 7) == ["bit in byte 0"]
    assert sum_place_faults(352 * 3 + 8) == []


# layout rules of the generator

def with_fields(mapping, fields):
    bins = copy.deepcopy(mapping["bins"])
    for b, order in zip(bins, mapgen.expansion_order(fields, len(bins))):
        b["exp_order"] = order
    return dict(mapping, bins=bins, fields=fields)


ONE_BIN = [{"index": 0, "exp_order": [0]}]


def one_bin_layout(sum_offset):
    return [{"offset": 0, "width": 20, "kind": "cell", "bin": 0, "rank": 0},
            {"offset": sum_offset, "width": 14, "kind": "sum", "bin": 0}]


def test_sum_in_byte_zero_is_refused():
    assert mapgen.layout_faults(one_bin_layout(360), ONE_BIN) == []
    assert mapgen.layout_faults(one_bin_layout(352), ONE_BIN) == [
        "sum of bin 0 at bits 352 to 365 is read from payload byte 0, before byte 1 "
        "(SORT_DONE + SUM_LATENCY + PACK_READ_LEAD)"]


def test_sum_crossing_a_lane_is_refused():
    assert mapgen.layout_faults(one_bin_layout(338), ONE_BIN) == []
    assert mapgen.layout_faults(one_bin_layout(346), ONE_BIN) == [
        "sum of bin 0 at bits 346 to 359 is read from payload byte 0, before byte 1 "
        "(SORT_DONE + SUM_LATENCY + PACK_READ_LEAD)",
        "sum of bin 0 at bits 346 to 359 crosses from lane 0 into lane 1"]


def test_naive_sums_layout_is_refused(maps):
    # B's bin 8 right after its cells sits at bits 1,752 to 1,765 and crosses into lane 5
    mapping = maps["B"]
    naive = naive_sums_layout([b["budget"] for b in mapping["bins"]])
    sums = {f["bin"]: f for f in naive if f["kind"] == "sum"}
    assert (sums[8]["offset"], sums[8]["offset"] + 13) == (1752, 1765)
    faults = mapgen.layout_faults(naive, with_fields(mapping, naive)["bins"])
    assert "sum of bin 8 at bits 1752 to 1765 crosses from lane 4 into lane 5" in faults
    crossing = {int(f.split()[3]) for f in faults if "crosses" in f}
    early = {int(f.split()[3]) for f in faults if "is read from payload byte 0" in f}
    assert crossing == {8, 15, 17} and early == {8, 15, 17}
    with pytest.raises(mapgen.LayoutError, match="variant B: sum of bin 8 at bits 1752 to 1765"):
        mapgen.check_layout(with_fields(mapping, naive))


def test_late_cell_read_is_refused(maps):
    mapping = copy.deepcopy(maps["A"])
    entry = next(b for b in mapping["bins"] if b["index"] == 9)
    entry["exp_order"].reverse()
    faults = mapgen.layout_faults(mapping["fields"], mapping["bins"])
    assert faults and all(f.startswith("bin 9: read slot") for f in faults)


def test_refused_layout_exits_with_an_error(tmp_path, monkeypatch, capsys):
    monkeypatch.setattr(mapgen, "field_table", lambda budgets, sums: naive_sums_layout(budgets))
    status = mapgen.main([str(GEOMETRY["B"]), "--root", str(tmp_path),
                          "--report", str(tmp_path / "report.rst")])
    assert status == 1
    error = capsys.readouterr().err
    assert ("mapgen: error: variant B: sum of bin 8 at bits 1752 to 1765 is read from payload byte 0"
            in error)
    assert "variant B: sum of bin 8 at bits 1752 to 1765 crosses from lane 4 into lane 5" in error
    assert not any(tmp_path.iterdir()), "nothing may be written for a refused layout"


@pytest.mark.parametrize("variant", ["A", "B"])
def test_expansion_order(maps, variant):
    mapping = maps[variant]
    for entry in mapping["bins"]:
        assert order_faults(entry["exp_order"], mapping["fields"], entry["index"]) == []


def test_expansion_order_check_catches_faults(maps):
    mapping = maps["A"]
    entry = next(b for b in mapping["bins"] if len(b["exp_order"]) > 2)
    assert order_faults(entry["exp_order"][::-1], mapping["fields"], entry["index"])
    assert order_faults(entry["exp_order"][:-1], mapping["fields"], entry["index"])


def test_straddling_field_is_needed_first():
    # bits 340..359 end lane 0 and start lane 1, so payload cycle 0 of lane 1 needs them
    assert mapgen.first_needed({"offset": 340, "width": 20}) == 0
    assert mapgen.first_needed({"offset": 320, "width": 20}) == 40


# generated products

@pytest.mark.parametrize("variant", ["A", "B"])
def test_package_matches_json(maps, variant):
    letter = variant.lower()
    package = parse_package((ROOT / "rtl" / "gen" / letter / "tpg_map_pkg.sv").read_text())
    data = json.loads((ROOT / "maps" / f"variant_{letter}.json").read_text())
    bins = data["bins"]
    assert package["NUM_BINS"] == len(bins)
    assert package["BIN_SIZE"] == [b["size"] for b in bins]
    assert package["BIN_BUDGET"] == [b["budget"] for b in bins]
    assert package["BIN_WIDTH"] == [b["width"] for b in bins]
    assert package["BIN_DEPTH"] == [b["depth"] for b in bins]
    assert package["BIN_PORT_BASE"] == [b["port_base"] for b in bins]
    assert package["FIELD_OFFSET"] == [f["offset"] for f in data["fields"]]
    assert package["FIELD_WIDTH"] == [f["width"] for f in data["fields"]]
    assert package["FIELD_KIND"] == [int(f["kind"] == "sum") for f in data["fields"]]
    assert package["FIELD_BIN"] == [f["bin"] for f in data["fields"]]
    assert package["LAYOUT_SUMS"] == 1 and data["field_layout"] == "cells_and_sums"
    assert package["NUM_SUM_FIELDS"] == len(bins)
    present = package["LANE_PRESENT"]
    assert [bool(present >> lane & 1) for lane in range(24)] == data["lane_present"]

    # crossbar tables give back the JSON schedule
    slots = {}
    for port in range(package["NUM_PORTS"]):
        base = package["XBAR_PORT_SOURCE_BASE"][port]
        for cycle in range(48):
            select = package["XBAR_SELECT"][port * 48 + cycle]
            if select == 255:
                continue
            assert select < package["XBAR_PORT_SOURCES"][port]
            lane = package["XBAR_SOURCE_LANE"][base + select]
            hold = package["XBAR_SOURCE_HOLD"][base + select]
            slots[(port, cycle)] = (lane, cycle - hold, package["XBAR_LOCAL_ID"][port * 48 + cycle])
    expected = {(b["port_base"] + c["port"], c["cycle"]): (c["lane"], c["cell"], c["local_id"])
                for b in bins for c in b["cells"]}
    assert slots == expected

    for b in bins:
        init = package["EXP_INIT"][b["index"] * 128:(b["index"] + 1) * 128]
        assert init[:b["size"]] == [c["global_address"] for c in b["cells"]]
        order = package["EXP_ORDER"][b["index"] * 32:b["index"] * 32 + b["budget"]]
        assert order == b["exp_order"]


def test_global_addresses_are_unique(maps):
    for mapping in maps.values():
        addresses = [c["global_address"] for b in mapping["bins"] for c in b["cells"]]
        assert len(set(addresses)) == len(addresses)
        assert max(addresses) < 1 << mapgen.ADDRESS_BITS


def test_products_are_deterministic_and_committed(tmp_path):
    outputs = []
    for run in ("first", "second"):
        root = tmp_path / run
        assert run_mapgen(*GEOMETRY.values(), "--root", root,
                          "--report", root / "doc" / "generator_report.rst").returncode == 0
        assert run_mapgen(*GEOMETRY.values(), "--root", root, "--layout", "cells").returncode == 0
        outputs.append({p.relative_to(root): p.read_bytes() for p in sorted(root.rglob("*"))
                        if p.is_file()})
    assert outputs[0] == outputs[1]
    assert len(outputs[0]) == 7
    for path, content in outputs[0].items():
        assert (ROOT / path).read_bytes() == content, f"{path} is not the generator's output"


def test_products_say_they_are_generated():
    for path in ["rtl/gen/a/tpg_map_pkg.sv", "rtl/gen/b/tpg_map_pkg.sv", "maps/variant_a.json",
                 "maps/variant_b_cells.json", "doc/generator_report.rst"]:
        first = (ROOT / path).read_text().splitlines()[0]
        assert "generated" in first and "gen/mapgen.py" in first and "geometry/variant_" in first
