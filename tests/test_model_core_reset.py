import json
import os
import random
import subprocess
import sys

import pytest

from model import (EventInput, LaneInput, Model, build_input_frame, core_reset_effect,
                   cut_output_frame, next_xing, parse_output_frame)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNTHETIC = os.path.join(ROOT, "tests", "cases", "model", "synthetic_map.json")


# reference computations, written apart from the model

def bits_of(value, width=384):
    return format(value, "0%db" % width)


def reference_crc(text):
    crc = 0xFFFF
    for bit in text:
        feedback = (crc >> 15) ^ int(bit)
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def check_marked(frame, uncut, cut_bit):
    # header and payload up to the cut as without the reset, zeros to bit 367, CRC complemented
    text, want = bits_of(frame), bits_of(uncut)
    assert 16 <= cut_bit < 368
    assert text[:cut_bit] == want[:cut_bit]
    assert text[cut_bit:368] == "0" * (368 - cut_bit)
    assert int(text[368:], 2) == reference_crc(text[:368]) ^ 0xFFFF


def check_intact(frame, uncut):
    text = bits_of(frame)
    assert frame == uncut
    assert int(text[368:], 2) == reference_crc(text[:368])


# stimulus

def lane_inputs(model, xing, energies):
    return [LaneInput(window=build_input_frame(xing, energies(lane))) for lane in range(24)]


def locked_model():
    model = Model(SYNTHETIC)
    xing = 100
    for _ in range(2):
        model.step(EventInput(lanes=lane_inputs(model, xing, lambda lane: [0] * 48), slot_xing=xing,
                              host_enable=model.map.present_mask))
        xing = next_xing(xing)
    return model, xing


def random_source(seed):
    rng = random.Random(seed)
    table = {lane: [rng.choice((0, rng.randrange(128), rng.randrange(4))) for _ in range(48)]
             for lane in range(24)}
    return lambda lane: table[lane]


def event_pair(core_reset, source=None, blank=False, xing_valid=True, seed=3):
    # the same event through two models, one without and one with the reset
    source = source or random_source(seed)
    outputs = []
    for ranges in ([], core_reset):
        model, xing = locked_model()
        outputs.append(model.step(EventInput(lanes=lane_inputs(model, xing, source), slot_xing=xing,
                                             host_enable=model.map.present_mask, blank=blank,
                                             xing_valid=xing_valid, core_reset=ranges)))
    return outputs


# slot rule

@pytest.mark.parametrize("ranges, blank, cut_bit", [
    ([], False, None),
    ([(0, 135)], True, None),
    ([(40, 100)], True, None),
    ([(87, 87)], True, None),
    ([(88, 88)], False, 16),
    ([(89, 89)], False, 16),
    ([(90, 90)], False, 24),
    ([(100, 104)], False, 104),
    ([(120, 130), (95, 96)], False, 64),
    ([(132, 132)], False, 360),
    ([(133, 135)], False, None),
    ([(136, 200)], False, None),
])
def test_reset_slot_rule(ranges, blank, cut_bit):
    assert core_reset_effect(ranges) == (blank, cut_bit)


def test_bad_reset_ranges_are_refused():
    for ranges in ([(10, 5)], [(-1, 3)]):
        with pytest.raises(ValueError):
            core_reset_effect(ranges)
    for cut_bit in (15, 368):
        with pytest.raises(ValueError):
            cut_output_frame(0, cut_bit)


# frames

def test_cut_frame_is_marked_on_every_lane():
    plain, cut = event_pair([(110, 200)])
    assert plain.status == cut.status and not cut.status & 0x8
    assert plain.container != 0
    for uncut, frame in zip(plain.frames, cut.frames):
        check_marked(frame, uncut, 16 + 8 * 21)
        parsed = parse_output_frame(frame)
        assert parsed.cut and not parsed.crc_ok


def test_reset_released_mid_frame_keeps_the_payload_zero():
    plain, short = event_pair([(100, 101)])
    _, long = event_pair([(100, 135)])
    assert short.frames == long.frames
    for uncut, frame in zip(plain.frames, short.frames):
        check_marked(frame, uncut, 104)


def test_reset_in_the_header_cycle_zeroes_the_whole_payload():
    plain, cut = event_pair([(88, 90)])
    for uncut, frame in zip(plain.frames, cut.frames):
        check_marked(frame, uncut, 16)
        assert parse_output_frame(frame).payload == 0
    _, blank = event_pair([(87, 87)])
    assert blank.status & 0x8
    assert all(parse_output_frame(frame).crc_ok and parse_output_frame(frame).payload == 0
               for frame in blank.frames)


def test_reset_in_the_last_payload_slot_zeroes_the_last_byte():
    plain, cut = event_pair([(132, 140)], source=lambda lane: [127] * 48)
    for uncut, frame in zip(plain.frames, cut.frames):
        check_marked(frame, uncut, 360)
    # lane 15 carries the 32 spare bits at its end, so its frame bits are those of the uncut frame
    assert cut.frames[15] >> 16 == plain.frames[15] >> 16 and cut.frames[15] != plain.frames[15]


def test_reset_only_in_the_crc_slots_leaves_the_frame():
    plain, late = event_pair([(133, 150)])
    for uncut, frame in zip(plain.frames, late.frames):
        check_intact(frame, uncut)


def test_zero_payload_cut_is_still_marked():
    plain, cut = event_pair([(120, 120)], source=lambda lane: [0] * 48)
    assert plain.container == 0
    for uncut, frame in zip(plain.frames, cut.frames):
        assert frame >> 16 == uncut >> 16
        check_marked(frame, uncut, 16 + 8 * 31)


def test_frame_inside_a_reset_is_blank_with_a_good_crc():
    _, inside = event_pair([(0, 135)])
    assert inside.status & 0x8 and inside.container == 0
    for frame in inside.frames:
        parsed = parse_output_frame(frame)
        assert parsed.crc_ok and not parsed.cut and parsed.payload == 0


def test_blank_header_is_never_marked():
    for blank, xing_valid in ((True, True), (False, False)):
        _, output = event_pair([(100, 110)], blank=blank, xing_valid=xing_valid)
        assert output.status & 0x8
        assert all(parse_output_frame(frame).crc_ok for frame in output.frames)


def test_unmarked_or_late_cut_is_refused():
    # a cut frame sent with a good CRC, or marked but cut one byte late, must fail the check
    plain, cut = event_pair([(110, 200)])
    uncut = plain.frames[0]
    zeroed = cut.frames[0] >> 16 << 16
    unmarked = zeroed | reference_crc(bits_of(zeroed)[:368])
    with pytest.raises(AssertionError):
        check_marked(unmarked, uncut, 16 + 8 * 21)
    late = cut_output_frame(uncut, 16 + 8 * 22)
    assert late != cut.frames[0]
    with pytest.raises(AssertionError):
        check_marked(late, uncut, 16 + 8 * 21)


def test_cli_core_reset(tmp_path):
    model = Model(SYNTHETIC)
    xing = 200
    source = random_source(5)
    events = []
    for ranges in ([], [], [(100, 140)], [(133, 140)], [(0, 135)]):
        lanes = ["%096x" % build_input_frame(xing, source(lane)) if present else None
                 for lane, present in enumerate(model.map.lane_present)]
        events.append({"slot_xing": xing, "lanes": lanes, "core_reset": ranges})
        xing = next_xing(xing)
    scenario = tmp_path / "scenario.json"
    frames = tmp_path / "frames.hex"
    scenario.write_text(json.dumps({"events": events}))
    subprocess.run([sys.executable, "-m", "model", "run", SYNTHETIC, str(scenario), "-o", str(frames)],
                   check=True, cwd=ROOT)
    parsed = {}
    for line in frames.read_text().split("\n")[:-1]:
        number, lane, text = line.split()
        parsed[int(number), int(lane)] = parse_output_frame(int(text, 16))
    assert all(parsed[2, lane].cut and not parsed[2, lane].crc_ok for lane in range(16))
    assert all(parsed[n, lane].crc_ok for n in (0, 1, 3, 4) for lane in range(16))
    assert all(parsed[4, lane].status & 0x8 for lane in range(16))
