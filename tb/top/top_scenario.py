#!/usr/bin/env python3
"""Build one top-level testbench scenario: lane frames, host commands and expected output frames.

    python3 tb/top/top_scenario.py CASE.yaml --variant a|b --length ci|long -o DIR

The lane frames come from the model's frame builder and the expected output frames from the
model's scenario CLI (python3 -m model run), so the testbench itself knows nothing of the map.
"""
import argparse
import copy
import json
import math
import random
import re
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.frames import build_input_frame, flip_bits, frame_hex, put_bits, truncate_frame  # noqa: E402
from model.crc import crc16_bits  # noqa: E402
from model.tpg_model import SCAN_FRAMES, EventInput, LaneInput, Model  # noqa: E402

LANES = 24
OUT_LANES = 16
FRAME_BITS = 384
CELLS = 48

BIT_PS = 1e6 / 480.0
WORD_PS = 4 * BIT_PS
CORE_PS = 8 * BIT_PS
EVENT_PS = 800000.0
REF_PS = 25000.0

# first frame of the reference lane starts this long after time zero, a quarter bit past a bit of
# the reference grid, so the latency in bit times is never near a rounding edge
START_PS = 40 * REF_PS + 1.25 * BIT_PS

# SPI timing of the bus functional model: CS_N low one period before the first rising edge
SCK_PS = 40000.0
WRITE_ISSUE_PS = 40 * SCK_PS
READ_ISSUE_PS = 16 * SCK_PS
TRANSFER_PS = 57 * SCK_PS + 20000.0 + 2 * SCK_PS

# frame bits that a word domain resuming in the middle of a frame replaced with zeros
BLIND_BITS = 60

# status nibble and CRC of the output frame
STATUS_FLAGS_BITS = (13, 14)
CRC_BITS = range(368, 384)

# registers
REG_COMMAND = 0x0001
REG_STATUS = 0x0002
REG_REF_LANE = 0x0003
REG_SLOT_OFFSET = 0x0004
REG_XING_TRIM = 0x0005
REG_GOOD_FRAMES = 0x0006
REG_LANE_ENABLE_LO = 0x0008
REG_LANE_ENABLE_HI = 0x0009
REG_LANE_RESET_LO = 0x000A
REG_LANE_RESET_HI = 0x000B
REG_TABLE = 0x1000

COUNTER_NAMES = ("crc_errors", "lock_losses", "window_errors", "masked_events")
COUNTER_BASE = {"crc_errors": 0x40, "lock_losses": 0x60, "window_errors": 0x80, "masked_events": 0xA0}

CMD_RESYNC = 1
CMD_MEASURE = 2
CMD_SWAP = 4
CMD_CLEAR = 8

# frame structure of an output lane in one event, beyond the bit mask of care.hex
MODE_EXACT = 0
MODE_MARKED = 6       # the expected frame, or one that carries the complement of its own CRC (grid move)
MODE_GRID = 7         # not compared; on the old and the new grid it passes the CRC only as a blank frame
MODE_RELOCK = 8       # the expected frames or those with the relocking lane masked (relock window)
MODE_HALF = 9         # a move of half alone: whole frames on either position, marked frames or zeros
MODE_FREE = 15

# the relock of a lane after a long outage can run a full SCAN: 16 taps of up to 4 frames, then
# HUNT and probation
SCAN_SETTLE = 90
HUNT_SETTLE = 14

# the specification's longest relock time of a lane in words, from a clean signal to its first
# delivered cell, after a lane reset and after a loss of lock; the second set holds for any cell
# data, the marker pattern included
RELOCK_BOUND_WORDS = {"lane_reset_relock": 5391, "phase_jump": 6170}
RELOCK_BOUND_ANY_DATA_WORDS = {"lane_reset_relock": 23255, "phase_jump": 32582}
# after a loss of lock where the old tap passes only some frames, so the lane scans again from
# probation
RELOCK_BOUND_MARGINAL_WORDS = {"phase_jump": 7130}

# marker pattern in the cells: every byte from frame bit 20 on, or one pattern a word further on in
# every frame from bit 20 to bit 348
MARKER_PATTERN = 0xBC
MARKER_DRIFT_PLACES = 83

# eye of a lane placed by its closure, the tap at which a data edge meets a sampling edge: the
# input register's window comes from the IDDRX2F model and the tap from the DELAYF model, and a
# lane's phase gives its closure as (CLOSURE_PS - phase) mod one bit, a calibration found from the
# taps that lanes of known phase chose
CLOSURE_PS = -515.0
CENTERING_TAPS = 1.5


def model_parameter(name, parameter):
    text = (ROOT / "sim" / "ecp5" / (name + ".v")).read_text()
    match = re.search(r"parameter\s+real\s+%s\s*=\s*([\d.]+)" % parameter, text)
    if not match:
        raise ValueError("no %s in the %s model" % (parameter, name))
    return float(match.group(1))


def eye_taps(closure):
    # good taps lie more than the hold time above a closure and more than the setup time below the
    # next one, and the chosen tap must lie within the centering error of the middle of the part
    # of the eye in range
    tap_ps = model_parameter("DELAYF", "TAP_PS")
    low = math.floor(closure + model_parameter("IDDRX2F", "HOLD_PS") / tap_ps) + 1
    high = math.ceil(closure + (BIT_PS - model_parameter("IDDRX2F", "SETUP_PS")) / tap_ps) - 1
    middle = (low + min(high, 127)) / 2
    return (low, high), (math.ceil(middle - CENTERING_TAPS), math.floor(middle + CENTERING_TAPS))


def closure_phase(closure, bits):
    return bits * BIT_PS + (CLOSURE_PS - closure * model_parameter("DELAYF", "TAP_PS")) % BIT_PS


# first word of the arrival window before slot zero (WINDOW_EARLY core cycles)
EARLY_EDGE_WORDS = 4

# output frame of an event, from the first input bit of the reference lane, about 2.9 events
OUT_END_PS = 2.95 * EVENT_PS

# a RESET write issued at event_time(n, s) holds the core from slot s + 3 of event n, and its
# release likewise, as traced in the top-level testbench; the last slot of a frame window
CORE_RESET_DELAY = 3
FRAME_LAST_SLOT = 135

# a timed release starts this long before its nominal time: one event to find the frame heads,
# up to one event to the frame that the release can reach, and the two events of the write
RELEASE_TIMED_LEAD_PS = 4 * EVENT_PS
RELEASE_TIMED_TRANSFERS = 3
# spy buffer groups of four lanes, and the transfers that arming takes (write, read while the capture
# runs, polls until both sides finish)
SPY_GROUPS = 6
SPY_WORDS = 256
SPY_ARM_TRANSFERS = 5
# arming writes cut short after their issuing edges, each at the earliest time after the one
# before, so each later one lands while a capture runs; the last capture ends about 2.2 us after
# each write
SPY_REARM_TRANSFERS = 3
# a read of the earlier capture, the arming write with a SPY_DATA read at once, polls, and the
# pointer and the word read again
SPY_PEEK_TRANSFERS = 10


def run_model(map_path, scenario):
    # the model's scenario runner, with the slot crossing number given even where it is not yet
    # seeded, because the output frame carries it from its header on
    model = Model(map_path)
    bank = int(scenario.get("bank", 0)) & 1
    good_frames = int(scenario.get("good_frames", 2))
    outputs = []
    for item in scenario["events"]:
        if item.get("clear_counters"):
            model.clear_counters()
        if item.get("swap"):
            bank ^= 1
        for bin_index, index, value in item.get("table_writes", []):
            model.write_table(bank ^ 1, bin_index, index, value)
        good_frames = int(item.get("good_frames", good_frames))
        lanes = [LaneInput(window=None if lane["window"] is None else int(lane["window"], 16),
                           arrival=int(lane.get("arrival", 0)), reset=bool(lane.get("reset", False)))
                 for lane in item["lanes"]]
        outputs.append(model.step(EventInput(
            lanes=lanes, host_enable=int(item["host_enable"], 16), slot_xing=int(item["slot_xing"]),
            xing_valid=bool(item["xing_valid"]), blank=bool(item["blank"]), bank=bank,
            good_frames=good_frames,
            core_reset=[tuple(pair) for pair in item.get("core_reset", [])])))
    return outputs


def transfers(command):
    # SPI transfers that a host command takes, polls counted at their usual length
    words = command.split()
    if words[0] in ("measure",):
        return 4 + bin(int(words[1], 16)).count("1")
    if words[0] == "retime":
        return 4 + int(words[1])
    if words[0] == "resync_check":
        return 3
    if words[0] == "resync_refused_check":
        return 4
    if words[0] == "reset_release":
        return 2
    if words[0] == "release_timed":
        return RELEASE_TIMED_TRANSFERS
    if words[0] == "spi_first_edge":
        return 5
    if words[0] == "spy_arm":
        return SPY_ARM_TRANSFERS
    if words[0] == "spy_rearm":
        return SPY_ARM_TRANSFERS + SPY_REARM_TRANSFERS
    if words[0] == "spy_read":
        return int(words[2], 16) + 2
    if words[0] == "spy_refused":
        return 4
    if words[0] == "spy_peek":
        return SPY_PEEK_TRANSFERS
    if words[0] == "spy_moving":
        return SPY_ARM_TRANSFERS + 1
    return 1


def lane_mask_words(mask):
    return mask & 0xFFFF, (mask >> 16) & 0xFF


class Scenario:
    def __init__(self, case, variant, length, map_path, seed_extra=0):
        self.case = case
        self.variant = variant
        self.length = length
        self.map = json.loads(Path(map_path).read_text())
        self.map_path = map_path
        self.present = [bool(p) for p in self.map["lane_present"]]
        self.present_mask = sum(1 << lane for lane in range(LANES) if self.present[lane])
        self.rng = random.Random(int(case.get("seed", 1)) * 7919 + (ord(variant) << 8) + seed_extra)

        self.first = int(case.get("compare_from", 100))
        events = case.get("events", 40)
        if isinstance(events, dict):
            events = events[length]
        self.count = int(events)
        self.periods = self.first + self.count + 4
        self.first_xing = int(case.get("first_xing", 1000)) % 3564

        self.ref_lane = int(case.get("ref_lane", 0))
        self.slot_offset = int(case.get("slot_offset", 0))
        self.good_frames = int(case.get("good_frames", 2))
        self.idle_level = int(case.get("idle_level", 0))

        # per-event host state for the model
        self.blank = [n < self.first for n in range(self.periods)]
        self.enable = [self.present_mask] * self.periods
        self.swaps = set()
        self.table_writes = {}
        self.clears = set()
        self.good_frames_at = {}
        self.lane_reset = [[False] * LANES for _ in range(self.periods)]
        self.core_reset = [[] for _ in range(self.periods)]

        # status flags and CRC left free while a lane settles, and the frame structure mode
        self.status_free = [[False] * OUT_LANES for _ in range(self.periods)]
        self.mode = [[MODE_EXACT] * OUT_LANES for _ in range(self.periods)]
        self.unseeded = [n < self.first for n in range(self.periods)]

        self.commands = []
        self.grid_move = None
        self.half_regrid = None
        self.spy_armed = False
        self.spy_end_ps = 0.0
        self.lane_setup()
        self.build_frames()

    # lane timing and contents

    def lane_setup(self):
        timing = self.case.get("lanes", {})
        default_phase = timing.get("phase_ps", "random")
        phases = dict(timing.get("phase", {}))
        for lane, item in self.case.get("eyes", {}).items():
            if "closure" in item:
                phases[int(lane)] = closure_phase(float(item["closure"]), int(item["bits"]))
        drift_ps = float(timing.get("drift_ps", 0))
        drift_events = int(timing.get("drift_events", 400))
        low, high = timing.get("random_words", [0, 16])
        self.phase = []
        self.drift = []
        for lane in range(LANES):
            if lane == self.ref_lane:
                phase = 0.0
            elif lane in phases:
                phase = float(phases[lane])
            elif default_phase == "random":
                phase = self.rng.uniform(low * WORD_PS, high * WORD_PS)
            else:
                phase = float(default_phase)
            if timing.get("right_ps") and lane >= 12:
                phase += float(timing["right_ps"])
            self.phase.append(phase)
            amplitude = 0.0 if lane == self.ref_lane else drift_ps
            self.drift.append((amplitude, drift_events + 3 * lane))

        # frame of period m of a lane lands in event m + shift, at a word offset from the reference
        self.shift = [int(round(phase / EVENT_PS)) for phase in self.phase]
        self.arrival = [int(round((phase - shift * EVENT_PS) / WORD_PS)) + 1
                        for phase, shift in zip(self.phase, self.shift)]
        self.arrival_at = {}

    def energies(self, lane, period=0):
        profile = self.case.get("energy", "mixed")
        if profile == "sums":
            # full scale, random, all zero and random below half scale in turn, by event, so that
            # every sum changes from one event to the next and reaches its largest value
            step = (period + self.shift[lane]) % 4
            if step == 0:
                return [127] * CELLS
            if step == 2:
                return [0] * CELLS
            return [self.rng.randrange(128 if step == 1 else 64) for _ in range(CELLS)]
        if profile == "sparse":
            # few cells a lane, so that most bins keep every nonzero cell and send a zero sum
            return [self.rng.randrange(1, 128) if self.rng.random() < 0.06 else 0 for _ in range(CELLS)]
        result = []
        for _ in range(CELLS):
            draw = self.rng.random()
            if profile == "mixed":
                if draw < 0.25:
                    result.append(0)
                elif draw < 0.55:
                    result.append(self.rng.randrange(1, 8))
                else:
                    result.append(self.rng.randrange(128))
            else:
                result.append(self.rng.randrange(128))
        return result

    def build_frames(self):
        self.nbits = [[FRAME_BITS] * self.periods for _ in range(LANES)]
        self.quiet = [[False] * self.periods for _ in range(LANES)]
        self.errors = [[None] * self.periods for _ in range(LANES)]
        self.frames = [[0] * self.periods for _ in range(LANES)]
        self.xing_skip = [[0] * self.periods for _ in range(LANES)]
        self.counter_reads = []
        self.disturb = {}
        self.dropouts = {}
        self.care_clear = {}
        self.relock = None
        self.marker_cells = {}
        self.marginal = {}
        self.relock_bounds = RELOCK_BOUND_WORDS
        self.blind_heads = []
        self.blind_lanes = []
        self.energy_override = {}
        self.hunt_frames = []

    def xing(self, event):
        return (self.first_xing + 32 * event) % 3564

    def finish_frames(self):
        for lane in range(LANES):
            for m in range(self.periods):
                energies = [0] * CELLS if self.quiet[lane][m] else self.energies(lane, m)
                for cell, value in self.energy_override.get((lane, m), {}).items():
                    energies[cell] = value
                if lane in self.marker_cells and m >= self.marker_cells[lane][0]:
                    first, pattern = self.marker_cells[lane]
                    energies = self.plant_marker(energies, pattern, m - first)
                frame = build_input_frame(self.xing(m + self.xing_skip[lane][m]), energies)
                if self.errors[lane][m]:
                    frame = flip_bits(frame, self.errors[lane][m])
                self.frames[lane][m] = frame

    def plant_marker(self, energies, pattern, step):
        cells = 0
        for energy in energies:
            cells = (cells << 7) | energy
        width = 7 * CELLS
        if pattern == "fixed":
            starts = range(0, width - 7, 8)
        elif pattern == "drift":
            starts = [4 * (step % MARKER_DRIFT_PLACES)]
        else:
            raise ValueError("marker pattern %r not understood" % pattern)
        for start in starts:
            cells = put_bits(cells, start, 8, MARKER_PATTERN, width)
        return [(cells >> (7 * (CELLS - 1 - c))) & 0x7F for c in range(CELLS)]

    # actions

    def event_time(self, event, slot=0.0):
        return START_PS + event * EVENT_PS + slot * CORE_PS

    def read_event(self, land_ps):
        # first event whose READ_START follows a write issued at land_ps; the acknowledge comes
        # within 3 + 4 core cycles of the issue and slot 0 sits within 3 words of the reference lane
        ack_ps = land_ps + 7 * CORE_PS
        for n in range(self.periods):
            read_ps = self.event_time(n, 21)
            if read_ps - 3 * CORE_PS > ack_ps:
                if read_ps - EVENT_PS + 3 * CORE_PS > land_ps:
                    raise ValueError("mask write at %.0f ps is too close to a READ_START" % land_ps)
                return n
        return self.periods

    def at(self, time_ps, text, attached=False):
        # an attached command runs right after the one before it, without a time of its own
        self.commands.append((time_ps, text, attached))

    def write_at(self, land_ps, address, data, response=1):
        self.at(land_ps - WRITE_ISSUE_PS, "write %04x %04x %02x" % (address, data, response))

    def move_grid(self, event, arrival_words, output_words):
        # one move a scenario, every lane inside the window after it; the output is compared
        # output_words later from the event after the move
        arrivals = [self.lane_arrival(lane, event) + arrival_words
                    for lane in range(LANES) if self.present[lane]]
        if min(arrivals) < -EARLY_EDGE_WORDS or max(arrivals) > 24:
            raise ValueError("a lane leaves the arrival window after the grid move")
        if self.grid_move:
            raise ValueError("one grid move per scenario")
        self.grid_move = (event + 1, output_words)

    def set_quiet(self, lane, first, last, status_free=True):
        for m in range(max(first, 0), min(last, self.periods)):
            self.quiet[lane][m] = True
            event = m + self.shift[lane]
            if status_free and 0 <= event < self.periods:
                for j in range(OUT_LANES):
                    self.status_free[event][j] = True

    def action(self, item):
        kind = item["do"]
        event = self.first + int(item["at"]) if "at" in item else 0
        lanes = item.get("lanes", [item["lane"]] if "lane" in item else [])
        lanes = [lane for lane in lanes if self.present[lane]] if item.get("present_only", True) \
            else lanes

        if kind == "bit_error":
            # an error in the marker loses lock, so the relock after it is quiet
            for lane in lanes:
                m = event - self.shift[lane]
                self.errors[lane][m] = list(item["bits"])
                if "settle" in item:
                    self.set_quiet(lane, m + 1, m + 1 + int(item["settle"]))
            return

        if kind == "marker_cells":
            # the marker pattern in the cells of a lane from event at on, and the relock bound
            # that holds for any cell data
            for lane in lanes:
                self.marker_cells[lane] = (event - self.shift[lane], item["pattern"])
            self.relock_bounds = RELOCK_BOUND_ANY_DATA_WORDS
            return

        if kind == "marginal":
            # from event at on, the testbench fails one frame in every of the lane while its delay
            # line is inside the taps, and the relock is held to the bound for such a tap
            low, high = item["taps"]
            for lane in lanes:
                self.marginal[lane] = (event - self.shift[lane], int(item["every"]), int(low), int(high))
            self.relock_bounds = {key: value + 3 * 96 * (self.good_frames - 2)
                                  for key, value in RELOCK_BOUND_MARGINAL_WORDS.items()}
            return

        if kind == "probation_failures":
            # one lane frame from event at on for each entry: a cell bit or a marker bit flipped,
            # or a good frame. The model holds the lane for SCAN_FRAMES frames after the second
            # failure in probation, so the frames are exact up to its relock and in a relock
            # window from there, counted from the first failure against the marginal bound
            lane = self.relock_lane(lanes, item)
            m = event - self.shift[lane]
            for k, name in enumerate(item["frames"]):
                if name != "good":
                    self.errors[lane][m + k] = [{"crc": 200, "marker": 2}[name]]
                if name == "marker":
                    # HUNT searches the rest of the frame, so its cells carry no marker pattern
                    self.energy_override[(lane, m + k)] = dict.fromkeys(range(CELLS), 0)
                    self.hunt_frames.append((lane, m + k))
            self.disturb[lane] = (m, 0.0, 0.0, 0)
            first = event + len(item["frames"]) + SCAN_FRAMES + max(self.good_frames, 1)
            bound = RELOCK_BOUND_MARGINAL_WORDS["phase_jump"] + 3 * 96 * (self.good_frames - 2)
            self.relock_window(lane, first, event, bound)
            return

        if kind == "xing_error":
            # one frame carries a crossing number out of sequence, with a good CRC
            for lane in lanes:
                self.xing_skip[lane][event - self.shift[lane]] = int(item.get("skip", 1))
            return

        if kind == "counters":
            # read back the error counters once they are stable and compare with the model
            names = item.get("counters", ["crc_errors", "window_errors"])
            time_ps = self.event_time(event, 30)
            for lane in lanes:
                for name in names:
                    self.counter_reads.append((time_ps, lane, name))
                    time_ps += TRANSFER_PS
            return

        if kind == "truncate":
            for lane in lanes:
                self.nbits[lane][event - self.shift[lane]] = int(item["bits"])
            return

        if kind == "stop":
            # the lane stops after some bits of one frame, idles and comes back quiet
            idle = int(item.get("events", 4))
            settle = int(item.get("settle", HUNT_SETTLE if idle < 7 else SCAN_SETTLE))
            for lane in lanes:
                m = event - self.shift[lane]
                self.nbits[lane][m] = int(item.get("bits", 200))
                for k in range(m + 1, m + 1 + idle):
                    self.nbits[lane][k] = 0
                self.set_quiet(lane, m + 1 + idle, m + 1 + idle + settle)
            return

        if kind == "idle":
            # lanes carry nothing from event at to event until, then come back quiet
            until = self.first + int(item["until"]) if "until" in item else self.periods
            settle = int(item.get("settle", SCAN_SETTLE))
            for lane in lanes:
                start = max(event - self.shift[lane], 0)
                for k in range(start, until - self.shift[lane]):
                    self.nbits[lane][k] = 0
                self.set_quiet(lane, until - self.shift[lane], until - self.shift[lane] + settle)
            return

        if kind == "quiet":
            for lane in lanes:
                m = event - self.shift[lane]
                self.set_quiet(lane, m, m + int(item["events"]))
            return

        if kind == "enable":
            # the mask is sampled at READ_START; each half is written on its own and takes effect
            # at the first read after its write is acknowledged
            mask = int(str(item["mask"]), 16) & self.present_mask
            before = self.enable[event]
            land = self.event_time(event, -4)
            for address, shift, width in ((REG_LANE_ENABLE_LO, 0, 16), (REG_LANE_ENABLE_HI, 16, 8)):
                part = (mask >> shift) & ((1 << width) - 1)
                if part == (before >> shift) & ((1 << width) - 1):
                    continue
                self.write_at(land, address, part)
                effective = self.read_event(land)
                field = ((1 << width) - 1) << shift
                for n in range(effective, self.periods):
                    self.enable[n] = (self.enable[n] & ~field) | (part << shift)
                land += TRANSFER_PS
            return

        if kind == "table_write":
            land = self.event_time(event, 10)
            writes = item.get("writes")
            if writes is None:
                # entries of the bins that keep the largest share of their cells show up most
                bins = sorted(self.map["bins"], key=lambda b: -b["budget"] / b["size"])[:4]
                writes = []
                for number in range(int(item.get("count", 4))):
                    chosen = bins[number % len(bins)]
                    writes.append([chosen["index"], self.rng.randrange(chosen["size"]),
                                   self.rng.randrange(1 << 13)])
            for number, (bin_index, index, value) in enumerate(writes):
                self.write_at(land + number * TRANSFER_PS, REG_TABLE + 128 * bin_index + index, value)
                self.table_writes.setdefault(event, []).append([bin_index, index, value])
            return

        if kind == "swap":
            # the swap takes effect at the first expansion read (slot 86) after the command, so
            # the command lands half way between the reads of event - 1 and event
            self.write_at(self.event_time(event, 62), REG_COMMAND, CMD_SWAP)
            self.swaps.add(event)
            return

        if kind == "resync":
            # lands at slot 20 of the event before the jump; the last event of the old grid and
            # the first of the new one are blank, and the first is read before it is seeded
            land = self.event_time(event - 1, 20)
            self.write_at(land, REG_COMMAND, CMD_RESYNC)
            self.at(land - WRITE_ISSUE_PS + TRANSFER_PS, "resync_check")
            self.blank[event - 1] = True
            self.blank[event] = True
            self.unseeded[event] = True
            return

        if kind == "grid_move":
            # SLOT_OFFSET moves by k core cycles, then a resync lands at slot 20 of the event before
            # the jump, which loads slot k (48 + k for a negative k), and the output grid moves 2k
            # words earlier. The frame on the wire at the jump (two events back) is cut, so it must
            # come whole or marked. The last event of the old grid and the event after it are not
            # compared, only checked on both grids; the next one is compared at the new position.
            # With k from 1 to 23 the stretched last event reads the next reference frame and seeds
            # the crossing number, so that event is never sent. Every lane must stay inside the
            # window on both grids, so the arrivals seen by the receivers do not change
            step = int(item["offset"])
            offset = self.slot_offset + step
            land = self.event_time(event - 1, 20)
            self.write_at(land - TRANSFER_PS, REG_SLOT_OFFSET, offset & 0x3F)
            self.write_at(land, REG_COMMAND, CMD_RESYNC)
            self.at(land - WRITE_ISSUE_PS + TRANSFER_PS, "resync_check")
            for n in (event - 1, event):
                self.blank[n] = True
                self.unseeded[n] = True
            for j in range(OUT_LANES):
                self.mode[event - 2][j] = MODE_MARKED
                for n in (event - 1, event):
                    self.mode[n][j] = MODE_GRID
            self.move_grid(event, 2 * step, -2 * step)
            return

        if kind == "half_move":
            # REF_LANE moves to a lane that arrives a whole number of crossings from the reference
            # lane, or XING_TRIM goes from the start-up value 0 to 3, and SLOT_OFFSET moves with
            # it, so the new slot zero word lies one word from the old one and only half changes.
            # The resync lands at slot 20 of the event before the jump as in resync, so that event
            # and the next are blank. The frame on the wire at the jump and both blank events are
            # checked as one stream of whole frames, marked frames and zeros, and the next event
            # is compared one word later or earlier
            offset = int(item["offset"])
            before, after = (int(value) for value in item["half"])
            load = int(item.get("load", 0))
            if "trim" in item:
                # a trim of 3 from 0 keeps the rounding and takes 3 words off the rounded arrival
                if int(item["trim"]) != 3:
                    raise ValueError("only a XING_TRIM of 3 after the start-up trim of 0 keeps the rounding")
                setting = (REG_XING_TRIM, 3)
                words = -3
            else:
                lane = int(item["lane"])
                words = (self.phase[lane] - self.phase[self.ref_lane]) / WORD_PS
                if not self.present[lane] or self.drift[lane][0] or abs(words - round(words)) > 1e-6 \
                        or round(words) % 3:
                    raise ValueError("lane %d does not arrive a whole number of crossings from lane %d"
                                     % (lane, self.ref_lane))
                setting = (REG_REF_LANE, lane)
            zero = (before + round(words) - 2 * (offset - self.slot_offset)) % 96
            if {before, after} != {0, 1} or zero % 2 != after or (48 - zero // 2) % 48 != load:
                raise ValueError("SLOT_OFFSET %d with register %04x at %d puts slot zero at word %d, not a load of slot %d from half %d to %d"
                                 % (offset, setting[0], setting[1], zero, load, before, after))

            # A load of slot 1 to 8 (slot zero 2 to 16 words earlier) or 25 to 47 (2 to 46 words
            # later) cuts the frame on the wire, and the read side resumes at the first frame start
            # after it sees regrid low, cleared at the first slot 0 after the cut frame ends. That
            # slot 0 is the first of the new grid for loads 1 to 8 and the second for 25 to 47, and
            # both give the frame of event on the new grid. That frame is blank, because for a load
            # below READ_START it is the stretched last event of the old grid, which was in the
            # pipeline at the jump, and otherwise its crossing number is seeded in its own read.
            # Loads 9 to 24 resume a frame later and are not made
            moved = zero // 2 * 2 if zero < 48 else zero // 2 * 2 - 96
            if 9 <= load <= 24:
                raise ValueError("a load of slot %d resumes the output one event after the move" % load)

            # a word domain in reset does not answer the measure, so the resync waits 255 core cycles
            # for it and arms the jump 6 later; landing at slot 0 five events early arms it near slot 22
            land = self.event_time(event - 6, 0) if item.get("measure_timeout") else self.event_time(event - 1, 20)
            self.at(land - WRITE_ISSUE_PS - 3 * TRANSFER_PS, "read %04x %04x 0080 01" % (REG_STATUS, before << 7))
            self.write_at(land - 2 * TRANSFER_PS, *setting)
            self.write_at(land - TRANSFER_PS, REG_SLOT_OFFSET, offset & 0x3F)
            self.write_at(land, REG_COMMAND, CMD_RESYNC)
            check_ps = land - WRITE_ISSUE_PS + TRANSFER_PS
            self.at(check_ps, "resync_check")
            self.at(check_ps + 1, "read %04x %04x 0080 01" % (REG_STATUS, after << 7), attached=True)
            self.at(check_ps + 2, "half_jump_check %d %d %d %d" % (before, after, round(self.event_time(event - 1, 47)),
                                                                    load), attached=True)
            self.blank[event - 1] = True
            self.blank[event] = True
            self.unseeded[event] = True
            for n in (event - 2, event - 1, event):
                for j in range(OUT_LANES):
                    self.mode[n][j] = MODE_HALF
            if load:
                self.half_regrid = event - self.first
            self.move_grid(event, -moved, moved + after - before)
            return

        if kind == "resync_refused":
            # a resync on a reference lane that is not locked is refused and changes nothing
            lane = int(item["ref_lane"])
            land = self.event_time(event - 1, 20)
            self.write_at(land - TRANSFER_PS, REG_REF_LANE, lane)
            self.write_at(land, REG_COMMAND, CMD_RESYNC)
            self.at(land - WRITE_ISSUE_PS + TRANSFER_PS, "resync_refused_check %d" % self.ref_lane)
            return

        if kind == "core_reset":
            # partition registers answer 8'h02 during the reset, shell registers are served; the
            # model takes the reset slots of every frame window it touches and decides which
            # events are blank and which frame is cut and sent with its CRC complemented
            length = int(item.get("events", 3))
            slot = int(item.get("slot", 5))
            assert_ps = self.event_time(event, slot)
            release_ps = self.event_time(event + length, 5)
            self.at(assert_ps - WRITE_ISSUE_PS, "reset 1")
            self.at(assert_ps - WRITE_ISSUE_PS + TRANSFER_PS, "read 0000 0000 0000 02")
            self.at(release_ps - WRITE_ISSUE_PS, "reset_release 1")
            first = slot + CORE_RESET_DELAY
            last = 48 * length + 5 + CORE_RESET_DELAY - 1
            for n in range(max(event - 3, 0), min(event + length + 1, self.periods)):
                shift = 48 * (event - n)
                if first + shift <= FRAME_LAST_SLOT and last + shift >= 0:
                    self.core_reset[n].append([max(first + shift, 0), min(last + shift, FRAME_LAST_SLOT)])
            return

        if kind == "word_reset":
            side = item["side"]
            bit = 2 if side == "left" else 4
            length = int(item.get("events", 3))
            settle = int(item.get("settle", SCAN_SETTLE))
            assert_ps = self.event_time(event, 5)
            release_ps = self.event_time(event + length, 5)
            in_lanes = [lane for lane in (range(0, 12) if side == "left" else range(12, 24))
                        if self.present[lane]]
            locked = sum(1 << lane for lane in in_lanes)
            self.at(assert_ps - WRITE_ISSUE_PS, "reset %d" % bit)
            self.at(assert_ps - WRITE_ISSUE_PS + TRANSFER_PS,
                    "read 000c 0000 %04x 01" % (locked & 0xFFFF))
            if "first_word" in item:
                self.at(release_ps - RELEASE_TIMED_LEAD_PS, "release_timed word 7f01 %d %06x %d" % (
                    int(item["first_word"]), locked, int(round(release_ps))))
            else:
                self.at(release_ps - WRITE_ISSUE_PS, "reset_release %d" % bit)
            for lane in in_lanes:
                first = event - 1 - self.shift[lane]
                self.set_quiet(lane, first, event + length + settle - self.shift[lane])
                for n in range(event, event + length + 1):
                    self.lane_reset[n][lane] = True
            # the output lanes of the domain keep sending whole frames through the reset
            return

        if kind == "lane_reset":
            length = int(item.get("events", 3))
            settle = int(item.get("settle", SCAN_SETTLE))
            mask = sum(1 << lane for lane in lanes)
            low, high = lane_mask_words(mask)
            assert_ps = self.event_time(event, 5)
            release_ps = self.event_time(event + length, 5)
            if "first_word" in item and low and high:
                raise ValueError("a timed lane reset release takes lanes of one LANE_RESET register")
            for address, part in ((REG_LANE_RESET_HI, high), (REG_LANE_RESET_LO, low)):
                if part:
                    self.write_at(assert_ps, address, part)
                    if "first_word" in item:
                        self.at(release_ps - RELEASE_TIMED_LEAD_PS, "release_timed lane %04x %d %06x %d" % (
                            address, int(item["first_word"]), mask, int(round(release_ps))))
                    else:
                        self.write_at(release_ps, address, 0)
                    assert_ps -= TRANSFER_PS
                    release_ps -= TRANSFER_PS
            for lane in lanes:
                self.set_quiet(lane, event - 2 - self.shift[lane],
                               event + length + settle - self.shift[lane])
                for n in range(event, event + length + 1):
                    self.lane_reset[n][lane] = True
            return

        if kind == "retime":
            # move lanes to exact words of the window, from one measure after the start-up resync;
            # the measure and read-back take about 3 events per register access
            targets = {int(lane): int(word) for lane, word in item["words"].items()}
            settle = int(item.get("settle", HUNT_SETTLE))
            delay = 3 * (3 + len(targets)) + 2
            self.at(self.event_time(event, 30), "retime %d %s" % (
                len(targets), " ".join("%d %d" % pair for pair in sorted(targets.items()))))
            for lane, word in targets.items():
                m = event - self.shift[lane]
                self.set_quiet(lane, m, m + delay + settle)
                self.arrival_at[(lane, event + delay)] = word
            return

        if kind == "measure":
            mask = sum(1 << int(lane) for lane in item.get("expect", {}))
            self.at(self.event_time(event, 30), "measure %06x" % mask)
            for lane, word in sorted(item.get("expect", {}).items()):
                self.at(self.event_time(event, 30) + 1, "expect_arrival %d %d" % (int(lane), int(word)),
                        attached=True)
            return

        if kind == "good_frames":
            value = int(item["value"])
            self.write_at(self.event_time(event, -10), REG_GOOD_FRAMES, value)
            self.good_frames_at[event] = value
            return

        if kind == "clear_counters":
            # the model clears before the event; slot (core cycles from the event's start) puts the
            # command between the reports that the model gives to the events on either side of it
            self.write_at(self.event_time(event, float(item.get("slot", -10))), REG_COMMAND, CMD_CLEAR)
            self.clears.add(event)
            return

        if kind == "spi_first_edge":
            self.at(self.event_time(event, 30), "spi_first_edge")
            return

        if kind == "read":
            self.at(self.event_time(event, float(item.get("slot", 30))),
                    "read %04x %04x %04x %02x" % (int(item["address"]), int(item.get("value", 0)),
                                                  int(item.get("mask", 0)), int(item.get("response", 1))))
            return

        if kind == "phase_jump":
            # a cable glitch: the line idles for the first bits of a frame and the lane comes back
            # with its phase moved; the lane can carry edge jitter for the whole run
            lane = self.relock_lane(lanes, item)
            step = float(item.get("bits", 0.5))
            jitter = float(item.get("jitter_ps", 0))
            # the testbench drops an edge that would come before the one it follows
            if step < 0 or jitter >= BIT_PS / 4:
                raise ValueError("phase_jump needs a step of 0 bits or more and jitter below a quarter bit")
            m = event - self.shift[lane]
            if "step_bit" in item:
                # a step inside frame m: the lane stays delivered in that event, where only the
                # bins fed by its cells from the step on are left free, and the relock counts from
                # the first bit of the next frame, whose marker the receiver misses
                step_bit = int(item["step_bit"])
                if item.get("dropout") or not 20 < step_bit < FRAME_BITS:
                    raise ValueError("a step inside a frame needs a step bit after the marker and no dropout")
                self.disturb[lane] = (m + 1, step * BIT_PS, jitter, step_bit - FRAME_BITS)
                self.clear_lane_cells(event, lane, step_bit - 1)
                self.relock_window(lane, event + 1, event + 1, self.relock_bounds[kind])
                return
            self.disturb[lane] = (m, step * BIT_PS, jitter, 0)
            if item.get("dropout"):
                self.dropouts[(lane, m)] = int(item["dropout"])
            self.relock_window(lane, event, event, self.relock_bounds[kind])
            return

        if kind == "lane_reset_relock":
            # LANE_RESET of one lane, released at a given word of the lane's own frame; the lane
            # keeps sending traffic and must come back within the relock bound
            lane = self.relock_lane(lanes, item)
            length = int(item.get("events", 3))
            low, high = lane_mask_words(1 << lane)
            address, part = (REG_LANE_RESET_LO, low) if low else (REG_LANE_RESET_HI, high)
            release_event = event + length
            release_ps = (self.event_time(release_event - self.shift[lane]) + self.phase[lane]
                          + float(item.get("release_word", 0)) * WORD_PS)
            self.write_at(self.event_time(event, 5), address, part)
            self.write_at(release_ps, address, 0)
            # the reset masks from the cycle it is set, inside the reads of the event before
            self.set_quiet(lane, event - 1 - self.shift[lane], event - self.shift[lane])
            for n in range(event, release_event + 1):
                self.lane_reset[n][lane] = True
            if item.get("jitter_ps"):
                self.disturb[lane] = (-1, 0.0, float(item["jitter_ps"]), 0)
            self.relock_window(lane, event, release_event, self.relock_bounds[kind])
            return

        if kind == "blind_head":
            # the first 60 bits of one output lane's frame in the event, the part that a resume
            # in the middle of the frame replaces with zeros, are made a multiple of the CRC
            # polynomial, so such a partial frame would pass the CRC downstream
            if self.blind_heads:
                raise ValueError("one blind head per scenario, it sets the crossing numbers")
            self.blind_heads.append((event, item["side"]))
            return

        if kind == "spy":
            self.spy_capture(item, event)
            return

        if kind == "spy_refused":
            self.spy_refused(event)
            return

        raise ValueError("unknown action %r" % kind)

    def relock_lane(self, lanes, item):
        if len(lanes) != 1:
            raise ValueError("%s needs one present lane, got %r" % (item["do"], item.get("lane")))
        return lanes[0]

    def clear_lane_cells(self, event, lane, first_bit):
        # leave free the fields of every bin that takes a cell of the lane with a bit at or after
        # first_bit, and the status flags, in the output frames of the event
        first_cell = max(0, -(-(first_bit - 26) // 7))
        bins = {entry["index"] for entry in self.map["bins"]
                for cell in entry["cells"] if cell["lane"] == lane and cell["cell"] >= first_cell}
        payload = self.map.get("lane_payload_bits", 352)
        for field in self.map["fields"]:
            if field["bin"] not in bins:
                continue
            for c in range(field["offset"], field["offset"] + field["width"]):
                j, position = c // payload, 16 + c % payload
                self.care_clear[(event, j)] = self.care_clear.get((event, j), 0) | 1 << (FRAME_BITS - 1 - position)
        for j in range(OUT_LANES):
            self.status_free[event][j] = True

    def relock_window(self, lane, first, start, bound):
        # from the disturbance to the bound after the clean signal starts, plus the read of the
        # first delivered frame
        if self.relock is not None:
            raise ValueError("one relocking lane per scenario")
        if lane == self.ref_lane:
            raise ValueError("the reference lane cannot relock in traffic")
        bound = int(self.case.get("relock_bound", bound))
        last = start + -(-bound // 96) + 3
        if last >= self.first + self.count:
            raise ValueError("the relock window ends after the last compared event")
        self.relock = (lane, first, last, bound)
        for n in range(first, last + 1):
            for j in range(OUT_LANES):
                self.mode[n][j] = MODE_RELOCK

    # spy captures

    def spy_chunks(self, item):
        # (pointer, count) reads; the short form reads the first and last 16 words of every group,
        # running from the end of one group into the next
        read = item.get("read", "ends")
        if isinstance(read, dict):
            read = read[self.length]
        if read == "all":
            return [(0, SPY_GROUPS * SPY_WORDS)]
        if read == "none":
            return []
        if read != "ends":
            raise ValueError("spy read %r not understood" % read)
        chunks = [(0, 16)]
        for group in range(SPY_GROUPS - 1):
            chunks.append((group * SPY_WORDS + SPY_WORDS - 16, 32))
        chunks.append(((SPY_GROUPS - 1) * SPY_WORDS + SPY_WORDS - 16, 16))
        return chunks

    def spy_capture(self, item, event):
        # armed at slot 10 in traffic, or inside a word domain reset once the delay lines of the
        # side have walked to tap 0 (two words a tap, at most 127 taps)
        absent = sum(1 << lane for lane in range(LANES) if not self.present[lane])
        zero_taps = absent
        arm_ps = self.event_time(event, 10)
        side = item.get("reset")
        if side:
            bit = 2 if side == "left" else 4
            zero_taps |= 0x000FFF if side == "left" else 0xFFF000
            assert_ps = self.event_time(event, 5)
            self.at(assert_ps - WRITE_ISSUE_PS, "reset %d" % bit)
            arm_ps = assert_ps + 3.5 * EVENT_PS
            # the output frames from the one on the wire at the reset are not compared
            for n in range(event - 2, self.first + self.count):
                for j in range(OUT_LANES):
                    self.mode[n][j] = MODE_FREE
        time_ps = arm_ps - WRITE_ISSUE_PS
        # a re-armed capture carries the count of later arming writes above the first-arming flag
        again = int(item.get("rearm", 0))
        command = "spy_rearm" if again else "spy_arm"
        flags = int(not self.spy_armed) | again << 1 | int(item.get("spacing_cycles", 0)) << 8
        moving = item.get("moving")
        if moving:
            # the arming write and a cut-short reset of one word domain right after it, so that the
            # delay lines of that side walk toward tap 0 during the capture; the frames from the
            # one on the wire at the reset are not compared, and the reset is released afterwards
            bit = 2 if moving == "left" else 4
            command = "spy_moving"
            flags = int(not self.spy_armed) | bit << 8
            n = int((time_ps + WRITE_ISSUE_PS - START_PS) // EVENT_PS)
            for k in range(n - 2, self.first + self.count):
                for j in range(OUT_LANES):
                    self.mode[k][j] = MODE_FREE
        if item.get("peek"):
            # a SPY_DATA read of one word while the capture runs, after an earlier capture
            if not self.spy_armed or again:
                raise ValueError("a read during a capture needs an earlier capture and no re-arm")
            peek = item["peek"]
            command = "spy_peek"
            flags = int(peek["group"]) * SPY_WORDS + int(peek["word"]) | {"old": 0, "new": 1}[peek["holds"]] << 16
        self.at(time_ps, "%s %x %06x" % (command, flags, zero_taps))
        self.spy_armed = True
        time_ps += transfers(command) * TRANSFER_PS
        if side or moving:
            self.at(time_ps, "reset_release %d" % bit)
            time_ps += 2 * TRANSFER_PS
        chunks = self.spy_chunks(item)
        for pointer, count in chunks:
            self.at(time_ps, "spy_read %03x %x" % (pointer, count))
            time_ps += (count + 2) * TRANSFER_PS
        if chunks:
            self.at(time_ps - 1, "spy_check %06x %d" % (absent, int(bool(moving))), attached=True)
        self.spy_end_ps = max(self.spy_end_ps, time_ps)

    def spy_refused(self, event):
        # the last two words of group 5, then the pointer runs into group 6, and group 7 is written
        last = SPY_GROUPS * SPY_WORDS
        time_ps = self.event_time(event, 10) - WRITE_ISSUE_PS
        self.at(time_ps, "spy_read %03x 2" % (last - 2))
        time_ps += 4 * TRANSFER_PS
        self.at(time_ps, "spy_refused %03x 0" % last)
        time_ps += 4 * TRANSFER_PS
        self.at(time_ps, "spy_refused 7ff 1")
        self.spy_end_ps = max(self.spy_end_ps, time_ps + 4 * TRANSFER_PS)

    # model scenario

    def lane_arrival(self, lane, event):
        word = self.arrival[lane]
        for (retimed, start), value in self.arrival_at.items():
            if retimed == lane and event >= start:
                word = value
        return word

    def model_events(self):
        events = []
        for n in range(self.periods):
            lanes = []
            for lane in range(LANES):
                m = n - self.shift[lane]
                if not self.present[lane] or m < 0 or m >= self.periods or self.nbits[lane][m] == 0:
                    lanes.append({"window": None, "reset": self.lane_reset[n][lane]})
                    continue
                frame = self.frames[lane][m]
                if self.nbits[lane][m] < FRAME_BITS:
                    frame = truncate_frame(frame, self.nbits[lane][m], self.idle_level)
                lanes.append({"window": frame_hex(frame), "arrival": self.lane_arrival(lane, n),
                              "reset": self.lane_reset[n][lane]})
            item = {"slot_xing": self.xing(n), "xing_valid": not self.unseeded[n], "blank": self.blank[n],
                    "host_enable": "%06x" % self.enable[n], "lanes": lanes}
            if n in self.swaps:
                item["swap"] = True
            if n in self.table_writes:
                item["table_writes"] = self.table_writes[n]
            if n in self.clears:
                item["clear_counters"] = True
            if n in self.good_frames_at:
                item["good_frames"] = self.good_frames_at[n]
            if self.core_reset[n]:
                item["core_reset"] = self.core_reset[n]
            events.append(item)
        return {"good_frames": self.good_frames, "bank": 0, "events": events}

    def build(self, out):
        out.mkdir(parents=True, exist_ok=True)
        for item in self.case.get("actions", []):
            if item.get("variants") and self.variant not in item["variants"]:
                continue
            self.action(item)
        draws = self.rng.getstate()
        self.finish_frames()
        for lane, m in self.hunt_frames:
            stream = self.frames[lane][m] << 8 | self.frames[lane][m + 1] >> (FRAME_BITS - 8)
            if any(stream >> (FRAME_BITS - start) & 0xFF == MARKER_PATTERN for start in range(1, FRAME_BITS)):
                raise ValueError("lane %d frame %d carries a marker pattern that HUNT would track" % (lane, m))
        if self.blind_heads:
            self.make_blind_heads()
            self.rng.setstate(draws)
            self.finish_frames()
        for (lane, m), bits in self.dropouts.items():
            idle = ((1 << bits) - 1) if self.idle_level else 0
            self.frames[lane][m] = put_bits(self.frames[lane][m], 0, bits, idle)
        layout = self.case.get("layout")
        if layout and self.map.get("field_layout") != layout:
            raise ValueError("the case needs the %s layout, the map has %s"
                             % (layout, self.map.get("field_layout")))
        if self.case.get("sums_change"):
            self.check_sums_change()
        if self.case.get("sums_all_kept"):
            self.check_sums_all_kept()

        scenario = self.model_events()
        plant = self.case.get("plant")
        if plant:
            # the model is shown a cell energy that the lane never sends, so the compare must
            # report that event; the energy is pushed to the other end of the range to be kept
            n = self.first + int(plant["at"])
            lane = int(plant["lane"])
            position = 20 + 7 * int(plant["cell"])
            window = int(scenario["events"][n]["lanes"][lane]["window"], 16)
            energy = (window >> (FRAME_BITS - position - 7)) & 0x7F
            window ^= (energy ^ (0 if energy >= 64 else 127)) << (FRAME_BITS - position - 7)
            body = (window >> 16) & ((1 << 360) - 1)
            window = (window >> 16) << 16 | crc16_bits(body, 360)
            honest = run_model(self.map_path, scenario)[n].frames
            scenario["events"][n]["lanes"][lane]["window"] = frame_hex(window)
            if run_model(self.map_path, scenario)[n].frames == honest:
                raise ValueError("the planted cell does not change the output of event %d" % n)
        (out / "model_scenario.json").write_text(json.dumps(scenario) + "\n")
        outputs = run_model(self.map_path, scenario)
        for n, j in self.blind_lanes:
            frame = outputs[n].frames[j]
            resumed = frame & ((1 << (FRAME_BITS - BLIND_BITS)) - 1)
            if resumed == frame or crc16_bits(resumed >> 16, FRAME_BITS - 16) != frame & 0xFFFF:
                raise ValueError("output lane %d of event %d would not pass its CRC without its head" % (j, n))
        expected = {}
        with open(out / "model_frames.txt", "w") as handle:
            for n, output in enumerate(outputs):
                for j, frame in enumerate(output.frames):
                    expected[(n, j)] = frame_hex(frame)
                    handle.write("%d %d %s\n" % (n, j, expected[(n, j)]))
        with open(out / "model_counters.txt", "w") as handle:
            for n, output in enumerate(outputs):
                for lane, counters in enumerate(output.counters):
                    handle.write("%d %d %d %d %d %d %d\n" % (
                        n, lane, counters["crc_errors"], counters["lock_losses"],
                        counters["window_errors"], counters["masked_events"], int(output.locked[lane])))

        # counter reads against the model, taken where the model count has been still for a while
        counters = {}
        for line in (out / "model_counters.txt").read_text().split("\n"):
            if line.strip():
                fields = [int(x) for x in line.split()]
                counters[(fields[0], fields[1])] = dict(zip(COUNTER_NAMES, fields[2:6]))
        for time_ps, lane, name in self.counter_reads:
            n = int((time_ps - START_PS) // EVENT_PS)
            # a counter that still moves is checked against the model's range around the read
            low = counters[(max(n - 3, 0), lane)][name]
            high = counters[(min(n + 3, self.periods - 1), lane)][name]
            self.at(time_ps, "read_range %04x %d %d" % (COUNTER_BASE[name] + lane, low, high))

        # lane frames, lane-major, one 384-bit frame per line
        with open(out / "frames.hex", "w") as handle:
            for lane in range(LANES):
                for m in range(self.periods):
                    handle.write(frame_hex(self.frames[lane][m]) + "\n")
        with open(out / "nbits.hex", "w") as handle:
            for lane in range(LANES):
                for m in range(self.periods):
                    handle.write("%03x\n" % self.nbits[lane][m])
        with open(out / "lanes.txt", "w") as handle:
            for lane in range(LANES):
                amplitude, period = self.drift[lane]
                handle.write("%d %d %d %d\n" % (lane, int(round(self.phase[lane])),
                                                int(round(amplitude)), period))

        if any(self.status_free[self.first]) or any(self.mode[self.first]):
            raise ValueError("the first compared event fixes the delineation and must be compared in full")

        # expected output frames and their compare masks, event-major from the first compared
        full = (1 << FRAME_BITS) - 1
        status_free = 0
        for position in list(STATUS_FLAGS_BITS) + list(CRC_BITS):
            status_free |= 1 << (FRAME_BITS - 1 - position)
        with open(out / "expect.hex", "w") as frames, open(out / "care.hex", "w") as care, \
                open(out / "mode.hex", "w") as mode:
            for n in range(self.first, self.first + self.count):
                for j in range(OUT_LANES):
                    frames.write(expected[(n, j)] + "\n")
                    bits = full & ~status_free if self.status_free[n][j] else full
                    care.write(frame_hex(bits & ~self.care_clear.get((n, j), 0)) + "\n")
                    mode.write("%x\n" % self.mode[n][j])

        # frames with the relocking lane masked in its window, and the lane's phase step and jitter
        if self.relock:
            lane, first, last, bound = self.relock
            masked = copy.deepcopy(scenario)
            for n in range(first, last + 1):
                masked["events"][n]["lanes"][lane] = {"window": None, "reset": self.lane_reset[n][lane]}
            masked_outputs = run_model(self.map_path, masked)
            with open(out / "expect_masked.hex", "w") as handle:
                for n in range(self.first, self.first + self.count):
                    for j in range(OUT_LANES):
                        handle.write(frame_hex(masked_outputs[n].frames[j]) + "\n")
        if self.disturb:
            with open(out / "disturb.txt", "w") as handle:
                for lane, (period, step_ps, jitter, step_bit) in sorted(self.disturb.items()):
                    handle.write("%d %d %d %d %d\n" % (lane, period, int(round(step_ps)), int(round(jitter)),
                                                         step_bit))

        if self.marginal:
            with open(out / "marginal.txt", "w") as handle:
                for lane, (period, every, low, high) in sorted(self.marginal.items()):
                    handle.write("%d %d %d %d %d\n" % (lane, period, every, low, high))
        elif (out / "marginal.txt").exists():
            (out / "marginal.txt").unlink()

        # eye scan results expected at the start-up lock: the lane's tap and the top of its best run
        eyes = self.case.get("eyes", {})
        if eyes:
            with open(out / "eyes.txt", "w") as handle:
                for lane, item in sorted(eyes.items()):
                    if not self.present[int(lane)]:
                        raise ValueError("eye of lane %d, which variant %s does not have" % (lane, self.variant))
                    low, high = eye_taps(float(item["closure"]))[1] if "closure" in item else item["tap"]
                    handle.write("%d %d %d %d\n" % (int(lane), int(low), int(high), int(item.get("run_high", -1))))
        elif (out / "eyes.txt").exists():
            (out / "eyes.txt").unlink()

        # host commands in time order after the start-up
        lines = ["startup %d %d %04x %04x" % ((self.ref_lane, self.slot_offset & 0x3F)
                                              + lane_mask_words(self.startup_lanes()))]
        if "power_on_access" in self.case:
            lines.insert(0, "power_on_access %d" % int(self.case["power_on_access"]))
        port = self.case.get("power_on_port")
        if port:
            lines.insert(0, "power_on_port %04x %04x %03x %d" % (
                int(port["read"]) << 15 | int(port["address"]), int(port["data"]),
                int(port.get("hold", 0)) << 8 | int(port["response"]), int(port.get("offset", 0))))
        if self.good_frames != 2:
            lines.append("write %04x %04x 01" % (REG_GOOD_FRAMES, self.good_frames))
        lines.append("write %04x %04x 01" % (REG_COMMAND, CMD_CLEAR))
        busy_until = None
        for time_ps, text, attached in sorted(self.commands, key=lambda item: item[0]):
            if attached:
                lines.append(text)
                continue
            if busy_until is not None and time_ps < busy_until - 1:
                raise ValueError("host command at event %.2f overlaps the one before: %s"
                                 % ((time_ps - START_PS) / EVENT_PS, text))
            lines.append("at_ps %d" % int(round(time_ps)))
            lines.append(text)
            busy_until = time_ps + transfers(text) * TRANSFER_PS
        lines.append("finish")
        (out / "commands.txt").write_text("\n".join(lines) + "\n")

        plusargs = {
            "periods": self.periods, "first": self.first, "events": self.count,
            "start_ps": int(round(START_PS)), "idle": self.idle_level,
            "variant": 0 if self.variant == "a" else 1,
            "ref_lane": self.ref_lane,
        }
        if self.spy_end_ps:
            spare = int((self.spy_end_ps - START_PS) / EVENT_PS) - self.periods + 20
            plusargs["watchdog_events"] = max(40, spare)
        shift = float(self.case.get("input_shift_ps", 0))
        if shift:
            # every lane moves against the reference, and the latency is counted from the unmoved
            # position of the reference lane
            plusargs["start_ps"] = int(round(START_PS + shift))
            plusargs["input_shift_ps"] = int(round(shift))
        power_on = self.case.get("power_on")
        if power_on:
            if power_on.get("outcome") != "refused":
                raise ValueError("power_on outcome %r not understood" % power_on.get("outcome"))
            plusargs["refused_clock_status"] = int(power_on["clock_status"])
            plusargs["refused_phase_status"] = int(power_on["phase_status"])
        if self.grid_move:
            plusargs["grid_event"] = self.grid_move[0] - self.first
            plusargs["grid_words"] = self.grid_move[1]
        if self.half_regrid is not None:
            plusargs["half_regrid"] = self.half_regrid
        if self.relock:
            plusargs["relock_lane"] = self.relock[0]
            plusargs["relock_bound"] = self.relock[3]
        early = self.case.get("early_edge")
        if early:
            lane = int(early["lane"])
            n = self.first + int(early["at"])
            if self.lane_arrival(lane, n) != -EARLY_EDGE_WORDS:
                raise ValueError("lane %d is not at the early window edge in event %d" % (lane, n))
            plusargs.update({"early_lane": lane, "early_event": n - self.first,
                             "early_period": n - self.shift[lane],
                             "early_latency0": int(early["latency"][0]),
                             "early_latency1": int(early["latency"][1])})
        (out / "plusargs.txt").write_text(" ".join("+%s=%d" % item for item in plusargs.items()) + "\n")
        info = {"case": self.case.get("name"), "variant": self.variant, "length": self.length,
                "first": self.first, "events": self.count, "periods": self.periods,
                "ref_lane": self.ref_lane, "slot_offset": self.slot_offset,
                "latency_group": self.case.get("latency_group", "ref0")}
        (out / "info.json").write_text(json.dumps(info, indent=1) + "\n")

    def discarded_sums(self, n):
        # each bin's total energy less its kept energy, from the lane frames and the map alone
        energy = {}
        for lane in range(LANES):
            m = n - self.shift[lane]
            enabled = self.present[lane] and (self.enable[n] >> lane) & 1
            sending = 0 <= m < self.periods and self.nbits[lane][m] == FRAME_BITS
            for cell in range(CELLS):
                value = 0
                if enabled and sending:
                    value = (self.frames[lane][m] >> (FRAME_BITS - 27 - 7 * cell)) & 0x7F
                energy[(lane, cell)] = value
        sums = []
        for b in self.map["bins"]:
            values = sorted((energy[(c["lane"], c["cell"])] for c in b["cells"]), reverse=True)
            sums.append(sum(values[b["budget"]:]))
        return sums

    def check_sums_change(self):
        # every bin that drops cells must change its sum from each compared event to the next,
        # and every bin must reach its full-scale sum
        previous = None
        peak = [0] * len(self.map["bins"])
        for n in range(self.first, self.first + self.count):
            sums = self.discarded_sums(n)
            peak = [max(a, b) for a, b in zip(peak, sums)]
            if previous:
                same = [b["index"] for b, old, new in zip(self.map["bins"], previous, sums)
                        if b["budget"] < b["size"] and old == new]
                if same:
                    raise ValueError("bins %s have the same sum in events %d and %d" % (same, n - 1, n))
            previous = sums
        short = [b["index"] for b, value in zip(self.map["bins"], peak)
                 if value != 127 * (b["size"] - b["budget"])]
        if short:
            raise ValueError("bins %s never reach their full-scale sum" % short)

    def make_blind_heads(self):
        # the head of one output lane of the side shows two ranks of one bin whose cells the event
        # delivers: the upper one and every rank above it at full scale, the lower one at a lower
        # energy, and zeros elsewhere. The crossing number and the cells are chosen so that the
        # head is a multiple of the CRC polynomial
        outputs = run_model(self.map_path, self.model_events())
        payload = self.map.get("lane_payload_bits", 352)
        head = BLIND_BITS - 16
        mask = (1 << head) - 1

        def syndrome(word, offset):
            shift = head - 20 - offset
            placed = (word << shift if shift >= 0 else word >> -shift) & mask
            return crc16_bits(placed, BLIND_BITS, init=0)

        def search(n, j, status, delivered):
            low = j * payload
            inside = [f for f in self.map["fields"]
                      if f["offset"] < low + head and f["offset"] + f["width"] > low]
            for chosen in inside:
                entry = self.map["bins"][chosen["bin"]]
                ranks = {f["rank"]: f["offset"] - low for f in self.map["fields"]
                         if f["kind"] == "cell" and f["bin"] == chosen["bin"]}
                upper = min(f["rank"] for f in inside if f["kind"] == "cell" and f["bin"] == chosen["bin"])
                if chosen["kind"] != "cell" or chosen["rank"] != upper or upper + 2 > entry["budget"]:
                    continue
                cells = sorted((c for c in entry["cells"] if delivered[c["lane"]]), key=lambda c: c["local_id"])
                if len(cells) < upper + 2:
                    continue
                # ranks above the upper one take the cells of lowest local identifier
                fillers = cells[:upper]
                rest = cells[upper:]
                energies = {syndrome(e << 13, ranks[upper + 1]): e for e in range(1, 127)}
                top = [syndrome(127 << 13 | c["global_address"], ranks[upper]) for c in rest]
                second = [syndrome(c["global_address"], ranks[upper + 1]) for c in rest]
                for k in range(3564):
                    xing = (self.xing(n) + k) % 3564
                    header = crc16_bits(((xing << 4) | status) << head, BLIND_BITS, init=0)
                    for a in range(len(rest)):
                        for b in range(len(rest)):
                            e = energies.get(header ^ top[a] ^ second[b]) if a != b else None
                            if e:
                                values = {id(c): 127 for c in fillers}
                                values[id(rest[a])] = 127
                                values[id(rest[b])] = e
                                return inside, values, xing
            return None

        self.blind_lanes = []
        for n, side in self.blind_heads:
            for j in (range(0, 8) if side == "left" else range(8, 16)):
                found = search(n, j, outputs[n].status, outputs[n].delivered)
                if found:
                    break
            if not found:
                raise ValueError("no blind head on the %s side in event %d" % (side, n))
            inside, values, xing = found
            self.first_xing = (xing - 32 * n) % 3564
            for f in inside:
                for cell in self.map["bins"][f["bin"]]["cells"]:
                    m = n - self.shift[cell["lane"]]
                    self.energy_override.setdefault((cell["lane"], m), {})[cell["cell"]] = values.get(id(cell), 0)
            self.blind_lanes.append((n, j))

    def check_sums_all_kept(self):
        # every bin must, in some compared event, keep all of its nonzero cells, at least one
        kept = set()
        for n in range(self.first, self.first + self.count):
            sums = self.discarded_sums(n)
            for b, value in zip(self.map["bins"], sums):
                nonzero = 0
                for c in b["cells"]:
                    m = n - self.shift[c["lane"]]
                    if 0 <= m < self.periods and self.nbits[c["lane"]][m] == FRAME_BITS \
                            and (self.enable[n] >> c["lane"]) & 1:
                        nonzero += (self.frames[c["lane"]][m] >> (FRAME_BITS - 27 - 7 * c["cell"])) & 0x7F != 0
                if value == 0 and 0 < nonzero <= b["budget"]:
                    kept.add(b["index"])
        missing = [b["index"] for b in self.map["bins"] if b["index"] not in kept]
        if missing:
            raise ValueError("bins %s never keep all of their nonzero cells" % missing)

    def startup_lanes(self):
        # lanes that must be locked before the start-up resync: present and sending at the start
        mask = 0
        for lane in range(LANES):
            if self.present[lane] and self.nbits[lane][0] and not self.quiet[lane][0] \
                    and lane not in self.case.get("unlocked_at_start", []):
                mask |= 1 << lane
        return mask


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("case")
    parser.add_argument("--variant", choices="ab", required=True)
    parser.add_argument("--length", choices=("ci", "long"), default="ci")
    parser.add_argument("--map")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args(argv)

    case = yaml.safe_load(Path(args.case).read_text())
    case.setdefault("name", Path(args.case).stem)
    map_path = args.map or str(ROOT / "maps" / ("variant_%s.json" % args.variant))
    Scenario(case, args.variant, args.length, map_path).build(Path(args.output).resolve())
    return 0


if __name__ == "__main__":
    sys.exit(main())
