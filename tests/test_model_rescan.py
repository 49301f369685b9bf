import os

import pytest

from model import EventInput, LaneInput, Model, build_input_frame, flip_bits, next_xing
from model.tpg_model import HUNT, LOCKED, PROBATION, SCAN

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNTHETIC = os.path.join(ROOT, "tests", "cases", "model", "synthetic_map.json")

# frames of the rescan from probation in which the lane cannot lock, as the specification gives them
SCAN_FRAMES = 19


def bad_crc(frame):
    return flip_bits(frame, [100])


def bad_marker(frame):
    return flip_bits(frame, [2])


def run_lane(schedule, good_frames=2, enable=None):
    # lane 0 of the synthetic map, one event per entry: "good", None (no signal), "reset", or a
    # function of the good frame
    model = Model(SYNTHETIC)
    xing = 500
    history = []
    for number, item in enumerate(schedule):
        frame = build_input_frame(xing, [3] * 48)
        lanes = [LaneInput() for _ in range(24)]
        if item == "reset":
            lanes[0] = LaneInput(window=frame, reset=True)
        elif item is None:
            lanes[0] = LaneInput(window=None)
        else:
            lanes[0] = LaneInput(window=frame if item == "good" else item(frame))
        mask = 1 if enable is None else enable(number)
        history.append(model.step(EventInput(lanes=lanes, slot_xing=xing, host_enable=mask,
                                             good_frames=good_frames)))
        xing = next_xing(xing)
    return history


def delivered(history):
    return "".join("D" if output.delivered[0] else "." for output in history)


def states(history):
    return [output.lane_state[0] for output in history]


def test_second_crc_failure_in_probation_scans_again():
    # the frame that ends the lock is not one of the two, and a good frame between them
    # does not restart the count
    schedule = ["good"] * 4 + [bad_crc, "good", bad_crc, "good", bad_crc] + ["good"] * 24
    history = run_lane(schedule)
    rescan = 8
    # the last frame of the scan leaves the lane in HUNT, which takes the frame after it
    assert states(history)[rescan:rescan + SCAN_FRAMES] == [SCAN] * SCAN_FRAMES
    assert states(history)[rescan + SCAN_FRAMES:rescan + SCAN_FRAMES + 3] == [HUNT, PROBATION, LOCKED]
    first = rescan + SCAN_FRAMES + 3
    assert delivered(history) == "..DDD" + "." * (first - 5) + "D" * (len(schedule) - first)
    counters = history[-1].counters[0]
    assert counters["crc_errors"] == 1 and counters["lock_losses"] == 0
    assert counters["masked_events"] == 2 + first - 5
    assert not any(output.status & 0b0010 for output in history[5:first])


def test_one_failure_in_probation_keeps_the_tap():
    history = run_lane(["good"] * 4 + [bad_crc, bad_crc] + ["good"] * 4)
    assert delivered(history) == "..DDD...DD"
    assert SCAN not in states(history)


def test_a_lock_between_failures_restarts_the_count():
    schedule = ["good"] * 3 + [bad_crc, bad_crc, "good", "good", "good", bad_crc, bad_crc] + ["good"] * 4
    history = run_lane(schedule)
    assert SCAN not in states(history)
    assert delivered(history) == "..DD...DD...DD"
    assert history[-1].counters[0]["crc_errors"] == 2


def test_second_missing_marker_in_probation_scans_again():
    schedule = ["good"] * 4 + [bad_crc, bad_marker, "good", bad_marker] + ["good"] * 24
    history = run_lane(schedule)
    assert states(history)[4:8] == [PROBATION, HUNT, PROBATION, SCAN]
    assert states(history)[6 + SCAN_FRAMES:8 + SCAN_FRAMES] == [SCAN, HUNT]
    assert states(history)[8 + SCAN_FRAMES:10 + SCAN_FRAMES] == [PROBATION, LOCKED]
    first = 10 + SCAN_FRAMES
    assert delivered(history) == "..DDD" + "." * (first - 5) + "D" * (len(schedule) - first)
    # each missed marker counts once, the one that starts the scan included
    assert history[-1].counters[0]["lock_losses"] == 2
    assert history[-1].counters[0]["crc_errors"] == 1


def test_missing_marker_after_crc_failure_in_probation_scans_again():
    history = run_lane(["good"] * 4 + [bad_crc, bad_crc, None] + ["good"] * 24)
    assert states(history)[4:7] == [PROBATION, PROBATION, SCAN]
    assert delivered(history).index("D", 5) == 7 + SCAN_FRAMES + 2
    assert history[-1].counters[0]["lock_losses"] == 1


def test_frames_of_the_scan_are_not_judged():
    # frames without a signal, with a bad CRC or a bad marker inside the scan change nothing
    noisy = [None, bad_crc, bad_marker] * 6 + ["good"]
    clean = run_lane(["good"] * 4 + [bad_crc, bad_crc, bad_crc] + ["good"] * SCAN_FRAMES + ["good"] * 4)
    mixed = run_lane(["good"] * 4 + [bad_crc, bad_crc, bad_crc] + noisy + ["good"] * 4)
    assert delivered(clean) == delivered(mixed)
    assert clean[-1].counters == mixed[-1].counters


def test_hunt_time_out_ends_the_failure_count():
    # a missed marker in probation is the first failure; eight frames of HUNT without a good one
    # mean a scan in the receiver, after which a failure in probation is the first again
    short = run_lane(["good"] * 4 + [bad_crc, None] + [None] * 6 + ["good", bad_crc] + ["good"] * 4)
    assert states(short)[13] == SCAN
    timed_out = run_lane(["good"] * 4 + [bad_crc, None] + [None] * 7 + ["good", bad_crc] + ["good"] * 4)
    assert SCAN not in states(timed_out)
    assert delivered(timed_out).endswith("..DD")


def test_reset_ends_the_scan():
    history = run_lane(["good"] * 4 + [bad_crc, bad_crc, bad_crc, "good", "reset"] + ["good"] * 4)
    assert states(history)[7] == SCAN
    assert delivered(history).endswith("..DD")


@pytest.mark.parametrize("good_frames", [1, 3])
def test_rescan_with_other_good_frames(good_frames):
    schedule = ["good"] * 4 + [bad_crc, bad_crc, bad_crc] + ["good"] * (SCAN_FRAMES + 6)
    history = run_lane(schedule, good_frames)
    first = 6 + SCAN_FRAMES + 1 + good_frames
    assert delivered(history)[first - 1:first + 1] == ".D"


def test_disabled_lane_is_not_counted_while_it_scans():
    schedule = ["good"] * 4 + [bad_crc, bad_crc, bad_crc] + ["good"] * 30
    history = run_lane(schedule, enable=lambda number: 0 if 10 <= number < 34 else 1)
    assert history[-1].counters[0]["masked_events"] == 2 + 2 + 3
    assert delivered(history)[34:] == "DDD"
