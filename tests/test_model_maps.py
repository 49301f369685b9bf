import os
import random

import pytest

from model import EventInput, LaneInput, Model, build_input_frame, next_xing
from test_model import ROOT, check_output, read_json

VARIANTS = {"a": (24, 24, 8, 120), "b": (28, 20, 4, 96)}


def map_path(variant, sums=True):
    return os.path.join(ROOT, "maps", "variant_%s%s.json" % (variant, "" if sums else "_cells"))


def run_map(path, energy_of, events=1, seed=0):
    model = Model(path)
    map_data = read_json(path)
    xing = 3400 + seed
    mask = model.map.present_mask
    for number in range(2 + events):
        energies = [[energy_of(lane, cell, number) for cell in range(48)] for lane in range(24)]
        lanes = [LaneInput(window=build_input_frame(xing, energies[lane])) for lane in range(24)]
        output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=mask))
        if number >= 2:
            delivered = [energies[lane] if model.map.lane_present[lane] else [0] * 48
                         for lane in range(24)]
            check_output(map_data, output, delivered, xing, 0)
        xing = next_xing(xing)
    return model, output


def check_shape(model, bins, present, smallest, largest, sums=True):
    sizes = [item.size for item in model.map.bins]
    assert len(model.map.bins) == bins and sum(model.map.lane_present) == present
    assert min(sizes) == smallest and max(sizes) == largest
    assert sum(sizes) == 48 * present
    cells = [field for field in model.map.fields if field.kind == "cell"]
    assert {field.width for field in cells} == {20}
    if sums:
        assert model.map.layout == "cells_and_sums"
        assert sum(item.budget for item in model.map.bins) == len(cells) == 260
        assert sorted(field.bin for field in model.map.fields if field.kind == "sum") == list(range(bins))
        assert sum(field.width for field in model.map.fields) == 5200 + 14 * bins
    else:
        assert model.map.layout == "cells"
        assert sum(item.budget for item in model.map.bins) == 280
        assert [(field.kind, field.width) for field in model.map.fields] == [("cell", 20)] * 280
        assert sorted(field.offset for field in model.map.fields) == list(range(0, 5600, 20))


@pytest.mark.parametrize("sums", [False, True])
@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_map_shape(variant, sums):
    check_shape(Model(map_path(variant, sums)), *VARIANTS[variant], sums=sums)


def test_map_shape_check_fails_on_other_map():
    with pytest.raises(AssertionError):
        check_shape(Model(os.path.join(ROOT, "tests", "cases", "model", "synthetic_map.json")),
                    *VARIANTS["b"], sums=False)
    with pytest.raises(AssertionError):
        check_shape(Model(map_path("a", False)), *VARIANTS["a"], sums=True)


def check_schedule_order(map_data):
    for item in map_data["bins"]:
        order = sorted(item["cells"], key=lambda cell: (cell["cycle"], cell["port"]))
        assert [cell["local_id"] for cell in order] == list(range(item["size"]))


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_local_id_is_schedule_order(variant):
    check_schedule_order(read_json(map_path(variant)))


def test_schedule_order_check_fails_on_swapped_ids():
    map_data = read_json(map_path("a"))
    cells = map_data["bins"][0]["cells"]
    cells[0]["local_id"], cells[1]["local_id"] = cells[1]["local_id"], cells[0]["local_id"]
    with pytest.raises(AssertionError):
        check_schedule_order(map_data)


def equal_energy_event(path, key):
    model = Model(path) if key is None else Model(path, key=key)
    xing = 0
    mask = model.map.present_mask
    for number in range(3):
        lanes = [LaneInput(window=build_input_frame(xing, [42] * 48)) for lane in range(24)]
        output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=mask))
        xing = next_xing(xing)
    delivered = [[42] * 48 if present else [0] * 48 for present in model.map.lane_present]
    check_output(read_json(path), output, delivered, next_xing(xing, -1), 0)


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_reversed_tie_break_is_detected(variant):
    equal_energy_event(map_path(variant), None)
    with pytest.raises(AssertionError):
        equal_energy_event(map_path(variant), lambda energy, local_id: (energy, local_id))


def extreme_bins(path):
    bins = read_json(path)["bins"]
    return (max(bins, key=lambda item: (item["size"], -item["index"])),
            min(bins, key=lambda item: (item["size"], item["index"])))


@pytest.mark.parametrize("sums", [False, True])
@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_largest_and_smallest_bins(variant, sums):
    path = map_path(variant, sums)
    largest, smallest = extreme_bins(path)
    owner = {}
    for item in (largest, smallest):
        for cell in item["cells"]:
            owner[cell["lane"], cell["cell"]] = item["index"]
    rng = random.Random(variant + str(sums))
    boundary = largest["budget"]

    def energy_of(lane, cell, number):
        item = owner.get((lane, cell))
        if item is None:
            return rng.randrange(128)
        if number == 2:
            return 127 if item == smallest["index"] else rng.choice((0, 1, 127))
        if number == 3:
            return 0
        if number == 4:
            return 77
        # ties across the truncation boundary of the largest bin
        local_id = next(c["local_id"] for c in (largest if item == largest["index"] else smallest)["cells"]
                        if (c["lane"], c["cell"]) == (lane, cell))
        return 60 if local_id % 3 == 0 or item == smallest["index"] else rng.randrange(60)

    model, output = run_map(path, energy_of, events=4)
    kept = output.kept[largest["index"]]
    assert len(kept) == boundary and all(energy == 60 for energy, _ in kept)
    assert [local_id for _, local_id in kept] == list(range(0, 3 * boundary, 3))
    assert output.kept[smallest["index"]] == [(60, lid) for lid in range(smallest["budget"])]


@pytest.mark.parametrize("sums", [False, True])
@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_random_events(variant, sums):
    rng = random.Random(variant + str(sums))
    choices = [list(range(128)), [0, 1], [0, 0, 0, 0, 5, 127]]
    run_map(map_path(variant, sums), lambda lane, cell, number: rng.choice(choices[number % 3]),
            events=3)


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_sums_layout_fields(variant):
    model = Model(map_path(variant))
    sums = [field for field in model.map.fields if field.kind == "sum"]
    assert len(sums) == len(model.map.bins) and {field.width for field in sums} == {14}
    assert sorted(field.bin for field in sums) == list(range(len(model.map.bins)))
    _, output = run_map(map_path(variant), lambda lane, cell, number: 127)
    for item in model.map.bins:
        assert output.sums[item.index] == 127 * (item.size - item.budget)


@pytest.mark.parametrize("variant", sorted(VARIANTS))
def test_error_scenario_containers(variant):
    from model.__main__ import generate, run

    path = map_path(variant)
    map_data = read_json(path)
    scenario = generate(path, 60, 21, True)
    outputs = run(path, scenario)
    tables = [[{cell["local_id"]: cell["global_address"] for cell in item["cells"]}
               for item in map_data["bins"]] for _ in range(2)]
    bank = 0
    seen = set()
    for item, output in zip(scenario["events"], outputs):
        if item.get("swap"):
            bank ^= 1
        for bin_index, index, value in item.get("table_writes", []):
            tables[bank ^ 1][bin_index][index] = value
        delivered = []
        for lane, value in enumerate(item["lanes"]):
            window = value["window"] if isinstance(value, dict) else value
            energies = [0] * 48
            if output.delivered[lane]:
                text = format(int(window, 16), "0384b")
                energies = [int(text[20 + 7 * t:27 + 7 * t], 2) for t in range(48)]
            delivered.append(energies)
        check_output(map_data, output, delivered, item["slot_xing"], output.status & 0b0110 | bank,
                     tables[bank])
        seen.add(output.status)
    assert {0b0100, 0b0101} <= seen
