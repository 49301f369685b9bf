import os
import random

import pytest

from model import EventInput, LaneInput, Model, build_input_frame, load_map, next_xing
from test_model import ALL_CELLS, ROOT, check_output, read_json

VARIANTS = ("a", "b")
SLOT_OF_BYTE_ZERO = 90


def map_path(variant):
    return os.path.join(ROOT, "maps", "variant_%s.json" % variant)


def locked(path):
    model = Model(path)
    xing = 700
    for _ in range(2):
        lanes = [LaneInput(window=build_input_frame(xing, [0] * 48)) for _ in range(24)]
        model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=model.map.present_mask))
        xing = next_xing(xing)
    return model, xing


def reference_sums(map_data, delivered):
    # bin total less the kept cells, ranked by counting the cells that beat each one
    sums = []
    for item in map_data["bins"]:
        energy = {cell["local_id"]: delivered[cell["lane"]][cell["cell"]] for cell in item["cells"]}
        kept = [lid for lid in energy
                if sum(1 for other in energy if (energy[other], -other) > (energy[lid], -lid))
                < item["budget"]]
        sums.append(sum(energy.values()) - sum(energy[lid] for lid in kept))
    return sums


def sum_bits(map_data, container):
    text = format(container, "05632b")
    return {entry["bin"]: int(text[entry["offset"]:entry["offset"] + entry["width"]], 2)
            for entry in map_data["fields"] if entry["kind"] == "sum"}


@pytest.mark.parametrize("variant", VARIANTS)
def test_sums_change_from_event_to_event(variant):
    model, xing = locked(map_path(variant))
    map_data = read_json(map_path(variant))
    rng = random.Random(variant)
    seen = []
    for choices in ([127], list(range(128)), [0, 0, 3], [0]):
        energies = [[rng.choice(choices) for _ in range(48)] for _ in range(24)]
        lanes = [LaneInput(window=build_input_frame(xing, energies[lane])) for lane in range(24)]
        output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=model.map.present_mask))
        delivered = [energies[lane] if model.map.lane_present[lane] else [0] * 48 for lane in range(24)]
        assert output.sums == reference_sums(map_data, delivered)
        assert sum_bits(map_data, output.container) == dict(enumerate(output.sums))
        check_output(map_data, output, delivered, xing, 0)
        seen.append(output.sums)
        xing = next_xing(xing)
    assert seen[0] != seen[1] != seen[2] and seen[3] == [0] * len(seen[3])


@pytest.mark.parametrize("variant, bound", [("a", 15240), ("b", 12192)])
def test_largest_sum_fits(variant, bound):
    model, xing = locked(map_path(variant))
    lanes = [LaneInput(window=build_input_frame(xing, [127] * 48)) for _ in range(24)]
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=model.map.present_mask))
    for item in model.map.bins:
        assert output.sums[item.index] == 127 * (item.size - item.budget)
        if item.size == item.budget:
            assert output.sums[item.index] == 0
    assert max(item.size for item in model.map.bins) * 127 == bound < 1 << 14
    assert sum_bits(read_json(map_path(variant)), output.container) == dict(enumerate(output.sums))


def test_full_budget_bin_has_zero_sum():
    model, _ = locked(map_path("b"))
    assert any(item.size == item.budget for item in model.map.bins)


@pytest.mark.parametrize("variant", VARIANTS)
def test_masked_and_absent_lanes_add_nothing(variant):
    model, xing = locked(map_path(variant))
    map_data = read_json(map_path(variant))
    rng = random.Random(variant + "masked")
    energies = [[rng.randrange(1, 128) for _ in range(48)] for _ in range(24)]
    disabled, silent = 3, 14
    lanes = [LaneInput(window=build_input_frame(xing, energies[lane])) for lane in range(24)]
    lanes[silent] = LaneInput(window=None)
    enable = model.map.present_mask & ~(1 << disabled)
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=enable))
    delivered = [energies[lane] if output.delivered[lane] else [0] * 48 for lane in range(24)]
    assert output.delivered[disabled] == output.delivered[silent] == 0
    assert all(output.delivered[lane] == ALL_CELLS for lane in range(24)
               if model.map.lane_present[lane] and lane not in (disabled, silent))
    assert output.sums == reference_sums(map_data, delivered)
    everything = [energies[lane] if model.map.lane_present[lane] else [0] * 48 for lane in range(24)]
    assert output.sums != reference_sums(map_data, everything)
    check_output(map_data, output, delivered, xing, 0b0100)


def test_absent_lanes_of_b_add_nothing():
    model, xing = locked(map_path("b"))
    absent = [lane for lane in range(24) if not model.map.lane_present[lane]]
    assert absent == [10, 11, 22, 23]
    energies = [[127 if lane in absent else 0] * 48 for lane in range(24)]
    lanes = [LaneInput(window=build_input_frame(xing, energies[lane])) for lane in range(24)]
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=(1 << 24) - 1))
    assert output.sums == [0] * 28 and output.container == 0


@pytest.mark.parametrize("variant", VARIANTS)
def test_blank_frame_carries_zero_sums(variant):
    model, xing = locked(map_path(variant))
    lanes = [LaneInput(window=build_input_frame(xing, [127] * 48)) for _ in range(24)]
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, blank=True,
                                   host_enable=model.map.present_mask))
    assert any(output.sums) and output.container == 0 and output.status & 0b1000


@pytest.mark.parametrize("variant", VARIANTS)
def test_cut_frame_zeroes_sums_after_the_cut(variant):
    # cut in the slot that sends the first byte of one sum: earlier sums survive, later ones are zero
    map_data = read_json(map_path(variant))
    sums = sorted((entry for entry in map_data["fields"] if entry["kind"] == "sum"),
                  key=lambda entry: entry["offset"] % 352)
    target = sums[len(sums) // 2]
    first_byte = (target["offset"] % 352) // 8
    cut_slot = SLOT_OF_BYTE_ZERO + first_byte - 1
    model, xing = locked(map_path(variant))
    lanes = [LaneInput(window=build_input_frame(xing, [127] * 48)) for _ in range(24)]
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=model.map.present_mask,
                                   core_reset=[(cut_slot, cut_slot)]))
    assert output.status & 0b1000 == 0
    payloads = [format(frame, "0384b")[16:368] for frame in output.frames]
    survived = zeroed = 0
    for entry in sums:
        lane, position = divmod(entry["offset"], 352)
        value = int(payloads[lane][position:position + entry["width"]], 2)
        if (position + entry["width"] - 1) // 8 < first_byte:
            assert value == output.sums[entry["bin"]]
            survived += value > 0
        elif position // 8 >= first_byte:
            assert value == 0
            zeroed += output.sums[entry["bin"]] > 0
    assert survived and zeroed


def test_layout_key_must_match_the_fields():
    def broken(change):
        map_data = read_json(map_path("a"))
        change(map_data)
        with pytest.raises(ValueError):
            load_map(map_data)

    assert load_map(read_json(map_path("a"))).layout == "cells_and_sums"
    assert load_map(read_json(map_path("a_cells"))).layout == "cells"
    broken(lambda data: data.update(field_layout="cells"))
    broken(lambda data: data.update(field_layout="sums"))
    broken(lambda data: data.update(fields=[entry for entry in data["fields"]
                                            if not (entry["kind"] == "sum" and entry["bin"] == 5)]))
    cells = read_json(map_path("a_cells"))
    cells["field_layout"] = "cells_and_sums"
    with pytest.raises(ValueError):
        load_map(cells)
