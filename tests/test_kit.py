import hashlib
import re
import sys
from pathlib import Path

import pytest
import yaml

from kit.__main__ import main
from kit.compare import compare
from kit.streams import FRAME_BITS, FormatError, Stream, read_frames, read_stream, write_stream
from kit.vectors import Run, generated_energies, write_vectors
from kit_capture import make_capture
from model.frames import build_input_frame, cut_output_frame, parse_input_frame, parse_output_frame

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "kit"
FULL = (1 << FRAME_BITS) - 1


@pytest.fixture(scope="module")
def basic(tmp_path_factory):
    out = tmp_path_factory.mktemp("basic")
    write_vectors("a", CASES / "basic.yaml", out)
    return out


@pytest.fixture(scope="module")
def errors(tmp_path_factory):
    out = tmp_path_factory.mktemp("errors")
    write_vectors("b", CASES / "errors.yaml", out)
    return out


def lane_frame(vectors, lane, event):
    stream = read_stream(vectors / "in" / ("lane_%02d.bits" % lane), "in", lane)
    lead = int(stream.extra["lead_events"])
    start = FRAME_BITS * (lead + event)
    return int(bytes(b + 48 for b in stream.bits[start:start + FRAME_BITS]), 2), stream


def flip(frame, bit):
    return frame ^ 1 << (FRAME_BITS - 1 - bit)


def verdict(tmp_path, vectors, capture):
    report = tmp_path / "report.yaml"
    status = compare(vectors, capture, report)
    return status, yaml.safe_load(report.read_text())


# vector writer

def test_input_streams(basic):
    frame, stream = lane_frame(basic, 7, 3)
    parsed = parse_input_frame(frame)
    assert parsed.marker_ok and parsed.crc_ok
    assert parsed.xing == (1000 + 32 * 3) % 3564
    assert parsed.energies == generated_energies(5, 3, 7)
    assert stream.time_origin == 37 - FRAME_BITS * 20
    assert len(stream.bits) == FRAME_BITS * (20 + 6 + 4)
    lead, _ = lane_frame(basic, 7, -1)
    assert parse_input_frame(lead).energies == [0] * 48


def test_error_frames_on_the_wire(errors):
    crc, _ = lane_frame(errors, 1, 2)
    assert not parse_input_frame(crc).crc_ok
    assert parse_input_frame(flip(crc, 140)).crc_ok
    truncated, _ = lane_frame(errors, 6, 2)
    assert truncated & ((1 << (FRAME_BITS - 200)) - 1) == 0 and not parse_input_frame(truncated).crc_ok
    late, _ = lane_frame(errors, 9, 2)
    assert parse_input_frame(late).xing == 33 and parse_input_frame(late).crc_ok
    no_marker, _ = lane_frame(errors, 3, 5)
    assert no_marker >> (FRAME_BITS - 8) == 0x43
    absent, _ = lane_frame(errors, 5, 5)
    assert absent == 0
    settle, _ = lane_frame(errors, 3, 6)
    assert parse_input_frame(settle).energies == [0] * 48 and parse_input_frame(settle).crc_ok
    energies = parse_input_frame(lane_frame(errors, 12, 5)[0]).energies
    assert energies[0] == 127 and energies[47] == 127 and sum(energies) == 254

    # the slip puts 8 idle bits ahead of event 6 and moves every later frame
    stream = read_stream(errors / "in" / "lane_08.bits", "in", 8)
    start = FRAME_BITS * (20 + 6)
    assert stream.bits[start:start + 8] == bytes(8)
    moved = int(bytes(b + 48 for b in stream.bits[start + 8:start + 8 + FRAME_BITS]), 2)
    assert parse_input_frame(moved).crc_ok and parse_input_frame(moved).xing == (3500 + 32 * 6) % 3564
    assert len(stream.bits) == FRAME_BITS * (20 + 12 + 4) + 8


def test_expected_status_and_care(errors):
    rows = read_frames(errors / "expected" / "lane_00.frames", 0)
    status = [parse_output_frame(frame).status for _, frame, _ in rows]
    # crc error and a masked lane in event 2, the lanes in probation in event 3
    assert status[:4] == [0, 0, 0x6, 0x4]
    free = [care != FULL for _, _, care in rows]
    assert free == [False] * 5 + [True] * 7
    care = rows[5][2]
    cleared = [bit for bit in range(FRAME_BITS) if not (care >> (FRAME_BITS - 1 - bit)) & 1]
    assert cleared == [13, 14] + list(range(368, 384))
    assert all(parse_output_frame(frame).crc_ok for _, frame, _ in rows)


def test_fields_file(basic):
    lines = (basic / "expected" / "fields.txt").read_text().split("\n")
    assert lines[0] == "# seafloor-tpg fields 1"
    rows = [line.split() for line in lines[1:] if line]
    assert len(rows) == 6 * (260 + 24)
    frames = {j: read_frames(basic / "expected" / ("lane_%02d.frames" % j), j) for j in range(16)}
    for event, lane, bit, width, kind, bin_index, rank, value in rows[:400]:
        frame = frames[int(lane)][int(event)][1]
        bit, width = int(bit), int(width)
        if bit + width <= 368:
            assert (frame >> (FRAME_BITS - bit - width)) & ((1 << width) - 1) == int(value, 16)


def test_manifest(basic):
    manifest = yaml.safe_load((basic / "manifest.yaml").read_text())
    assert manifest["format"] == "seafloor-tpg manifest 1"
    assert manifest["variant"] == "a" and manifest["events"] == 6 and manifest["latency_bits"] == 1118
    assert manifest["map"]["sha256"] == hashlib.sha256((ROOT / "maps" / "variant_a.json").read_bytes()).hexdigest()
    assert manifest["register_writes"][3] == {"address": 0x0006, "data": 2}
    assert manifest["lock_lanes"] == 0xFFFFFF
    lane = manifest["input_lanes"][7]
    assert (lane["port"], lane["pin"], lane["complement"], lane["bank"]) == ("rx_p[7]", "W5", "W6", 6)
    assert lane["start_offset_bits"] == 37
    out = manifest["output_lanes"][15]
    assert (out["pin"], out["complement"], out["bank"]) == ("K23", "L23", 2)


def test_manifest_of_variant_b(errors):
    manifest = yaml.safe_load((errors / "manifest.yaml").read_text())
    assert manifest["lock_lanes"] == 0xFFFFFF & ~(0x3 << 10 | 0x3 << 22)
    assert [lane["receiver"] for lane in manifest["input_lanes"]].count(False) == 4
    enable = [item["data"] for item in manifest["register_writes"] if item["address"] in (8, 9)]
    assert enable == [0xF3FF, 0x3F & ~(1 << 5)]


REFUSED = [
    ("events:\n  - {}\n", "format"),
    ("format: seafloor-tpg events 1\nevents:\n  - {lanes: {3: {frame: absent}}}\n  - {lanes: {3: {energies: "
     + str([1] * 48) + "}}}\n", "settles"),
    ("format: seafloor-tpg events 1\nevents:\n  - {lanes: {3: {frame: crc_error}}}\n  - {}\n"
     "  - {lanes: {3: {frame: crc_error}}}\n", "probation"),
    ("format: seafloor-tpg events 1\nlanes: {4: {offset_bits: 85}}\nevents: [{}]\n", "starts 85 bits"),
    ("format: seafloor-tpg events 1\nlanes: {4: {offset_bits: 60}}\nevents:\n  - {lanes: {4: {frame: slip, words: 7}}}\n",
     "starts 88 bits"),
    ("format: seafloor-tpg events 1\nevents:\n  - {lanes: {4: {colour: red}}}\n", "unknown keys"),
    ("format: seafloor-tpg events 1\nevents:\n  - {lanes: {4: {energies: [1, 2]}}}\n", "48"),
    ("format: seafloor-tpg events 1\nevents:\n  - {lanes: {4: {frame: crc_error, bits: [3]}}}\n", "8 to 383"),
    ("format: seafloor-tpg events 1\nreference_lane: 10\nevents: [{}]\n", "no receiver"),
]


@pytest.mark.parametrize("text, message", REFUSED)
def test_refused_descriptions(text, message):
    with pytest.raises(FormatError, match=message):
        Run(text, "b", ROOT / "maps" / "variant_b.json")


def test_vectors_command(tmp_path, capsys):
    assert main(["vectors", "--variant", "a", str(CASES / "basic.yaml"), "-o", str(tmp_path / "v")]) == 0
    bad = tmp_path / "bad.yaml"
    bad.write_text("format: seafloor-tpg events 1\nevents: []\n")
    assert main(["vectors", "--variant", "a", str(bad), "-o", str(tmp_path / "w")]) == 2
    assert "events must be a list" in capsys.readouterr().err


# stream format

def test_stream_round_trip(tmp_path):
    path = tmp_path / "lane_03.bits"
    bits = bytes((k * 7 // 3) & 1 for k in range(1000))
    write_stream(path, Stream(3, "out", bits, -42))
    text = path.read_text().split("\n")
    assert text[0] == "# seafloor-tpg stream 1" and len(text[5]) == 96
    stream = read_stream(path, "out", 3)
    assert stream.bits == bits and stream.time_origin == -42


@pytest.mark.parametrize("text, message", [
    ("# seafloor-tpg stream 2\n# lane 0\n# direction out\n# rate_mbps 480\n01\n", "first line"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction out\n01\n", "rate_mbps"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction out\n# rate_mbps 400\n01\n", "480"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction out\n# rate_mbps 480\n# colour red\n01\n", "unknown"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction out\n# rate_mbps 480\n0102\n", "'2'"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction out\n# rate_mbps 480\n01\n# lane 1\n", "after the bits"),
    ("# seafloor-tpg stream 1\n# lane 1\n# direction out\n# rate_mbps 480\n01\n", "lane 1"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction in\n# rate_mbps 480\n01\n", "direction in"),
    ("# seafloor-tpg stream 1\n# lane 0\n# direction out\n# rate_mbps 480\n# time_origin_bits 1.5\n01\n", "decimal"),
])
def test_stream_parse_errors(tmp_path, text, message):
    path = tmp_path / "lane_00.bits"
    path.write_text(text)
    with pytest.raises(FormatError, match=message):
        read_stream(path, "out", 0)


# capture comparer

def test_compare_pass(tmp_path, basic):
    capture = make_capture(basic, tmp_path / "capture")
    status, report = verdict(tmp_path, basic, capture)
    assert status == 0 and report["verdict"] == "pass"
    assert report["latency_bits"] == 1118 and report["skew_bits"] == 0
    assert all(lane["exact"] == 6 for lane in report["lanes"])


@pytest.mark.parametrize("start", [-1523, -384, 11])
def test_compare_any_start(tmp_path, basic, start):
    capture = make_capture(basic, tmp_path / "capture", start=start, after=7)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 0, report["reasons"]


def test_compare_without_time_origin(tmp_path, basic):
    capture = make_capture(basic, tmp_path / "capture", origin=False)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 0 and report["latency_bits"] is None and report["skew_bits"] == 0


def test_compare_payload_bit(tmp_path, basic):
    capture = make_capture(basic, tmp_path / "capture",
                           change=lambda j, n, frame: flip(frame, 16 + 5) if (j, n) == (0, 2) else frame)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 1
    lane = report["lanes"][0]
    assert (lane["exact"], lane["different"]) == (5, 1)
    difference = lane["differences"][0]
    frame = read_frames(basic / "expected" / "lane_00.frames", 0)[2][1]
    expected = (frame >> (FRAME_BITS - 1 - 21)) & 1
    assert difference["event"] == 2 and not difference["marked"]
    assert difference["fields"] == [{"field": "bin 0 rank 0 energy", "bit": 21, "expected": expected,
                                     "captured": 1 - expected}]


def test_compare_status_bit(tmp_path, basic):
    def change(j, n, frame):
        if n != 4:
            return frame
        parsed = parse_output_frame(frame)
        from model.frames import build_output_frame
        return build_output_frame(parsed.xing, parsed.status ^ 0x4, parsed.payload)
    status, report = verdict(tmp_path, basic, make_capture(basic, tmp_path / "capture", change=change))
    assert status == 1
    assert all(lane["different"] == 1 for lane in report["lanes"])
    assert report["lanes"][9]["differences"][0]["fields"] == [
        {"field": "status lane_masked", "bit": 13, "expected": 0, "captured": 1}] + \
        report["lanes"][9]["differences"][0]["fields"][1:]


def test_compare_marked(tmp_path, basic):
    capture = make_capture(basic, tmp_path / "capture",
                           change=lambda j, n, frame: cut_output_frame(frame, 16 + 8 * 20) if n == 3 else frame)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 1
    assert all((lane["marked"], lane["exact"]) == (1, 5) for lane in report["lanes"])
    assert report["lanes"][0]["differences"][0]["marked"]


def test_compare_missing(tmp_path, basic):
    capture = make_capture(basic, tmp_path / "capture", events=5, after=100)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 1
    assert all((lane["missing"], lane["exact"]) == (1, 5) for lane in report["lanes"])


def test_compare_lost_frame_in_the_middle(tmp_path, basic):
    # the line stays at 0 for the frame period of event 2
    capture = make_capture(basic, tmp_path / "capture", change=lambda j, n, frame: None if n == 2 else frame)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 1
    assert all((lane["missing"], lane["exact"]) == (1, 5) for lane in report["lanes"])
    assert all(lane["missing_events"] == [{"first": 2, "last": 2}] for lane in report["lanes"])
    assert "lane 0: 1 missing frames (event 2)" in report["reasons"]
    assert report["skew_bits"] == 0 and report["latency_bits"] == 1118


@pytest.mark.parametrize("bits, origin, reasons", [
    (-4, True, []),
    (4, False, []),
    (4, True, ["latency 1122 bit times, expected 1118"]),
    (-5, True, ["skew 5 bit times exceeds 4"]),
    (5, False, ["skew 5 bit times exceeds 4"]),
])
def test_compare_skew(tmp_path, basic, bits, origin, reasons):
    # the latency is that of the latest lane, so a late lane moves it even inside the skew limit
    capture = make_capture(basic, tmp_path / "capture", shift={11: bits}, origin=origin)
    status, report = verdict(tmp_path, basic, capture)
    assert report["skew_bits"] == abs(bits)
    assert report["reasons"] == reasons and status == (1 if reasons else 0)


def test_compare_latency(tmp_path, basic):
    status, report = verdict(tmp_path, basic, make_capture(basic, tmp_path / "capture", latency=1122))
    assert status == 1 and report["latency_bits"] == 1122 and report["skew_bits"] == 0
    assert report["reasons"] == ["latency 1122 bit times, expected 1118"]


def test_compare_no_alignment(tmp_path, basic):
    capture = make_capture(basic, tmp_path / "capture",
                           change=lambda j, n, frame: flip(frame, 383) if j == 6 else frame)
    status, report = verdict(tmp_path, basic, capture)
    assert status == 1 and report["lanes"][6]["alignment_bit"] is None
    assert report["lanes"][6]["missing"] == 6


def test_compare_free_status(tmp_path, errors):
    # a relocking lane may be masked longer on the device: the status flags and the CRC are free
    from model.frames import build_output_frame

    def change(j, n, frame):
        parsed = parse_output_frame(frame)
        return build_output_frame(parsed.xing, parsed.status | 0x4, parsed.payload) if n >= 5 else frame
    status, report = verdict(tmp_path, errors, make_capture(errors, tmp_path / "capture", change=change))
    assert status == 0, report["reasons"]
    unsealed = make_capture(errors, tmp_path / "unsealed",
                            change=lambda j, n, frame: flip(frame, 13) if n == 7 else frame)
    status, report = verdict(tmp_path, errors, unsealed)
    assert status == 1 and report["lanes"][0]["differences"][0]["fields"][0]["field"] == "CRC (not good)"


def test_compare_unreadable(tmp_path, basic, capsys):
    capture = make_capture(basic, tmp_path / "capture")
    (capture / "out" / "lane_04.bits").unlink()
    assert main(["compare", str(basic), str(capture)]) == 2
    assert "lane_04.bits" in capsys.readouterr().err

    capture = make_capture(basic, tmp_path / "partial")
    path = capture / "out" / "lane_09.bits"
    path.write_text(re.sub(r"# time_origin_bits -?\d+\n", "", path.read_text()))
    assert main(["compare", str(basic), str(capture)]) == 2
    assert "lane_09.bits: no time_origin_bits" in capsys.readouterr().err

    capture = make_capture(basic, tmp_path / "dirty")
    path = capture / "out" / "lane_00.bits"
    path.write_text(path.read_text() + "01x0\n")
    assert main(["compare", str(basic), str(capture)]) == 2


def test_compare_map_identity(tmp_path, basic):
    copy = tmp_path / "vectors"
    copy.mkdir()
    for item in basic.rglob("*"):
        if item.is_file():
            target = copy / item.relative_to(basic)
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_bytes(item.read_bytes())
    manifest = copy / "manifest.yaml"
    manifest.write_text(re.sub(r"sha256: [0-9a-f]{64}}\nevents_file", "sha256: " + "0" * 64 + "}\nevents_file",
                               manifest.read_text()))
    with pytest.raises(FormatError, match="sha256"):
        compare(copy, make_capture(basic, tmp_path / "capture"))


def test_input_frame_builder_agrees(basic):
    frame, _ = lane_frame(basic, 0, 0)
    assert frame == build_input_frame(1000, generated_energies(5, 0, 0))


def test_register_writes_file(basic):
    manifest = yaml.safe_load((basic / "manifest.yaml").read_text())
    lines = (basic / "register_writes.txt").read_text().split("\n")
    assert lines[:3] == ["# seafloor-tpg register writes 1", "# reference_lane 0", "# lock_lanes 0xffffff"]
    assert lines[3:] == ["%04x %04x" % (item["address"], item["data"]) for item in manifest["register_writes"]] + [""]


@pytest.mark.parametrize("keep", [True, False])
def test_rtl_runner_needs_the_register_writes_file(tmp_path, monkeypatch, capsys, keep):
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    import run_kit

    def vectors_only(args, log):
        code = main([str(item) for item in args])
        if not keep:
            (Path(args[-1]) / "register_writes.txt").unlink()
        return code

    monkeypatch.setattr(run_kit, "DESCRIPTIONS", {"ci": CASES / "basic.yaml"})
    monkeypatch.setattr(run_kit, "kit", vectors_only)
    monkeypatch.setattr(run_kit, "build", lambda *args: (None, "build not run"))
    monkeypatch.setattr(run_kit, "RESULTS", [])
    run_kit.run_variant("a", "ci", tmp_path, 1)
    assert run_kit.RESULTS == ["FAIL"]
    printed = capsys.readouterr().out
    assert ("build not run" in printed) == keep
    assert ("wrote no" in printed and "register_writes.txt" in printed) == (not keep)


# settle after a lost alignment

def masked_under_full_care(vectors):
    rows = read_frames(vectors / "expected" / "lane_00.frames", 0)
    return [event for event, frame, care in rows if care == FULL and parse_output_frame(frame).status & 0x4]


def free_events(vectors):
    return {event for event, frame, care in read_frames(vectors / "expected" / "lane_00.frames", 0) if care != FULL}


@pytest.mark.parametrize("good_frames", [1, 2, 5, 15])
@pytest.mark.parametrize("loss", ["absent", "no_marker", "slip, words: 3"])
def test_settle_follows_good_frames(tmp_path, good_frames, loss):
    # the receiver at its old tap is delivered from the loss event + 7 + GOOD_FRAMES at the latest
    description = tmp_path / "loss.yaml"
    description.write_text("format: seafloor-tpg events 1\nlead_events: 20\ngood_frames: %d\nevents:\n"
                           "  - repeat: 2\n  - lanes: {6: {frame: %s}}\n  - repeat: %d\n"
                           % (good_frames, loss, good_frames + 16))
    write_vectors("a", description, tmp_path / "vectors")
    assert masked_under_full_care(tmp_path / "vectors") == []
    assert free_events(tmp_path / "vectors") == set(range(2, 2 + 13 + good_frames))


def test_settle_at_good_frames_15(tmp_path):
    write_vectors("a", CASES / "settle_good_frames_15.yaml", tmp_path / "vectors")
    assert masked_under_full_care(tmp_path / "vectors") == []
    free = free_events(tmp_path / "vectors")
    assert set(range(2, 2 + 7 + 15)) <= free and set(range(35, 35 + 64 + 15)) <= free

    # the former 14 settle frames leave event 17 compared in full with the lane still in probation
    text = (CASES / "settle_good_frames_15.yaml").read_text()
    for kind in ("absent}", "no_marker}", "words: 3}"):
        text = text.replace(kind, kind[:-1] + ", settle: 14}", 1)
    short = tmp_path / "short.yaml"
    short.write_text(text)
    write_vectors("a", short, tmp_path / "short")
    assert masked_under_full_care(tmp_path / "short") == [17]


def test_rtl_runner_planted_captures_on_a_model_capture(tmp_path, monkeypatch, capsys):
    # the planted captures of the RTL run, here on a capture made from the expected frames
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    import run_kit

    vectors = tmp_path / "vectors"
    write_vectors("a", CASES / "rtl_short.yaml", vectors)
    capture = make_capture(vectors, tmp_path / "capture")
    out = tmp_path / "out"
    out.mkdir()
    assert compare(vectors, capture, out / "compare.yaml") == 0
    monkeypatch.setattr(run_kit, "RESULTS", [])
    run_kit.planted_captures(vectors, capture, out, "model", 16)
    printed = capsys.readouterr().out
    assert run_kit.RESULTS == ["PASS"] * 5, printed
    assert "lane 10: 1 missing frames (event 8)" in printed and "lane 6: 1 missing frames (event 8)" in printed
