from pathlib import Path

import pytest
import yaml

from kit.__main__ import main
from kit.spy import decode, read_words
from kit.streams import FRAME_BITS, FormatError, read_frames, read_stream
from kit.vectors import write_vectors
from kit_capture import spy_words, write_spy

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "kit"

# a capture that starts 100 bits into event 1 of the reference lane holds event 2 whole on every lane
CAPTURE_BITS = FRAME_BITS + 100


@pytest.fixture(scope="module")
def basic(tmp_path_factory):
    out = tmp_path_factory.mktemp("basic")
    write_vectors("a", CASES / "basic.yaml", out)
    return out


def summary(out):
    return {item["lane"]: item for item in yaml.safe_load((out / "summary.yaml").read_text())["lanes"]}


def test_spy_frames_and_model(tmp_path, basic):
    words = write_spy(tmp_path / "spy.txt", spy_words(basic, CAPTURE_BITS))
    out = tmp_path / "spy"
    assert main(["spy", "--variant", "a", str(words), "-o", str(out), "--model"]) == 0
    lanes = summary(out)
    assert all(item["diagnosis"] == "frames" and item["bits"] == 1024 for item in lanes.values())
    assert 1000 + 64 in lanes[0]["crossing_numbers"] and 1000 + 64 in lanes[7]["crossing_numbers"]

    # the received bits are the sent ones
    sent = read_stream(basic / "in" / "lane_07.bits", "in", 7)
    received = read_stream(out / "lane_07.bits", "in", 7)
    first = CAPTURE_BITS - sent.time_origin
    assert received.bits == sent.bits[first:first + 1024]

    # the events that every lane holds whole give the frames that the vector writer expects
    for lane in range(16):
        modelled = read_frames(out / "expected" / ("lane_%02d.frames" % lane), lane)
        expected = read_frames(basic / "expected" / ("lane_%02d.frames" % lane), lane)
        events = [(frame >> 372 & 0xFFF) for _, frame, _ in modelled]
        assert 1064 in events
        assert modelled[events.index(1064)][1] == expected[2][1]


def test_spy_frames_file(tmp_path, basic):
    out = tmp_path / "spy"
    decode("a", write_spy(tmp_path / "spy.txt", spy_words(basic, CAPTURE_BITS)), out)
    lines = (out / "frames.txt").read_text().split("\n")
    assert lines[0] == "# seafloor-tpg spy frames 1"
    good = [line.split() for line in lines[1:] if line and line.split()[2] == "good"]
    lane_seven = [row for row in good if row[0] == "7"]
    assert [int(row[3]) for row in lane_seven] == [1064]
    assert int(lane_seven[0][1]) == FRAME_BITS - 100 + 37
    assert len(lane_seven[0][4]) == 84 and len(lane_seven[0][5]) == 96


def test_spy_diagnosis(tmp_path, basic):
    def change(lane, bits):
        if lane == 4:
            return bytes(len(bits))
        if lane == 5:
            return bytes(1 - bit for bit in bits)
        if lane == 6:
            # a bit error in every frame's cells
            return bytes(bit ^ (k % FRAME_BITS == 300 % FRAME_BITS) for k, bit in enumerate(bits))
        if lane == 8:
            return bytes(k % 2 for k in range(len(bits)))
        return bits
    words = spy_words(basic, 0, change=change)
    out = tmp_path / "spy"
    decode("a", write_spy(tmp_path / "spy.txt", words, reads=5 * 256), out)
    lanes = summary(out)
    assert lanes[4]["diagnosis"] == "stuck_0"
    assert lanes[5]["diagnosis"] == "inverted" and lanes[5]["inverted_markers"] >= 2
    assert lanes[6]["diagnosis"] == "crc" and lanes[6]["good_frames"] == 0
    assert lanes[8]["diagnosis"] == "no_marker"
    assert [lanes[lane]["diagnosis"] for lane in range(20, 24)] == ["not_read"] * 4
    assert lanes[3]["diagnosis"] == "frames"


def test_spy_partial_read(tmp_path, basic):
    words = spy_words(basic, CAPTURE_BITS)
    pointer, read = read_words(write_spy(tmp_path / "spy.txt", words, pointer=0x1F0, reads=40))
    assert pointer == 0x1F0
    assert read[1][0xF0:] == words[1][0xF0:] and read[2][:24] == words[2][:24] and read[2][24] is None
    assert read[0] == [None] * 256


@pytest.mark.parametrize("text, message", [
    ("# seafloor-tpg spy 1\n0000\n", "pointer_start missing"),
    ("# seafloor-tpg spy 2\n# pointer_start 0x000\n", "first line"),
    ("# seafloor-tpg spy 1\n# pointer_start 0x5ff\n0000\n0001\n", "past word 255 of group 5"),
    ("# seafloor-tpg spy 1\n# pointer_start 0x600\n", "group 6"),
    ("# seafloor-tpg spy 1\n# pointer_start 0x000\n12345\n", "4 hex digits"),
])
def test_spy_refused(tmp_path, text, message):
    path = tmp_path / "spy.txt"
    path.write_text(text)
    with pytest.raises(FormatError, match=message):
        read_words(path)


def test_spy_model_needs_the_reference(tmp_path, basic, capsys):
    words = spy_words(basic, CAPTURE_BITS, change=lambda lane, bits: bytes(len(bits)) if lane == 0 else bits)
    path = write_spy(tmp_path / "spy.txt", words)
    assert main(["spy", "--variant", "a", str(path), "-o", str(tmp_path / "spy"), "--model"]) == 2
    assert "reference lane 0 holds no frame" in capsys.readouterr().err
