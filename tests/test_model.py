import json
import os
import random
import subprocess
import sys

import pytest

from model import (EventInput, LaneInput, Model, build_input_frame, build_output_frame, cell_key,
                   crc16_bits, crc16_bytes, flip_bits, key_energy, key_local_id, load_map,
                   next_xing, parse_input_frame, parse_output_frame, truncate_frame)
from model.tpg_model import HUNT, LOCKED, PROBATION, Receiver

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "model")
SYNTHETIC = os.path.join(CASES, "synthetic_map.json")
SYNTHETIC_SUMS = os.path.join(CASES, "synthetic_sums.json")
ALL_CELLS = (1 << 48) - 1


def read_json(path):
    with open(path) as handle:
        return json.load(handle)


# reference computations, written apart from the model

def bits_of(value, width):
    return format(value, "0%db" % width)


def reference_kept(cells, energy_of, budget):
    # rank by counting the cells that beat each cell in the total order
    ranked = []
    for cell in cells:
        mine = energy_of(cell)
        beaten_by = sum(1 for other in cells
                        if energy_of(other) > mine
                        or (energy_of(other) == mine and other["local_id"] < cell["local_id"]))
        ranked.append((beaten_by, cell))
    ranks = sorted(rank for rank, _ in ranked)
    assert ranks == list(range(len(cells)))
    return [cell for rank, cell in sorted(ranked, key=lambda pair: pair[0]) if rank < budget]


def reference_container(map_data, lane_energy, tables=None, blank=False):
    bits = ["0"] * map_data["container_bits"]
    if blank:
        return int("".join(bits), 2)
    words = {}
    sums = {}
    for item in map_data["bins"]:
        energy_of = lambda cell: lane_energy[cell["lane"]][cell["cell"]]
        kept = reference_kept(item["cells"], energy_of, item["budget"])
        for rank, cell in enumerate(kept):
            address = cell["global_address"]
            if tables is not None:
                address = tables[item["index"]][cell["local_id"]]
            energy = energy_of(cell)
            words[item["index"], rank] = 0 if energy == 0 else int(bits_of(energy, 7) + bits_of(address, 13), 2)
        total = sum(energy_of(cell) for cell in item["cells"])
        sums[item["index"]] = total - sum(energy_of(cell) for cell in kept)
    for entry in map_data["fields"]:
        value = words[entry["bin"], entry["rank"]] if entry["kind"] == "cell" else sums[entry["bin"]]
        text = bits_of(value, entry["width"])
        assert len(text) == entry["width"]
        bits[entry["offset"]:entry["offset"] + entry["width"]] = list(text)
    return int("".join(bits), 2)


def check_output(map_data, output, lane_energy, slot_xing, status, tables=None, blank=False):
    expected = reference_container(map_data, lane_energy, tables, blank)
    payload = ""
    for frame in output.frames:
        text = bits_of(frame, 384)
        assert int(text[0:12], 2) == slot_xing
        assert int(text[12:16], 2) == status
        assert int(text[368:], 2) == crc16_bits(int(text[:368], 2), 368)
        payload += text[16:368]
    assert int(payload, 2) == expected


def check_crc(function):
    assert function(b"123456789") == 0x29B1


# stimulus

def lane_frames(model, xing, energy_source):
    lanes = []
    energies = []
    for lane in range(24):
        values = energy_source(lane)
        energies.append(values)
        lanes.append(LaneInput(window=build_input_frame(xing, values)))
    return lanes, energies


def lock_all(model, xing, events=2):
    for _ in range(events):
        lanes, _ = lane_frames(model, xing, lambda lane: [0] * 48)
        model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=model.map.present_mask))
        xing = next_xing(xing)
    return xing


def run_event(model, xing, energy_source, bank=0):
    lanes, energies = lane_frames(model, xing, energy_source)
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, bank=bank,
                                   host_enable=model.map.present_mask))
    present = model.map.lane_present
    delivered = [energies[lane] if present[lane] else [0] * 48 for lane in range(24)]
    assert output.delivered == [ALL_CELLS if present[lane] else 0 for lane in range(24)]
    return output, delivered


# CRC and frames

def test_crc_check_value():
    check_crc(crc16_bytes)
    assert crc16_bits(int.from_bytes(b"123456789", "big"), 72) == 0x29B1


def test_crc_check_fails_on_wrong_polynomial():
    with pytest.raises(AssertionError):
        check_crc(lambda data: crc16_bytes(data, poly=0x8005))
    with pytest.raises(AssertionError):
        check_crc(lambda data: crc16_bytes(data, init=0x0000))


def test_crc_bitwise_tail_matches_bytewise():
    rng = random.Random(3)
    for nbits in (1, 7, 9, 15, 360, 367, 368):
        value = rng.getrandbits(nbits)
        crc = 0xFFFF
        for shift in range(nbits - 1, -1, -1):
            feedback = ((crc >> 15) ^ (value >> shift)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= 0x1021
        assert crc16_bits(value, nbits) == crc


def test_input_frame_layout():
    energies = [(7 * t + 3) % 128 for t in range(48)]
    frame = build_input_frame(3541, energies)
    text = bits_of(frame, 384)
    assert text[0:8] == "10111100"
    assert int(text[8:20], 2) == 3541
    assert [int(text[20 + 7 * t:27 + 7 * t], 2) for t in range(48)] == energies
    assert text[356:368] == "0" * 12
    assert int(text[368:], 2) == crc16_bits(int(text[8:368], 2), 360)
    parsed = parse_input_frame(frame)
    assert parsed.marker_ok and parsed.crc_ok and parsed.xing == 3541 and parsed.energies == energies


def test_input_frame_bit_errors_detected():
    frame = build_input_frame(96, list(range(48)))
    for position in (8, 19, 20, 200, 355, 356, 367, 368, 383):
        assert not parse_input_frame(flip_bits(frame, [position])).crc_ok
    damaged = parse_input_frame(flip_bits(frame, [3]))
    assert not damaged.marker_ok and damaged.crc_ok
    assert not parse_input_frame(truncate_frame(frame, 300)).crc_ok


def test_reserved_bits_are_covered_by_crc():
    frame = build_input_frame(0, [0] * 48, reserved=0x5A5)
    parsed = parse_input_frame(frame)
    assert parsed.reserved == 0x5A5 and parsed.crc_ok


def test_output_frame_layout():
    payload = random.Random(5).getrandbits(352)
    frame = build_output_frame(1234, 0b1011, payload)
    text = bits_of(frame, 384)
    assert int(text[:12], 2) == 1234 and text[12:16] == "1011" and int(text[16:368], 2) == payload
    parsed = parse_output_frame(frame)
    assert parsed.crc_ok and parsed.payload == payload
    assert not parse_output_frame(build_output_frame(1234, 0b1011, payload, poly=0x8005)).crc_ok


def test_crossing_number_wraps():
    assert next_xing(0) == 32
    assert next_xing(3532) == 0
    assert next_xing(3550) == 18
    assert next_xing(3563, 2) == 63
    xing = 0
    for _ in range(3564):
        xing = next_xing(xing)
    assert xing == 0


# sort, truncation and container

def test_key_format():
    assert cell_key(0x55, 0) == 0x55 << 7 | 0x7F
    assert cell_key(127, 119) == 0x3FFF ^ 119
    for energy in (0, 1, 127):
        for local_id in (0, 1, 119):
            key = cell_key(energy, local_id)
            assert key < 1 << 14 and key_energy(key) == energy and key_local_id(key) == local_id
    assert cell_key(0, 119) > 0
    assert sorted([cell_key(5, 3), cell_key(5, 2), cell_key(6, 9)], reverse=True) == [
        cell_key(6, 9), cell_key(5, 2), cell_key(5, 3)]


def random_energies(rng, choices):
    return lambda lane: [rng.choice(choices) for _ in range(48)]


@pytest.mark.parametrize("path", [SYNTHETIC, SYNTHETIC_SUMS])
@pytest.mark.parametrize("seed", range(4))
def test_container_against_brute_force(path, seed):
    rng = random.Random(seed)
    model = Model(path)
    map_data = read_json(path)
    xing = lock_all(model, 3500)
    choices = [list(range(128)), [0, 1, 2], [0, 0, 0, 127, 126], [5, 6]][seed]
    output, delivered = run_event(model, xing, random_energies(rng, choices))
    check_output(map_data, output, delivered, xing, 0)


def test_all_zero_energies():
    model = Model(SYNTHETIC)
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, lambda lane: [0] * 48)
    assert output.container == 0
    for item, kept in zip(model.map.bins, output.kept):
        assert kept == [(0, lid) for lid in range(item.budget)]
    check_output(read_json(SYNTHETIC), output, delivered, xing, 0)


@pytest.mark.parametrize("energy", [1, 64, 127])
def test_all_equal_energies(energy):
    model = Model(SYNTHETIC)
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, lambda lane: [energy] * 48)
    for item, kept in zip(model.map.bins, output.kept):
        assert kept == [(energy, lid) for lid in range(item.budget)]
    assert output.sums == [energy * (item.size - item.budget) for item in model.map.bins]
    check_output(read_json(SYNTHETIC), output, delivered, xing, 0)


def test_reversed_tie_break_is_detected():
    model = Model(SYNTHETIC, key=lambda energy, local_id: (energy, local_id))
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, lambda lane: [9] * 48)
    with pytest.raises(AssertionError):
        check_output(read_json(SYNTHETIC), output, delivered, xing, 0)


def test_wrong_output_crc_is_detected():
    model = Model(SYNTHETIC)
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, lambda lane: [3] * 48)
    check_output(read_json(SYNTHETIC), output, delivered, xing, 0)
    output.frames = [build_output_frame(xing, 0, parse_output_frame(frame).payload, poly=0x8005)
                     for frame in output.frames]
    with pytest.raises(AssertionError):
        check_output(read_json(SYNTHETIC), output, delivered, xing, 0)


def test_receiver_with_wrong_polynomial_never_locks():
    lane = Lane(2)
    lane.model = Model(SYNTHETIC, poly=0x8005)
    for _ in range(5):
        lane.step()
    assert lane.delivered() == "....."
    assert not lane.history[-1].locked[0]


def test_damaged_sum_field_is_detected():
    model = Model(SYNTHETIC_SUMS)
    map_data = read_json(SYNTHETIC_SUMS)
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, random_energies(random.Random(2), range(128)))
    check_output(map_data, output, delivered, xing, 0)
    sum_field = next(entry for entry in map_data["fields"] if entry["kind"] == "sum")
    position = sum_field["offset"] + sum_field["width"] - 1
    lane, bit = divmod(position, 352)
    output.frames[lane] = build_output_frame(xing, 0, parse_output_frame(
        output.frames[lane]).payload ^ (1 << (351 - bit)))
    with pytest.raises(AssertionError):
        check_output(map_data, output, delivered, xing, 0)


def test_sum_fields_hold_discarded_energy():
    model = Model(SYNTHETIC_SUMS)
    map_data = read_json(SYNTHETIC_SUMS)
    assert {entry["width"] for entry in map_data["fields"] if entry["kind"] == "sum"} == {14}
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, lambda lane: [127] * 48)
    largest = max(model.map.bins, key=lambda item: item.size)
    assert output.sums[largest.index] == 127 * (largest.size - largest.budget)
    check_output(map_data, output, delivered, xing, 0)


def test_field_straddling_lanes():
    map_data = read_json(SYNTHETIC)
    straddling = [entry for entry in map_data["fields"]
                  if entry["offset"] // 352 != (entry["offset"] + entry["width"] - 1) // 352]
    assert straddling
    model = Model(SYNTHETIC)
    xing = lock_all(model, 0)
    output, delivered = run_event(model, xing, lambda lane: [127] * 48)
    check_output(map_data, output, delivered, xing, 0)


def test_table_rewrite_and_bank_swap():
    model = Model(SYNTHETIC)
    map_data = read_json(SYNTHETIC)
    xing = lock_all(model, 0)
    tables = [[cell["global_address"] for cell in sorted(item["cells"], key=lambda c: c["local_id"])]
              for item in map_data["bins"]]
    rewritten = [[(address * 37 + 11) & 0x1FFF for address in table] for table in tables]
    for index, table in enumerate(rewritten):
        for local_id, address in enumerate(table):
            model.write_table(1, index, local_id, address)
    source = lambda lane: [(lane * 48 + t) % 128 for t in range(48)]

    output, delivered = run_event(model, xing, source, bank=0)
    check_output(map_data, output, delivered, xing, 0, tables)
    xing = next_xing(xing)
    output, delivered = run_event(model, xing, source, bank=1)
    check_output(map_data, output, delivered, xing, 1, rewritten)
    with pytest.raises(AssertionError):
        check_output(map_data, output, delivered, xing, 1, tables)


def test_blank_event():
    model = Model(SYNTHETIC)
    xing = lock_all(model, 0)
    lanes, _ = lane_frames(model, xing, lambda lane: [50] * 48)
    output = model.step(EventInput(lanes=lanes, slot_xing=xing, blank=True,
                                   host_enable=model.map.present_mask))
    assert output.container == 0 and output.status == 0b1000
    assert all(parse_output_frame(frame).crc_ok for frame in output.frames)

    lanes, _ = lane_frames(model, next_xing(xing), lambda lane: [50] * 48)
    output = model.step(EventInput(lanes=lanes, slot_xing=next_xing(xing), xing_valid=False,
                                   host_enable=model.map.present_mask))
    assert output.container == 0 and output.status == 0b1100 and output.delivered == [0] * 24


def test_bad_maps_are_refused():
    def broken(change):
        map_data = read_json(SYNTHETIC)
        change(map_data)
        with pytest.raises(ValueError):
            load_map(map_data)

    load_map(read_json(SYNTHETIC))
    broken(lambda m: m["fields"][1].update(offset=10))
    broken(lambda m: m["fields"][0].update(width=14))
    broken(lambda m: m["fields"].append({"offset": 5610, "width": 13, "kind": "sum", "bin": 0}))
    broken(lambda m: m["fields"].append({"offset": 5620, "width": 14, "kind": "sum", "bin": 0}))
    broken(lambda m: m["fields"][0].update(rank=30))
    broken(lambda m: m["bins"][0].update(budget=31))
    broken(lambda m: m["bins"][12]["cells"][0].update(local_id=7))
    broken(lambda m: m["bins"][1]["cells"][0].update(lane=10))
    broken(lambda m: m["bins"][1]["cells"][0].update(lane=m["bins"][0]["cells"][0]["lane"],
                                                     cell=m["bins"][0]["cells"][0]["cell"]))
    broken(lambda m: m.update(lane_payload_bits=350))


# receiver lock rules

class Lane:
    """drives lane 0 of the synthetic map with good frames unless told otherwise"""

    def __init__(self, good_frames=2, xing=100):
        self.model = Model(SYNTHETIC)
        self.good_frames = good_frames
        self.xing = xing
        self.history = []

    def step(self, window="good", arrival=0, reset=False, lane_xing=None, enable=None):
        frame = build_input_frame(self.xing if lane_xing is None else lane_xing, [1] * 48)
        if window == "good":
            window = frame
        elif callable(window):
            window = window(frame)
        lanes = [LaneInput() for _ in range(24)]
        lanes[0] = LaneInput(window=window, arrival=arrival, reset=reset)
        mask = 1 if enable is None else enable
        output = self.model.step(EventInput(lanes=lanes, slot_xing=self.xing, host_enable=mask,
                                            good_frames=self.good_frames))
        self.xing = next_xing(self.xing)
        self.history.append(output)
        return output

    def delivered(self):
        return "".join("D" if output.delivered[0] else "." for output in self.history)

    def counters(self):
        return self.history[-1].counters[0]


def bad_crc(frame):
    return flip_bits(frame, [100])


def bad_marker(frame):
    return flip_bits(frame, [0])


def lock_pattern(good_frames, schedule):
    lane = Lane(good_frames)
    for item in schedule:
        lane.step(**item) if isinstance(item, dict) else lane.step(item)
    return lane


def test_first_lock():
    lane = lock_pattern(2, ["good"] * 5)
    assert lane.delivered() == "..DDD"
    assert [output.lane_state[0] for output in lane.history[:3]] == [PROBATION, LOCKED, LOCKED]


@pytest.mark.parametrize("good_frames, pattern", [(1, ".DDDD"), (2, "..DDD"), (3, "...DD")])
def test_good_frames_setting(good_frames, pattern):
    assert lock_pattern(good_frames, ["good"] * 5).delivered() == pattern


def test_good_frames_check_fails_on_wrong_setting():
    with pytest.raises(AssertionError):
        assert lock_pattern(1, ["good"] * 5).delivered() == "..DDD"


def test_crc_error_delivers_then_probation():
    lane = lock_pattern(2, ["good"] * 4 + [bad_crc] + ["good"] * 4)
    assert lane.delivered() == "..DDD..DD"
    assert lane.history[4].status & 0b0010
    assert not lane.history[4].status & 0b0100
    assert lane.history[5].status & 0b0100 and not lane.history[5].status & 0b0010
    assert lane.counters()["crc_errors"] == 1 and lane.counters()["lock_losses"] == 0
    assert lane.counters()["masked_events"] == 4


def test_crc_error_in_probation_restarts_count():
    lane = lock_pattern(2, ["good"] * 4 + [bad_crc, "good", bad_crc] + ["good"] * 4)
    assert lane.delivered() == "..DDD....DD"
    # only the delivered frame counts; the failure in probation restarts the count silently
    assert lane.counters()["crc_errors"] == 1


def test_missing_marker_loses_lock():
    lane = lock_pattern(2, ["good"] * 4 + [bad_marker] + ["good"] * 4)
    assert lane.delivered() == "..DD...DD"
    assert [output.lane_state[0] for output in lane.history[3:7]] == [LOCKED, HUNT, PROBATION, LOCKED]
    assert lane.counters()["lock_losses"] == 1 and lane.counters()["crc_errors"] == 0


def test_no_signal_loses_lock_and_hunt_waits():
    lane = lock_pattern(2, ["good"] * 3 + [None, None, bad_crc, bad_marker] + ["good"] * 4)
    assert lane.delivered() == "..D......DD"
    assert lane.counters()["lock_losses"] == 1 and lane.counters()["crc_errors"] == 0


def test_missing_marker_in_probation_returns_to_hunt():
    lane = lock_pattern(2, ["good"] * 4 + [bad_crc, bad_marker] + ["good"] * 4)
    assert lane.delivered() == "..DDD...DD"
    assert lane.history[5].lane_state[0] == HUNT
    assert lane.counters()["lock_losses"] == 1


def test_truncated_frame_then_silence():
    cut = lambda frame: truncate_frame(frame, 20 + 7 * 10)
    lane = lock_pattern(2, ["good"] * 3 + [cut, None] + ["good"] * 4)
    assert lane.delivered() == "..DD...DD"
    entry = lane.history[3].entries[0]
    assert entry.valid and not entry.crc_ok and entry.energies == [1] * 10 + [0] * 38
    assert lane.history[3].status & 0b0010
    # the silence after the CRC failure is a loss of delineation from probation
    assert lane.history[4].lane_state[0] == HUNT
    assert lane.counters()["crc_errors"] == 1 and lane.counters()["lock_losses"] == 1


def test_sequence_error_starts_probation_without_crc_flag():
    lane = Lane(2)
    for _ in range(4):
        lane.step()
    lane.step(lane_xing=next_xing(lane.xing))
    for _ in range(5):
        lane.step()
    # the skipped number starts a new sequence, so the next correct frame fails again, in
    # probation, where it is not counted
    assert lane.delivered() == "..DD....DD"
    assert lane.counters()["sequence_errors"] == 1 and lane.counters()["crc_errors"] == 0
    # the frame's CRC was good, so its entries carry no CRC error and the status bit stays clear
    assert lane.history[4].entries[0].valid and lane.history[4].entries[0].crc_ok


def test_bit_error_in_crossing_number():
    lane = lock_pattern(2, ["good"] * 3 + [lambda frame: flip_bits(frame, [19])] + ["good"] * 5)
    # the damaged frame is taken to carry the expected number, so the next frame starts the
    # probation count with no sequence error
    assert lane.delivered() == "..D...DDD"
    assert lane.counters()["crc_errors"] == 1 and lane.counters()["sequence_errors"] == 0
    assert lane.history[3].status & 0b0100 and not lane.history[3].status & 0b0010


def test_lane_one_event_late_is_masked():
    lane = Lane(2)
    for number in range(6):
        lane.step(lane_xing=(lane.xing - 32) % 3564)
    assert lane.delivered() == "......"
    assert [output.locked[0] for output in lane.history] == [False, True, True, True, True, True]
    assert lane.counters()["masked_events"] == 6 and lane.counters()["sequence_errors"] == 0


@pytest.mark.parametrize("arrival, inside", [(-5, False), (-4, True), (0, True), (24, True),
                                              (25, False), (92, True), (91, False), (40, False)])
def test_window_edges(arrival, inside):
    lane = lock_pattern(2, [{"arrival": arrival}] * 4)
    assert lane.delivered() == ("..DD" if inside else "....")
    # counted in the two LOCKED frames only
    assert lane.counters()["window_errors"] == (0 if inside else 2)
    assert lane.history[-1].locked[0]


def test_arrival_shift_loses_lock():
    lane = lock_pattern(2, [{"arrival": 3}] * 3 + [{"arrival": 5}] * 4)
    assert lane.delivered() == "..D...D"
    assert lane.counters()["lock_losses"] == 1


def test_lane_reset():
    lane = lock_pattern(2, ["good"] * 3 + [{"reset": True}] * 2 + ["good"] * 3)
    assert lane.delivered() == "..D....D"
    assert lane.history[3].status & 0b0100
    assert lane.counters()["lock_losses"] == 0


def test_host_mask_and_absent_lanes():
    lane = lock_pattern(2, ["good"] * 3 + [{"enable": 0}] * 2 + ["good"])
    assert lane.delivered() == "..D..D"
    assert lane.history[-1].locked[0]
    assert lane.history[3].status == 0
    assert lane.counters()["masked_events"] == 2
    model = Model(SYNTHETIC)
    output = model.step(EventInput(lanes=[LaneInput() for _ in range(24)], host_enable=0xFFFFFF))
    counted = [lane for lane in range(24) if output.counters[lane]["masked_events"]]
    assert counted == [lane for lane in range(24) if lane not in (10, 11, 22, 23)]


def test_counters_saturate_and_clear():
    receiver = Receiver()
    receiver.counters["crc_errors"] = 0xFFFE
    for _ in range(3):
        receiver.count("crc_errors")
    assert receiver.counters["crc_errors"] == 0xFFFF
    receiver.clear_counters()
    assert receiver.counters["crc_errors"] == 0


# command line

def run_cli(*args):
    subprocess.run([sys.executable, "-m", "model"] + list(args), check=True, cwd=ROOT)


def test_cli_matches_model(tmp_path):
    scenario = tmp_path / "scenario.json"
    frames = tmp_path / "frames.hex"
    counters = tmp_path / "counters.txt"
    run_cli("gen", SYNTHETIC, "-o", str(scenario), "--events", "40", "--seed", "4", "--errors")
    run_cli("run", SYNTHETIC, str(scenario), "-o", str(frames), "--counters", str(counters))

    from model.__main__ import run
    outputs = run(SYNTHETIC, read_json(scenario))
    lines = frames.read_text().split("\n")[:-1]
    assert len(lines) == 16 * 40
    for line in lines:
        number, lane, text = line.split()
        assert int(text, 16) == outputs[int(number)].frames[int(lane)] and len(text) == 96
    assert len(counters.read_text().split("\n")[:-1]) == 24 * 40
    statuses = {output.status for output in outputs}
    assert statuses & {0b0110, 0b0111} and statuses & {0b0001, 0b0101}


def test_cli_bank_swap_and_table_write(tmp_path):
    model = Model(SYNTHETIC)
    xing = 64
    events = []
    for number in range(5):
        lanes = [None if not present else "%096x" % build_input_frame(xing, [100] * 48)
                 for present in model.map.lane_present]
        events.append({"slot_xing": xing, "lanes": lanes})
        xing = next_xing(xing)
    events[2]["table_writes"] = [[0, 0, 0x1ABC]]
    events[3]["swap"] = True
    scenario = tmp_path / "scenario.json"
    scenario.write_text(json.dumps({"events": events}))

    from model.__main__ import run
    outputs = run(SYNTHETIC, read_json(scenario))
    assert [output.status & 1 for output in outputs] == [0, 0, 0, 1, 1]
    first_word = lambda output: output.container >> (5632 - 20)
    assert first_word(outputs[2]) == 100 << 13 | model.read_table(0, 0, 0)
    assert first_word(outputs[3]) == 100 << 13 | 0x1ABC
