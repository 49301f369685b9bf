import hashlib
import os
import random
import re
import shutil
import subprocess
import sys

import pytest
import yaml

import kit_loader as loader
from kit_loader import FRAME_BITS, MARKER, INVERTED_MARKER

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "kit")
BLACKBOX = os.path.join(CASES, "blackbox")

VECTOR_CASES = {
    "basic": (os.path.join(CASES, "basic.yaml"), "a"),
    "errors": (os.path.join(CASES, "errors.yaml"), "a"),
    "wire_a": (os.path.join(BLACKBOX, "wire_a.yaml"), "a"),
    "ref_b": (os.path.join(BLACKBOX, "ref_b.yaml"), "b"),
    "long_absent_a": (os.path.join(BLACKBOX, "long_absent_a.yaml"), "a"),
}

NO_RECEIVER_B = (10, 11, 22, 23)
LOSS_KINDS = ("absent", "no_marker", "slip")


def run_kit(*arguments):
    return subprocess.run([sys.executable, "-m", "kit", *arguments], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)


@pytest.fixture(scope="module")
def vectors(tmp_path_factory):
    written = {}

    def make(case):
        if case not in written:
            path, variant = VECTOR_CASES[case]
            directory = str(tmp_path_factory.mktemp("vectors_" + case))
            result = run_kit("vectors", "--variant", variant, path, "-o", directory)
            assert result.returncode == 0, result.stderr
            with open(path) as handle:
                description = yaml.safe_load(handle)
            written[case] = (directory, description, variant) + loader.load_vectors(directory)
        return written[case]

    return make


# wire reference from the description

def expand_events(description):
    events = []
    for item in description["events"]:
        events.extend([item] * item.get("repeat", 1))
    return events


def lane_setting(description, lane):
    return (description.get("lanes") or {}).get(lane, {})


def reference_wire(description, lane):
    events = expand_events(description)
    lead = description.get("lead_events", 256)
    tail = description.get("tail_events", 4)
    first_xing = description.get("first_xing", 0)
    idle = str(description.get("idle_level", 0))
    lane_kind = lane_setting(description, lane).get("frame", "data")

    frames = []
    settle = 0
    absent_run = 0
    for event in range(-lead, len(events) + tail):
        xing = loader.xing_of_event(first_xing, event)
        item = events[event] if 0 <= event < len(events) else {}
        entry = (item.get("lanes") or {}).get(lane, {})
        if lane_kind != "data":
            kind = lane_kind
        elif not 0 <= event < len(events):
            kind = "idle"
        elif settle and not entry:
            kind = "idle"
        else:
            kind = entry.get("frame", "data")
        settle = max(settle - 1, 0)

        seed = entry.get("seed", item.get("seed", description.get("seed", 1)))
        energies = entry.get("energies") or loader.generator_energies(seed, event, lane)
        data = loader.input_frame(entry.get("xing", xing), energies)

        if kind == "data":
            wire = data
        elif kind == "idle":
            wire = loader.input_frame(xing, [0] * 48)
        elif kind == "crc_error":
            wire = list(data)
            for bit in entry.get("bits", [100]):
                wire[bit] = "1" if wire[bit] == "0" else "0"
            wire = "".join(wire)
        elif kind == "truncated":
            wire = data[:entry["bits"]] + idle * (FRAME_BITS - entry["bits"])
        elif kind == "absent":
            wire = idle * FRAME_BITS
        elif kind == "no_marker":
            wire = INVERTED_MARKER + data[8:]
        elif kind == "slip":
            wire = idle * (4 * entry["words"]) + data

        absent_run = absent_run + 1 if kind == "absent" else 0
        if kind in LOSS_KINDS and lane_kind == "data" and 0 <= event < len(events):
            settle = entry.get("settle", description.get("good_frames", 2) + (88 if absent_run >= 7 else 12))
        frames.append((event, kind, wire))
    return frames


# status bits each case must show, from the receiver rules of the specification

def expected_status(case, description, inputs):
    events = len(expand_events(description))
    masked, crc_error, free = set(), set(), set()
    if case == "errors":
        masked, crc_error, free = {2, 3, 4}, {2}, set(range(5, events))
    elif case == "wire_a":
        # lane 17 is enabled and absent, so every event is masked
        masked, crc_error, free = set(range(events)), {2}, set(range(4, 19))
    elif case == "ref_b":
        masked, crc_error = {3, 4, 5, 6, 7}, {3}
        header, bits = inputs[0]
        start = -header["time_origin_bits"] + 8 * FRAME_BITS
        if not loader.decode_input_frame(bits[start:start + FRAME_BITS])["crc_good"]:
            masked |= {9, 10, 11}
            crc_error |= {8}
    elif case == "long_absent_a":
        free = set(range(2, 99))
    return masked, crc_error, free


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_input_stream_headers(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    lead = description.get("lead_events", 256)
    for lane in range(24):
        header, bits = inputs[lane]
        offset = lane_setting(description, lane).get("offset_bits", 0)
        assert header["lane"] == lane
        assert header["direction"] == "in"
        assert header["rate_mbps"] == 480
        assert header["time_origin_bits"] == offset - FRAME_BITS * lead
        assert header["events"] == len(expand_events(description))
        assert header["lead_events"] == lead


def wire_difference(description, lane, bits):
    position = 0
    for event, kind, wire in reference_wire(description, lane):
        captured = bits[position:position + len(wire)]
        if captured != wire:
            bit = next((index for index, pair in enumerate(zip(captured, wire))
                        if pair[0] != pair[1]), len(captured))
            return "lane %d event %d (%s) differs at frame bit %d" % (lane, event, kind, bit)
        position += len(wire)
    if position != len(bits):
        return "lane %d holds %d bits past its last frame" % (lane, len(bits) - position)
    return None


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_input_streams_match_description(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    for lane in range(24):
        assert wire_difference(description, lane, inputs[lane][1]) is None


def test_wire_check_sees_planted_faults(vectors):
    directory, description, variant, manifest, inputs, expected, fields = vectors("wire_a")
    bits = inputs[1][1]
    crc_error_bit = 22 * FRAME_BITS + 100
    planted = bits[:crc_error_bit] + "01"[bits[crc_error_bit] == "0"] + bits[crc_error_bit + 1:]
    assert "event 2 (crc_error)" in wire_difference(description, 1, planted)
    assert "past its last frame" in wire_difference(description, 1, bits + "0")
    header, bits = inputs[11]
    assert "(slip)" in wire_difference(description, 11, bits[:24 * FRAME_BITS] + bits[24 * FRAME_BITS + 4:])


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_input_frame_structure(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    first_xing = description.get("first_xing", 0)
    for lane in range(24):
        header, bits = inputs[lane]
        position = 0
        for event, kind, wire in reference_wire(description, lane):
            frame = bits[position + len(wire) - FRAME_BITS:position + len(wire)]
            position += len(wire)
            if kind in ("absent", "truncated"):
                continue
            decoded = loader.decode_input_frame(frame)
            marker = 0x43 if kind == "no_marker" else 0xBC
            assert decoded["marker"] == marker, (lane, event)
            assert decoded["reserved"] == 0, (lane, event)
            assert decoded["crc_good"] == (kind != "crc_error"), (lane, event)
            if kind != "crc_error" and decoded["xing"] != loader.xing_of_event(first_xing, event):
                entry = (expand_events(description)[event].get("lanes") or {}).get(lane, {})
                assert decoded["xing"] == entry["xing"], (lane, event)
            if kind == "idle":
                assert decoded["energies"] == [0] * 48


def test_crc_check_value():
    assert loader.crc16("".join(format(byte, "08b") for byte in b"123456789")) == 0x29B1


MANIFEST_KEYS = ("format", "variant", "map", "events_file", "seeds", "events", "lead_events",
                 "tail_events", "first_xing", "reference_lane", "lock_lanes", "register_writes",
                 "resync", "latency_bits", "latency_limit_bits", "skew_limit_bits", "input_lanes",
                 "output_lanes")
INPUT_LANE_KEYS = ("lane", "port", "pin", "complement", "bank", "receiver", "enabled",
                   "start_offset_bits", "time_origin_bits")
OUTPUT_LANE_KEYS = ("lane", "port", "pin", "complement", "bank")


def sha256_of(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def pin_table():
    with open(os.path.join(ROOT, "constraints", "pin_plan.yaml")) as handle:
        ports = {port["port"]: port for port in yaml.safe_load(handle)["ports"]}
    complements = {}
    with open(os.path.join(ROOT, "doc", "pin_plan.rst")) as handle:
        for line in handle:
            match = re.match(r"``([rt]x_p\[\d+\])``\s+\w+\s+(\w+)\s+(\w+)", line)
            if match:
                complements[match.group(1)] = match.group(3)
    return ports, complements


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_manifest_fields(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    path = VECTOR_CASES[case][0]
    for key in MANIFEST_KEYS:
        assert key in manifest, "manifest has no %s" % key

    assert manifest["format"] == "seafloor-tpg manifest 1"
    assert manifest["variant"] == variant
    assert manifest["map"]["file"] == "maps/variant_%s.json" % variant
    assert manifest["map"]["sha256"] == sha256_of(os.path.join(ROOT, manifest["map"]["file"]))
    assert manifest["events_file"]["sha256"] == sha256_of(path)
    assert manifest["events"] == len(expand_events(description))
    assert manifest["lead_events"] == description.get("lead_events", 256)
    assert manifest["tail_events"] == description.get("tail_events", 4)
    assert manifest["first_xing"] == description.get("first_xing", 0)
    assert manifest["reference_lane"] == description.get("reference_lane", 0)

    seeds = {description.get("seed", 1)}
    for item in expand_events(description):
        seeds.add(item.get("seed", description.get("seed", 1)))
        for entry in (item.get("lanes") or {}).values():
            if "seed" in entry:
                seeds.add(entry["seed"])
    assert manifest["seeds"] == sorted(seeds)

    slot_offset = description.get("slot_offset", 0)
    assert manifest["latency_bits"] == 1118 - 8 * slot_offset
    assert manifest["latency_limit_bits"] == 1152
    assert manifest["skew_limit_bits"] == 4

    # register values
    writes = {write["address"]: write["data"] for write in manifest["register_writes"]}
    receivers = [lane for lane in range(24) if variant == "a" or lane not in NO_RECEIVER_B]
    enabled = [lane for lane in receivers if lane_setting(description, lane).get("enabled", True)]
    enable_mask = sum(1 << lane for lane in enabled)
    assert writes[0x0008] == enable_mask & 0xFFFF
    assert writes[0x0009] == enable_mask >> 16
    assert writes[0x0003] == description.get("reference_lane", 0)
    assert writes[0x0004] == slot_offset & 0x3F
    assert writes[0x0006] == description.get("good_frames", 2)
    resync = manifest["resync"]
    assert resync["measure"] == {"address": 0x0001, "data": 0x0002}
    assert resync["command"] == {"address": 0x0001, "data": 0x0001}
    assert resync["arrival"] == 0x0020 + description.get("reference_lane", 0)
    assert resync["xing_trim"]["address"] == 0x0005

    # a lane that never sends a frame never locks
    lock = manifest["lock_lanes"]
    assert lock >> description.get("reference_lane", 0) & 1
    for lane in range(24):
        if lane not in receivers or lane_setting(description, lane).get("frame") == "absent":
            assert not lock >> lane & 1, "lane %d in lock_lanes" % lane

    ports, complements = pin_table()
    lead = description.get("lead_events", 256)
    assert [entry["lane"] for entry in manifest["input_lanes"]] == list(range(24))
    for entry in manifest["input_lanes"]:
        lane = entry["lane"]
        for key in INPUT_LANE_KEYS:
            assert key in entry, "input lane %d has no %s" % (lane, key)
        offset = lane_setting(description, lane).get("offset_bits", 0)
        assert entry["port"] == "rx_p[%d]" % lane
        assert entry["pin"] == ports[entry["port"]]["site"]
        assert entry["bank"] == ports[entry["port"]]["bank"]
        assert entry["complement"] == complements[entry["port"]]
        assert entry["receiver"] == (lane in receivers)
        assert entry["enabled"] == (lane in enabled)
        assert entry["start_offset_bits"] == offset
        assert entry["time_origin_bits"] == offset - FRAME_BITS * lead
        assert entry["time_origin_bits"] == inputs[lane][0]["time_origin_bits"]
    assert [entry["lane"] for entry in manifest["output_lanes"]] == list(range(16))
    for entry in manifest["output_lanes"]:
        for key in OUTPUT_LANE_KEYS:
            assert key in entry
        assert entry["port"] == "tx_p[%d]" % entry["lane"]
        assert entry["pin"] == ports[entry["port"]]["site"]
        assert entry["complement"] == complements[entry["port"]]
        assert entry["bank"] == ports[entry["port"]]["bank"]


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_register_writes_file(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    header, writes = loader.read_register_writes(os.path.join(directory, "register_writes.txt"))
    assert header == {"reference_lane": manifest["reference_lane"], "lock_lanes": manifest["lock_lanes"]}
    assert writes == manifest["register_writes"]


def drop_write(lines):
    return lines[:5] + lines[6:]


@pytest.mark.parametrize("fault, edit", [
    ("wrong title", lambda lines: ["# seafloor-tpg register writes 2"] + lines[1:]),
    ("no lock_lanes", lambda lines: lines[:2] + lines[3:]),
    ("upper case", lambda lines: lines[:4] + [lines[4].upper().replace("0000", "A000")] + lines[5:]),
    ("comment", lambda lines: lines[:4] + ["# the next write"] + lines[4:]),
    ("dropped write", drop_write),
    ("changed data", lambda lines: lines[:6] + [lines[6][:5] + "0003"] + lines[7:]),
])
def test_register_writes_check_sees_planted_faults(vectors, tmp_path, fault, edit):
    directory, description, variant, manifest, inputs, expected, fields = vectors("basic")
    path = os.path.join(str(tmp_path), "register_writes.txt")
    shutil.copyfile(os.path.join(directory, "register_writes.txt"), path)
    rewrite_lines(path, edit)
    try:
        header, writes = loader.read_register_writes(path)
    except loader.KitFileError:
        return
    assert writes != manifest["register_writes"], fault


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_expected_frames(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    events = manifest["events"]
    first_xing = description.get("first_xing", 0)
    masked, crc_error, free = expected_status(case, description, inputs)
    free_mask = "1" * 13 + "00" + "1" * 353 + "0" * 16

    for lane in range(16):
        header, rows = expected[lane]
        assert header["lane"] == lane and header["direction"] == "out"
        assert header["events"] == events == len(rows)

    for event in range(events):
        statuses = {expected[lane][1][event][0][12:16] for lane in range(16)}
        assert len(statuses) == 1, "event %d has status %s" % (event, statuses)
        status = statuses.pop()
        assert status[0] == "0" and status[3] == "0", "event %d blank or bank set" % event
        if event not in free:
            assert status[1] == "01"[event in masked], "lane_masked of event %d" % event
            assert status[2] == "01"[event in crc_error], "crc_error of event %d" % event
        for lane in range(16):
            frame, mask = expected[lane][1][event]
            assert int(frame[:12], 2) == loader.xing_of_event(first_xing, event)
            assert mask == (free_mask if event in free else "1" * FRAME_BITS), (lane, event)
            if event not in free:
                assert loader.output_crc_good(frame), (lane, event)


@pytest.mark.parametrize("case", sorted(VECTOR_CASES))
def test_expected_payload_matches_fields(vectors, case):
    directory, description, variant, manifest, inputs, expected, fields = vectors(case)
    events = manifest["events"]
    per_event = {"a": 260 + 24, "b": 260 + 28}[variant]
    assert len(fields) == events * per_event

    containers = [["0"] * 5632 for _ in range(events)]
    covered = [[False] * 5632 for _ in range(events)]
    for field in fields:
        assert field["width"] == {"cell": 20, "sum": 14}[field["kind"]]
        if field["kind"] == "sum":
            assert field["rank"] == 0
            assert field["first_bit"] + 13 <= 367, "sum straddles a lane"
        elif field["value"] >> 13 == 0:
            assert field["value"] == 0, "zero energy sent with an address"
        start = 352 * field["lane"] + field["first_bit"] - 16
        for index, bit in enumerate(loader.bits_of(field["value"], field["width"])):
            assert not covered[field["event"]][start + index], "fields overlap"
            covered[field["event"]][start + index] = True
            containers[field["event"]][start + index] = bit

    for event in range(events):
        container = "".join(containers[event])
        for lane in range(16):
            frame, mask = expected[lane][1][event]
            assert frame[16:368] == container[352 * lane:352 * lane + 352], (lane, event)


def lane_masked_flags(directory):
    header, rows = loader.read_frames(os.path.join(directory, "expected", "lane_00.frames"))
    return [frame[13] for frame, mask in rows]


@pytest.mark.parametrize("name", ["window_early_a", "window_late_a"])
def test_accepted_offsets_are_not_masked(tmp_path, name):
    result = run_kit("vectors", "--variant", "a", os.path.join(BLACKBOX, name + ".yaml"),
                     "-o", str(tmp_path))
    assert result.returncode == 0, result.stderr
    assert lane_masked_flags(str(tmp_path)) == ["0"] * 2


def offset_description(path, slot_offset, offsets):
    lanes = "".join("  %d: {offset_bits: %d}\n" % (lane, offset) for lane, offset in offsets.items())
    with open(path, "w") as handle:
        handle.write("format: seafloor-tpg events 1\nseed: 4\nlead_events: 20\nslot_offset: %d\n"
                     "lanes:\n%sevents:\n  - repeat: 2\n" % (slot_offset, lanes))


@pytest.mark.parametrize("slot_offset", [-2, 0, 3, 9])
def test_offset_range_follows_slot_offset(tmp_path, slot_offset):
    low = -16 - 8 * slot_offset
    high = 84 - 8 * slot_offset
    path = os.path.join(str(tmp_path), "edges.yaml")
    offset_description(path, slot_offset, {5: low, 6: low + 3, 7: high, 8: high - 1})
    result = run_kit("vectors", "--variant", "a", path, "-o", os.path.join(str(tmp_path), "edges"))
    assert result.returncode == 0, result.stderr
    assert lane_masked_flags(os.path.join(str(tmp_path), "edges")) == ["0"] * 2

    for offset in (low - 4, low - 1, high + 1, high + 4):
        path = os.path.join(str(tmp_path), "outside_%d.yaml" % offset)
        offset_description(path, slot_offset, {5: offset})
        output = os.path.join(str(tmp_path), "outside_%d" % offset)
        result = run_kit("vectors", "--variant", "a", path, "-o", output)
        assert result.returncode == 2, (offset, result.stdout)
        assert "outside_%d.yaml:6:" % offset in result.stderr
        assert not os.path.exists(output)


# captures of the output lanes

def filler_frame(xing):
    return loader.with_good_crc(loader.bits_of(xing, 12) + "0" * 372)


def lane_capture(rows, first_xing, prefix=0, lead=1, tail=1, suffix=37, seed=0, change=None):
    noise = random.Random(seed)
    parts = ["".join(noise.choice("01") for _ in range(prefix))]
    parts.extend(filler_frame(loader.xing_of_event(first_xing, event)) for event in range(-lead, 0))
    for event, (frame, mask) in enumerate(rows):
        if mask[368:] == "0" * 16:
            frame = loader.with_good_crc(frame)
        if change:
            frame = change(event, frame)
        parts.append(frame)
    parts.extend(filler_frame(loader.xing_of_event(first_xing, len(rows) + event))
                 for event in range(tail))
    parts.append("".join(noise.choice("01") for _ in range(suffix)))
    return "".join(parts)


def write_capture(directory, bits_of_lane, origins=None):
    for lane, bits in bits_of_lane.items():
        origin = origins[lane] if origins else None
        loader.write_stream(os.path.join(directory, "out", "lane_%02d.bits" % lane), lane, bits,
                            time_origin=origin)


def compare(expected_directory, capture_directory):
    report_path = os.path.join(capture_directory, "report.yaml")
    result = run_kit("compare", expected_directory, capture_directory, "--report", report_path)
    report = None
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = yaml.safe_load(handle)
    return result, report


def flip(bits, index):
    return bits[:index] + "01"[bits[index] == "0"] + bits[index + 1:]


@pytest.fixture(scope="module")
def basic(vectors):
    directory, description, variant, manifest, inputs, expected, fields = vectors("basic")
    rows = {lane: expected[lane][1] for lane in range(16)}
    return directory, manifest, rows, fields


def capture_all(basic, **settings):
    directory, manifest, rows, fields = basic
    prefixes = settings.pop("prefixes", {})
    changes = settings.pop("changes", {})
    return {lane: lane_capture(rows[lane], manifest["first_xing"], prefix=prefixes.get(lane, 123),
                               seed=lane, change=changes.get(lane), **settings)
            for lane in range(16)}


def lane_report(report, lane):
    return next(entry for entry in report["lanes"] if entry["lane"] == lane)


def assert_counts(report, lane, exact, different=0, marked=0, missing=0):
    entry = lane_report(report, lane)
    assert (entry["exact"], entry["different"], entry["marked"], entry["missing"]) == (
        exact, different, marked, missing), entry


def test_compare_passes_exact_capture_from_any_bit(basic, tmp_path):
    directory, manifest, rows, fields = basic
    bits = capture_all(basic, prefixes={lane: 291 for lane in range(16)})

    # one lane has tabs, spaces and odd line lengths between its bits
    write_capture(str(tmp_path), bits)
    path = os.path.join(str(tmp_path), "out", "lane_03.bits")
    with open(path) as handle:
        head = [line for line in handle.read().splitlines() if line.startswith("#")]
    ragged = [" ".join(bits[3][start:start + 53]) + "\t" for start in range(0, len(bits[3]), 53)]
    with open(path, "w") as handle:
        handle.write("\n".join(head + ragged) + "\n")

    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "compare: PASS"
    assert report["format"] == "seafloor-tpg compare 1"
    assert report["verdict"] == "pass" and report["reasons"] == []
    assert report["events"] == manifest["events"]
    assert report["skew_bits"] == 0
    assert report["latency_bits"] is None
    assert report["expected_latency_bits"] == manifest["latency_bits"]
    for lane in range(16):
        assert_counts(report, lane, manifest["events"])
        assert lane_report(report, lane)["alignment_bit"] % FRAME_BITS == 291
        assert lane_report(report, lane)["differences"] == []
        assert lane_report(report, lane)["latency_bits"] is None


@pytest.mark.parametrize("late_lanes, late_bits, skew, passes", [
    ((), 0, 0, True),
    (tuple(range(16)), 1, 0, False),
    ((13,), 3, 3, False),
    ((13,), 5, 5, False),
])
def test_compare_latency_from_time_origin(basic, tmp_path, late_lanes, late_bits, skew, passes):
    directory, manifest, rows, fields = basic
    latency = manifest["latency_bits"]
    prefixes = {lane: 50 + 17 * lane for lane in range(16)}
    origins = {lane: latency - 2 * FRAME_BITS - prefixes[lane] + (late_bits if lane in late_lanes else 0)
               for lane in range(16)}
    write_capture(str(tmp_path), capture_all(basic, prefixes=prefixes), origins)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == (0 if passes else 1), result.stdout + result.stderr
    assert report["skew_bits"] == skew
    assert report["latency_bits"] == latency + late_bits
    for lane in range(16):
        assert_counts(report, lane, manifest["events"])
        assert lane_report(report, lane)["latency_bits"] == latency + (
            late_bits if lane in late_lanes else 0)
    if not passes:
        assert any("latency" in reason for reason in report["reasons"])
        assert any("skew" in reason for reason in report["reasons"]) == (skew > 4)


@pytest.mark.parametrize("shift, passes", [(4, True), (-4, True), (5, False), (-5, False),
                                           (384, False)])
def test_compare_skew_limit(basic, tmp_path, shift, passes):
    directory, manifest, rows, fields = basic
    prefixes = {lane: 400 for lane in range(16)}
    prefixes[9] += shift
    write_capture(str(tmp_path), capture_all(basic, prefixes=prefixes))
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == (0 if passes else 1), result.stdout + result.stderr
    assert report["verdict"] == ("pass" if passes else "fail")
    assert report["skew_bits"] == abs(shift)
    for lane in range(16):
        assert_counts(report, lane, manifest["events"])
    if not passes:
        assert any("skew" in reason for reason in report["reasons"])
        assert "compare: FAIL" in result.stdout.splitlines()[-1]
    else:
        assert result.stdout.splitlines()[-1] == "compare: PASS"


FLIP_KINDS = ("crossing", "status", "energy", "address", "sum", "unused", "straddling", "crc")


@pytest.fixture(scope="module")
def flipped_run(basic, tmp_path_factory):
    # one flipped bit per kind, each on a lane of its own, in event 2
    directory, manifest, rows, fields = basic
    event = 2
    straddling = next(field for field in fields if field["event"] == event and field["kind"] == "cell"
                      and field["first_bit"] + 20 > 368 and field["lane"] + 1 not in (0, 1, 2, 15))
    plan = {"crossing": (0, 7, r"cross"), "status": (1, 13, r"lane_masked"),
            "unused": (15, 300, r"unused"), "crc": (2, 375, r"CRC"),
            "straddling": (straddling["lane"] + 1, 16 + straddling["first_bit"] + 20 - 368 - 1,
                           r"(?=.*address).*\bbin %d\b.*\brank %d\b" % (straddling["bin"],
                                                                       straddling["rank"]))}
    for kind in ("energy", "address", "sum"):
        used = {lane for lane, bit, pattern in plan.values()}
        for field in fields:
            if (field["event"] != event or field["lane"] in used or field["first_bit"] + field["width"] > 368
                    or field["kind"] != ("sum" if kind == "sum" else "cell")):
                continue
            if kind == "sum":
                plan[kind] = (field["lane"], field["first_bit"] + 5, r"(?=.*sum).*\bbin %d\b" % field["bin"])
            elif field["value"] >> 13:
                bit = field["first_bit"] + (2 if kind == "energy" else 12)
                plan[kind] = (field["lane"], bit, r"(?=.*%s).*\bbin %d\b.*\brank %d\b" % (
                    kind, field["bin"], field["rank"]))
            else:
                continue
            break
    assert len({lane for lane, bit, pattern in plan.values()}) == len(FLIP_KINDS)

    def change_of(kind, bit):
        def change(number, frame):
            if number != event:
                return frame
            frame = flip(frame, bit)
            return frame if kind == "crc" else loader.with_good_crc(frame)
        return change

    changes = {lane: change_of(kind, bit) for kind, (lane, bit, pattern) in plan.items()}
    capture = str(tmp_path_factory.mktemp("flipped"))
    write_capture(capture, capture_all(basic, changes=changes))
    result, report = compare(directory, capture)
    return event, plan, result, report


def test_compare_fails_on_flipped_bits(basic, flipped_run):
    directory, manifest, rows, fields = basic
    event, plan, result, report = flipped_run
    assert result.returncode == 1, result.stdout + result.stderr
    assert report["verdict"] == "fail"
    flipped_lanes = {lane for lane, bit, pattern in plan.values()}
    for lane in range(16):
        if lane in flipped_lanes:
            assert_counts(report, lane, manifest["events"] - 1, different=1)
        else:
            assert_counts(report, lane, manifest["events"])


@pytest.mark.parametrize("kind", FLIP_KINDS)
def test_compare_names_flipped_field(basic, flipped_run, kind):
    directory, manifest, rows, fields = basic
    event, plan, result, report = flipped_run
    lane, bit, pattern = plan[kind]
    difference = lane_report(report, lane)["differences"][0]
    assert difference["event"] == event and difference["marked"] is False
    named = [entry for entry in difference["fields"] if entry["bit"] == bit]
    assert len(named) == 1, difference
    original = int(rows[lane][event][0][bit])
    assert (named[0]["expected"], named[0]["captured"]) == (original, 1 - original)
    assert re.search(pattern, named[0]["field"]), named[0]["field"]


def test_compare_counts_every_different_frame_and_lists_five(basic, tmp_path):
    directory, manifest, rows, fields = basic
    change = lambda number, frame: loader.with_good_crc(flip(frame, 100))
    write_capture(str(tmp_path), capture_all(basic, changes={4: change}))
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert_counts(report, 4, 0, different=6)
    assert [entry["event"] for entry in lane_report(report, 4)["differences"]] == [0, 1, 2, 3, 4]


def test_compare_marked_frame(basic, tmp_path):
    directory, manifest, rows, fields = basic

    def cut(number, frame):
        if number != 3:
            return frame
        # a frame cut by a core datapath reset: zeros from the cut, complemented CRC
        frame = frame[:200] + "0" * 168
        return frame + loader.bits_of(loader.crc16(frame) ^ 0xFFFF, 16)

    write_capture(str(tmp_path), capture_all(basic, changes={6: cut}))
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert_counts(report, 6, manifest["events"] - 1, marked=1)
    assert any(entry["event"] == 3 and entry["marked"] for entry in lane_report(report, 6)["differences"])
    assert any("marked" in reason for reason in report["reasons"])


@pytest.mark.parametrize("level", "01")
def test_compare_frame_period_held_at_one_level_is_missing(basic, tmp_path, level):
    directory, manifest, rows, fields = basic
    change = lambda number, frame: level * FRAME_BITS if number == 1 else frame
    write_capture(str(tmp_path), capture_all(basic, changes={11: change}))
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert_counts(report, 11, manifest["events"] - 1, missing=1)
    assert lane_report(report, 11)["missing_events"] == [{"first": 1, "last": 1}]
    assert lane_report(report, 11)["differences"] == []
    assert report["reasons"] == ["lane 11: 1 missing frames (event 1)"]


def delete_frame(lane_bits, event, prefix=123, lead=1):
    start = prefix + FRAME_BITS * (lead + event)
    return lane_bits[:start] + lane_bits[start + FRAME_BITS:]


@pytest.mark.parametrize("event", [0, 2, 4])
def test_compare_frame_deleted_from_the_capture_is_missing(basic, tmp_path, event):
    # the rest of the lane comes 384 bits early in the file, which is no skew on the wire
    directory, manifest, rows, fields = basic
    latency = manifest["latency_bits"]
    bits = capture_all(basic)
    bits[7] = delete_frame(bits[7], event)
    origins = {lane: latency - 2 * FRAME_BITS - 123 for lane in range(16)}
    write_capture(str(tmp_path), bits, origins)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1, result.stdout
    for lane in range(16):
        if lane == 7:
            assert_counts(report, lane, manifest["events"] - 1, missing=1)
        else:
            assert_counts(report, lane, manifest["events"])
    assert lane_report(report, 7)["missing_events"] == [{"first": event, "last": event}]
    assert report["skew_bits"] == 0 and report["latency_bits"] == latency
    assert report["reasons"] == ["lane 7: 1 missing frames (event %d)" % event]
    assert "missing: event %d" % event in result.stdout


def test_compare_two_frames_deleted_and_one_held(basic, tmp_path):
    directory, manifest, rows, fields = basic
    bits = capture_all(basic)
    bits[3] = delete_frame(delete_frame(bits[3], 4), 1)
    held = 123 + FRAME_BITS * 3
    bits[3] = bits[3][:held] + "0" * FRAME_BITS + bits[3][held + FRAME_BITS:]
    write_capture(str(tmp_path), bits)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert_counts(report, 3, manifest["events"] - 3, missing=3)
    assert lane_report(report, 3)["missing_events"] == [{"first": 1, "last": 1}, {"first": 3, "last": 4}]
    assert report["skew_bits"] == 0


@pytest.mark.parametrize("other", [-100, 100, 500])
def test_compare_capture_that_starts_on_another_crossing_sequence(basic, tmp_path, other):
    # frames ahead of the run from a crossing sequence that the resync then replaced
    directory, manifest, rows, fields = basic
    latency = manifest["latency_bits"]
    ahead = "".join(filler_frame(loader.xing_of_event(manifest["first_xing"], other + event)) for event in range(3))
    bits = {lane: stream[:123] + ahead + stream[123:] for lane, stream in capture_all(basic).items()}
    origins = {lane: latency - 5 * FRAME_BITS - 123 for lane in range(16)}
    write_capture(str(tmp_path), bits, origins)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 0, result.stdout
    assert report["skew_bits"] == 0 and report["latency_bits"] == latency


def test_compare_capture_that_starts_on_a_sequence_just_behind(basic, tmp_path):
    # the limit of the rule above: a sequence up to 8 events behind is taken as frames before a loss
    directory, manifest, rows, fields = basic
    latency = manifest["latency_bits"]
    ahead = "".join(filler_frame(loader.xing_of_event(manifest["first_xing"], -6 + event)) for event in range(3))
    bits = {lane: stream[:123] + ahead + stream[123:] for lane, stream in capture_all(basic).items()}
    write_capture(str(tmp_path), bits, {lane: latency - 5 * FRAME_BITS - 123 for lane in range(16)})
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert report["latency_bits"] == latency + 2 * FRAME_BITS and report["skew_bits"] == 0
    assert all(lane_report(report, lane)["exact"] == manifest["events"] for lane in range(16))


@pytest.fixture(scope="module")
def long_run(vectors):
    directory, description, variant, manifest, inputs, expected, fields = vectors("long_absent_a")
    return directory, manifest, {lane: expected[lane][1] for lane in range(16)}, fields


@pytest.mark.parametrize("lost", [8, 9])
def test_compare_frames_lost_in_one_place_up_to_the_limit(long_run, tmp_path, lost):
    directory, manifest, rows, fields = long_run
    events = manifest["events"]
    bits = capture_all(long_run)
    start = 123 + FRAME_BITS * (1 + 80)
    bits[2] = bits[2][:start] + bits[2][start + lost * FRAME_BITS:]
    write_capture(str(tmp_path), bits)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    if lost == 8:
        assert_counts(report, 2, events - 8, missing=8)
        assert lane_report(report, 2)["missing_events"] == [{"first": 80, "last": 87}]
        assert report["skew_bits"] == 0
    else:
        # more frames than a capture is taken to lose: the rest of the lane is a frame grid of its own
        assert_counts(report, 2, 80, different=events - 80 - lost + 1, missing=lost - 1)


def test_compare_lone_frame_with_another_crossing_number_is_different(basic, tmp_path):
    # a crossing number that a single frame carries with a good CRC does not move the count
    directory, manifest, rows, fields = basic
    other = loader.bits_of(loader.xing_of_event(manifest["first_xing"], 4), 12)
    change = lambda number, frame: loader.with_good_crc(other + frame[12:]) if number == 2 else frame
    write_capture(str(tmp_path), capture_all(basic, changes={5: change}))
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert_counts(report, 5, manifest["events"] - 1, different=1)
    assert lane_report(report, 5)["differences"][0]["fields"][0]["field"] == "crossing number"


@pytest.mark.parametrize("end", ["start", "end"])
def test_compare_missing_frames_of_a_short_capture(basic, tmp_path, end):
    directory, manifest, rows, fields = basic
    bits = capture_all(basic, prefixes={lane: 0 for lane in range(16)}, suffix=0)
    if end == "start":
        # the capture begins 100 bits into event 0
        bits = {lane: stream[FRAME_BITS + 100:] for lane, stream in bits.items()}
    else:
        # the capture stops 100 bits before the end of the last event
        bits = {lane: stream[:-FRAME_BITS - 100] for lane, stream in bits.items()}
    write_capture(str(tmp_path), bits)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    for lane in range(16):
        assert_counts(report, lane, manifest["events"] - 1, missing=1)


def test_compare_lane_without_alignment(basic, tmp_path):
    directory, manifest, rows, fields = basic
    bits = capture_all(basic)
    bits[12] = "01" * len(bits[12])
    write_capture(str(tmp_path), bits)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    assert lane_report(report, 12)["alignment_bit"] is None
    assert_counts(report, 12, 0, missing=manifest["events"])


def test_compare_lane_shifted_by_a_word_and_a_bit_inside_the_capture(basic, tmp_path):
    directory, manifest, rows, fields = basic
    bits = capture_all(basic, prefixes={lane: 200 for lane in range(16)})
    # five extra bits in the middle of event 3 move the rest of the lane
    cut = 200 + FRAME_BITS * 4 + 150
    bits[8] = bits[8][:cut] + "00000" + bits[8][cut:]
    write_capture(str(tmp_path), bits)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 1
    entry = lane_report(report, 8)
    assert entry["exact"] == 3 and entry["exact"] + entry["different"] + entry["missing"] == 6


def rewrite_lines(path, edit):
    with open(path) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(edit(lines)) + "\n")


def bad_character(lines):
    lines[7] = lines[7][:40] + "x" + lines[7][41:]
    return lines


@pytest.mark.parametrize("fault, edit, line", [
    ("bad character", bad_character, 8),
    ("digit 2", lambda lines: lines[:6] + ["2" + lines[6][1:]] + lines[7:], 7),
    ("no rate", lambda lines: [line for line in lines if "rate_mbps" not in line], None),
    ("unknown key", lambda lines: lines[:1] + ["# speed 480"] + lines[1:], 2),
    ("second header", lambda lines: lines[:10] + ["# source scope"] + lines[10:], 11),
    ("wrong lane", lambda lines: [line.replace("# lane 5", "# lane 6") for line in lines], None),
    ("wrong title", lambda lines: ["# seafloor-tpg stream 2"] + lines[1:], 1),
    ("cut in the header", lambda lines: lines[:2], None),
    ("empty", lambda lines: [], None),
])
def test_compare_refuses_unreadable_capture(basic, tmp_path, fault, edit, line):
    directory, manifest, rows, fields = basic
    write_capture(str(tmp_path), capture_all(basic))
    rewrite_lines(os.path.join(str(tmp_path), "out", "lane_05.bits"), edit)
    result, report = compare(directory, str(tmp_path))
    message = result.stdout + result.stderr
    assert result.returncode == 2, message
    assert "lane_05.bits" in message
    if line:
        assert re.search(r"\b%d\b" % line, message), message


def test_compare_refuses_missing_lane_file(basic, tmp_path):
    directory, manifest, rows, fields = basic
    bits = capture_all(basic)
    del bits[15]
    write_capture(str(tmp_path), bits)
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 2
    assert "lane_15.bits" in result.stdout + result.stderr


def test_compare_refuses_time_origin_on_some_lanes(basic, tmp_path):
    directory, manifest, rows, fields = basic
    write_capture(str(tmp_path), capture_all(basic), {lane: 0 for lane in range(16)})
    rewrite_lines(os.path.join(str(tmp_path), "out", "lane_09.bits"),
                  lambda lines: [line for line in lines if "time_origin_bits" not in line])
    result, report = compare(directory, str(tmp_path))
    assert result.returncode == 2, result.stdout + result.stderr


@pytest.fixture(scope="module")
def loss_run(vectors):
    directory, description, variant, manifest, inputs, expected, fields = vectors("wire_a")
    return directory, manifest, {lane: expected[lane][1] for lane in range(16)}, fields


FREE_CRC_LANES = {10: ("good", "exact"), 11: ("status", "exact"), 12: ("bad", "different"),
                  13: ("complement", "marked")}


@pytest.fixture(scope="module")
def free_crc_run(loss_run, tmp_path_factory):
    directory, manifest, rows, fields = loss_run
    event = 6

    def edit_of(change):
        def edit(number, frame):
            if number != event:
                return frame
            if change == "status":
                return loader.with_good_crc(flip(flip(frame, 13), 14))
            if change == "bad":
                return frame[:368] + loader.bits_of(loader.crc16(frame[:368]) ^ 0x0100, 16)
            if change == "complement":
                return frame[:368] + loader.bits_of(loader.crc16(frame[:368]) ^ 0xFFFF, 16)
            return frame
        return edit

    changes = {lane: edit_of(change) for lane, (change, verdict) in FREE_CRC_LANES.items()}
    capture = str(tmp_path_factory.mktemp("free_crc"))
    write_capture(capture, capture_all(loss_run, changes=changes))
    result, report = compare(directory, capture)
    return event, result, report


@pytest.mark.parametrize("lane", sorted(FREE_CRC_LANES))
def test_compare_free_crc_and_status(loss_run, free_crc_run, lane):
    directory, manifest, rows, fields = loss_run
    event, result, report = free_crc_run
    change, verdict = FREE_CRC_LANES[lane]
    assert result.returncode == 1, result.stdout + result.stderr
    counts = {"exact": manifest["events"] - 1, "different": 0, "marked": 0, "missing": 0}
    counts[verdict] += 1
    assert_counts(report, lane, **counts)
    if verdict == "different":
        difference = lane_report(report, lane)["differences"][0]
        assert difference["event"] == event
        assert [entry["field"] for entry in difference["fields"]] == ["CRC (not good)"]


# spy decoder

def clean_spy_lanes(basic_inputs):
    # the window holds events 1 and 2 whole on every lane of the basic run
    start = 20 * FRAME_BITS + FRAME_BITS - 20
    lanes = {}
    for lane in range(24):
        header, bits = basic_inputs[lane]
        shift = header["time_origin_bits"] + 20 * FRAME_BITS
        lanes[lane] = bits[start - shift:start - shift + 1024]
    return lanes


def spy_lanes(basic_inputs):
    lanes = clean_spy_lanes(basic_inputs)
    lanes[18] = loader.invert(lanes[18])
    lanes[19] = "0" * 1024
    lanes[20] = "01" * 512
    lanes[21] = "1" * 1024
    corrupted = lanes[22]
    for marker in (position for position in range(1024) if corrupted.startswith(MARKER, position)):
        if marker + FRAME_BITS <= 1024 and loader.decode_input_frame(
                corrupted[marker:marker + FRAME_BITS])["crc_good"]:
            corrupted = flip(corrupted, marker + 100)
    lanes[22] = corrupted
    lanes[23] = "0" * 100 + MARKER + "0" * 300 + MARKER + "0" * 608
    return lanes


def diagnosis_of(bits):
    markers = [position for position in range(len(bits)) if bits.startswith(MARKER, position)]
    whole = [position for position in markers if position + FRAME_BITS <= len(bits)]
    good = [position for position in whole
            if loader.decode_input_frame(bits[position:position + FRAME_BITS])["crc_good"]]
    if good:
        return "frames"
    inverted = loader.invert(bits)
    if any(loader.decode_input_frame(inverted[position:position + FRAME_BITS])["crc_good"]
           for position in range(len(bits) - FRAME_BITS + 1) if inverted.startswith(MARKER, position)):
        return "inverted"
    if any(later - earlier == FRAME_BITS for earlier in markers for later in markers):
        return "crc"
    if markers:
        return "marker"
    if "1" not in bits:
        return "stuck_0"
    if "0" not in bits:
        return "stuck_1"
    return "no_marker"


@pytest.fixture(scope="module")
def spy_run(vectors, tmp_path_factory):
    directory, description, variant, manifest, inputs, expected, fields = vectors("basic")
    lanes = spy_lanes(inputs)
    output = str(tmp_path_factory.mktemp("spy"))
    path = os.path.join(output, "spy.txt")
    loader.write_spy(path, loader.spy_words(lanes))
    result = run_kit("spy", "--variant", "a", path, "-o", os.path.join(output, "out"))
    assert result.returncode == 0, result.stderr
    with open(os.path.join(output, "out", "summary.yaml")) as handle:
        summary = {entry["lane"]: entry for entry in yaml.safe_load(handle)["lanes"]}
    return lanes, os.path.join(output, "out"), summary, expected


def test_spy_returns_lane_bits(spy_run):
    lanes, output, summary, expected = spy_run
    for lane in range(24):
        header, bits = loader.read_stream(os.path.join(output, "lane_%02d.bits" % lane))
        assert header["lane"] == lane and header["direction"] == "in"
        assert bits == lanes[lane], "lane %d" % lane


def test_spy_frames_file(spy_run):
    lanes, output, summary, expected = spy_run
    found = loader.read_spy_frames(os.path.join(output, "frames.txt"))
    mine = []
    for lane in range(24):
        bits = lanes[lane]
        for position in range(len(bits) - FRAME_BITS + 1):
            if bits.startswith(MARKER, position):
                frame = bits[position:position + FRAME_BITS]
                decoded = loader.decode_input_frame(frame)
                mine.append({"lane": lane, "bit": position,
                             "crc": "good" if decoded["crc_good"] else "bad",
                             "xing": decoded["xing"], "energies": "%084x" % int(frame[20:356], 2),
                             "frame": "%096x" % int(frame, 2)})
    assert sorted(found, key=lambda entry: (entry["lane"], entry["bit"])) == mine


def test_spy_summary_and_diagnosis(spy_run):
    lanes, output, summary, expected = spy_run
    for lane in range(24):
        bits = lanes[lane]
        entry = summary[lane]
        markers = [position for position in range(len(bits)) if bits.startswith(MARKER, position)]
        good = [position for position in markers if position + FRAME_BITS <= len(bits)
                and loader.decode_input_frame(bits[position:position + FRAME_BITS])["crc_good"]]
        assert entry["diagnosis"] == diagnosis_of(bits), "lane %d" % lane
        assert entry["markers"] == markers
        assert entry["inverted_markers"] == sum(bits.startswith(INVERTED_MARKER, position)
                                                for position in range(len(bits)))
        assert entry["ones"] == bits.count("1")
        assert (entry["first_word"], entry["words"], entry["bits"]) == (0, 256, 1024)
        assert entry["crossing_numbers"] == [int(bits[position + 8:position + 20], 2)
                                             for position in good]
    expected_diagnoses = {18: "inverted", 19: "stuck_0", 20: "no_marker", 21: "stuck_1", 22: "crc",
                          23: "marker"}
    for lane in range(24):
        assert summary[lane]["diagnosis"] == expected_diagnoses.get(lane, "frames")


def test_spy_model_gives_the_expected_frames(vectors, tmp_path):
    directory, description, variant, manifest, inputs, expected, fields = vectors("basic")
    path = os.path.join(str(tmp_path), "spy.txt")
    loader.write_spy(path, loader.spy_words(clean_spy_lanes(inputs)))
    result = run_kit("spy", "--variant", "a", path, "-o", os.path.join(str(tmp_path), "out"), "--model")
    assert result.returncode == 0, result.stderr
    for lane in range(16):
        header, rows = loader.read_frames(
            os.path.join(str(tmp_path), "out", "expected", "lane_%02d.frames" % lane))
        assert header["events"] == 2 == len(rows)
        for event, (frame, mask) in enumerate(rows):
            reference, reference_mask = expected[lane][1][event + 1]
            care = int(reference_mask, 2) & int(mask, 2)
            assert int(frame, 2) & care == int(reference, 2) & care, (lane, event)


@pytest.mark.parametrize("pointer_start, reads", [(0x080, 1536 - 0x080), (0x100, 256), (0x3C0, 320)])
def test_spy_partial_read(spy_run, tmp_path, pointer_start, reads):
    lanes, output, summary, expected = spy_run
    path = os.path.join(str(tmp_path), "spy.txt")
    loader.write_spy(path, loader.spy_words(lanes, pointer_start, reads), pointer_start)
    result = run_kit("spy", "--variant", "a", path, "-o", os.path.join(str(tmp_path), "out"))
    assert result.returncode == 0, result.stderr
    with open(os.path.join(str(tmp_path), "out", "summary.yaml")) as handle:
        decoded = {entry["lane"]: entry for entry in yaml.safe_load(handle)["lanes"]}
    for lane in range(24):
        group = lane // 4
        first = max(pointer_start - 256 * group, 0)
        last = min(pointer_start + reads - 256 * group, 256)
        if last <= 0 or first >= 256:
            assert decoded[lane]["diagnosis"] == "not_read", lane
            continue
        header, bits = loader.read_stream(os.path.join(str(tmp_path), "out", "lane_%02d.bits" % lane))
        assert bits == lanes[lane][4 * first:4 * last], lane
        assert (decoded[lane]["first_word"], decoded[lane]["words"]) == (first, last - first)


@pytest.mark.parametrize("fault", ["past group 5", "bad hex", "wrong title", "no pointer"])
def test_spy_refuses_bad_file(spy_run, tmp_path, fault):
    lanes, output, summary, expected = spy_run
    path = os.path.join(str(tmp_path), "spy.txt")
    pointer_start = 0x001 if fault == "past group 5" else 0
    loader.write_spy(path, loader.spy_words(lanes, pointer_start, 1535) + [0], pointer_start)
    if fault == "bad hex":
        rewrite_lines(path, lambda lines: lines[:40] + ["12g4"] + lines[41:])
    elif fault == "wrong title":
        rewrite_lines(path, lambda lines: ["# seafloor-tpg spy 2"] + lines[1:])
    elif fault == "no pointer":
        rewrite_lines(path, lambda lines: lines[:1] + lines[2:])
    result = run_kit("spy", "--variant", "a", path, "-o", os.path.join(str(tmp_path), "out"))
    assert result.returncode == 2, result.stdout + result.stderr
    assert "spy.txt" in result.stdout + result.stderr
    assert not os.path.exists(os.path.join(str(tmp_path), "out"))
    if fault == "bad hex":
        assert re.search(r"\b41\b", result.stdout + result.stderr)


# refused descriptions

REFUSED = sorted(name[:-5] for name in os.listdir(os.path.join(BLACKBOX, "refused")))


@pytest.mark.parametrize("name", REFUSED)
def test_vectors_refuses_description(tmp_path, name):
    variant = "b" if "_b_" in name else "a"
    output = os.path.join(str(tmp_path), "out")
    result = run_kit("vectors", "--variant", variant,
                     os.path.join(BLACKBOX, "refused", name + ".yaml"), "-o", output)
    assert result.returncode == 2, result.stdout + result.stderr
    assert not os.path.exists(os.path.join(output, "manifest.yaml"))


@pytest.mark.parametrize("name, line", [("unknown_key", 3), ("offset_late", 4), ("yaml_syntax", 5),
                                        ("repeated_key", 5), ("settle_with_data", 8)])
def test_vectors_refusal_names_file(tmp_path, name, line):
    result = run_kit("vectors", "--variant", "a", os.path.join(BLACKBOX, "refused", name + ".yaml"),
                     "-o", os.path.join(str(tmp_path), "out"))
    assert result.returncode == 2
    assert "%s.yaml:%d: " % (name, line) in result.stderr, result.stderr
