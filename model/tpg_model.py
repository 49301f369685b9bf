import json
from dataclasses import dataclass, field

from .crc import CCITT_POLY, crc16_ccitt_false
from .frames import (ADDRESS_BITS, CELLS, CELL_WORD_BITS, CONTAINER_BITS, ENERGY_BITS,
                     LANE_PAYLOAD_BITS, OUT_LANES, OUT_PAYLOAD, STATUS_BANK, STATUS_BLANK,
                     STATUS_CRC_ERROR, STATUS_LANE_MASKED, build_input_frame, build_output_frame,
                     cut_output_frame, next_xing, parse_input_frame)

__all__ = ["crc16_ccitt_false", "build_input_frame", "load_map", "TpgMap", "Bin", "Field",
           "LaneInput", "EventInput", "EventOutput", "LaneEntry", "Receiver", "Model",
           "cell_key", "core_reset_effect", "key_energy", "key_local_id", "SCAN_FRAMES"]

NUM_LANES = 24
TABLE_DEPTH = 128
LOCAL_ID_BITS = 7
KEY_BITS = ENERGY_BITS + LOCAL_ID_BITS
SUM_BITS = 14
LAYOUTS = ("cells", "cells_and_sums")
COUNTER_MAX = 0xFFFF
GOOD_FRAMES_DEFAULT = 2

# arrival window in words around word 0 (2 core cycles early, 12 late)
WINDOW_FIRST = -4
WINDOW_LAST = 24
EVENT_WORDS = 96

# frame builder slots, counted from slot 0 of the event: the header leaves in slots 88 and 89,
# payload byte p in slot 90 + p and the CRC in slots 134 and 135
OUT_START = 88
PAYLOAD_START = OUT_START + 2
PAYLOAD_BYTES = LANE_PAYLOAD_BITS // 8

SCAN = "SCAN"
HUNT = "HUNT"
PROBATION = "PROBATION"
LOCKED = "LOCKED"

# a rescan from probation judges at least 19 taps (acquisition, 16 sweep taps and 2 on the upper
# edge), each in a phase window of its own, so HUNT can take no frame before the 20th after the
# failed one
SCAN_FRAMES = 19
# HUNT frames without success, the frame whose marker was missed included, before the time-out
HUNT_FRAMES = 8


def cell_key(energy, local_id):
    return energy << LOCAL_ID_BITS | (~local_id & ((1 << LOCAL_ID_BITS) - 1))


def key_energy(key):
    return key >> LOCAL_ID_BITS


def key_local_id(key):
    return ~key & ((1 << LOCAL_ID_BITS) - 1)


@dataclass
class Cell:
    local_id: int
    lane: int
    cell: int
    global_address: int


@dataclass
class Bin:
    index: int
    size: int
    budget: int
    cells: list


@dataclass
class Field:
    offset: int
    width: int
    kind: str
    bin: int
    rank: int = 0


@dataclass
class TpgMap:
    variant: str
    lane_present: list
    bins: list
    fields: list
    layout: str = "cells"
    container_bits: int = CONTAINER_BITS
    out_lanes: int = OUT_LANES
    lane_payload_bits: int = LANE_PAYLOAD_BITS

    @property
    def present_mask(self):
        return sum(1 << lane for lane, present in enumerate(self.lane_present) if present)


def load_map(source):
    if isinstance(source, dict):
        data = source
    else:
        with open(source) as handle:
            data = json.load(handle)

    for name, value in (("lanes", NUM_LANES), ("cells_per_lane", CELLS),
                        ("energy_bits", ENERGY_BITS), ("address_bits", ADDRESS_BITS)):
        if data.get(name, value) != value:
            raise ValueError("map %s is %r, the model needs %r" % (name, data[name], value))
    lane_present = [bool(present) for present in data["lane_present"]]
    if len(lane_present) != NUM_LANES:
        raise ValueError("lane_present needs %d entries" % NUM_LANES)

    bins = []
    seen = set()
    for position, entry in enumerate(data["bins"]):
        if entry["index"] != position:
            raise ValueError("bin %d listed at position %d" % (entry["index"], position))
        cells = sorted((Cell(c["local_id"], c["lane"], c["cell"], c["global_address"])
                        for c in entry["cells"]), key=lambda c: c.local_id)
        size = entry["size"]
        if [c.local_id for c in cells] != list(range(size)):
            raise ValueError("bin %d local identifiers are not 0..%d" % (position, size - 1))
        if not 1 <= entry["budget"] <= min(size, 30) or size > 120:
            raise ValueError("bin %d size %d budget %d out of range" % (position, size, entry["budget"]))
        for c in cells:
            if not lane_present[c.lane] or not 0 <= c.cell < CELLS:
                raise ValueError("bin %d cell %r is not on a present lane" % (position, c))
            if (c.lane, c.cell) in seen:
                raise ValueError("lane %d cell %d is in two bins" % (c.lane, c.cell))
            if not 0 <= c.global_address < 1 << ADDRESS_BITS:
                raise ValueError("bin %d global address %d out of range" % (position, c.global_address))
            seen.add((c.lane, c.cell))
        bins.append(Bin(position, size, entry["budget"], cells))

    container_bits = data.get("container_bits", CONTAINER_BITS)
    out_lanes = data.get("out_lanes", OUT_LANES)
    lane_payload_bits = data.get("lane_payload_bits", LANE_PAYLOAD_BITS)
    if out_lanes * lane_payload_bits != container_bits:
        raise ValueError("container of %d bits does not split into %d lanes of %d"
                         % (container_bits, out_lanes, lane_payload_bits))

    fields = []
    covered = bytearray(container_bits)
    for entry in data["fields"]:
        item = Field(entry["offset"], entry["width"], entry["kind"], entry["bin"], entry.get("rank", 0))
        if item.kind not in ("cell", "sum"):
            raise ValueError("unknown field kind %r" % item.kind)
        if not 0 <= item.bin < len(bins):
            raise ValueError("field at %d names bin %d" % (item.offset, item.bin))
        if item.kind == "cell" and not 0 <= item.rank < bins[item.bin].budget:
            raise ValueError("field at %d names rank %d of bin %d" % (item.offset, item.rank, item.bin))
        if item.kind == "cell" and item.width != CELL_WORD_BITS:
            raise ValueError("cell field at %d is %d bits, a cell word is %d"
                             % (item.offset, item.width, CELL_WORD_BITS))
        if item.kind == "sum" and item.width < SUM_BITS:
            raise ValueError("sum field at %d is %d bits, a sum needs %d" % (item.offset, item.width, SUM_BITS))
        if item.offset < 0 or item.offset + item.width > container_bits:
            raise ValueError("field at %d width %d leaves the container" % (item.offset, item.width))
        if any(covered[item.offset:item.offset + item.width]):
            raise ValueError("field at %d overlaps another field" % item.offset)
        covered[item.offset:item.offset + item.width] = b"\x01" * item.width
        fields.append(item)

    # a map without the key is a cells-only map of release 1.0 or a hand-made one, named by its fields
    summed = sorted(item.bin for item in fields if item.kind == "sum")
    layout = data.get("field_layout", "cells_and_sums" if summed else "cells")
    if layout not in LAYOUTS:
        raise ValueError("field layout %r is not one of %s" % (layout, ", ".join(LAYOUTS)))
    if summed != (list(range(len(bins))) if layout == "cells_and_sums" else []):
        raise ValueError("a %s map needs %s, sum fields name bins %r"
                         % (layout, "one sum field per bin" if layout == "cells_and_sums"
                            else "no sum field", summed))

    return TpgMap(variant=data.get("variant", "?"), lane_present=lane_present, bins=bins,
                  fields=fields, layout=layout, container_bits=container_bits, out_lanes=out_lanes,
                  lane_payload_bits=lane_payload_bits)


@dataclass
class LaneInput:
    window: object = None
    arrival: int = 0
    reset: bool = False


@dataclass
class EventInput:
    lanes: list
    host_enable: int = (1 << NUM_LANES) - 1
    slot_xing: int = 0
    blank: bool = False
    bank: int = 0
    xing_valid: bool = True
    good_frames: int = GOOD_FRAMES_DEFAULT
    core_reset: list = field(default_factory=list)


@dataclass
class LaneEntry:
    valid: bool = False
    xing: int = 0
    energies: list = field(default_factory=lambda: [0] * CELLS)
    crc_ok: bool = True


@dataclass
class EventOutput:
    frames: list
    container: int
    status: int
    delivered: list
    counters: list
    locked: list
    lane_state: list
    entries: list
    kept: list
    sums: list


def core_reset_effect(ranges):
    # blank flag and first zeroed frame bit (or None) of an event's frame, from the slot ranges
    # (first, last) of the event in which the core datapath reset is asserted. A reset in slot s
    # from 88 to 132 zeroes every payload byte that leaves after slot s, to the end of the payload
    # even when the reset ends first; one only in slots 133 to 135 reaches no payload byte.
    for first, last in ranges:
        if first > last or first < 0:
            raise ValueError("core reset range %r is not a slot range from slot 0 on" % ((first, last),))
    if any(first < OUT_START for first, _ in ranges):
        return True, None
    cutting = [first for first, _ in ranges if first < PAYLOAD_START + PAYLOAD_BYTES - 1]
    if not cutting:
        return False, None
    return False, OUT_PAYLOAD + 8 * max(min(cutting) + 1 - PAYLOAD_START, 0)


def _normal_arrival(arrival):
    arrival %= EVENT_WORDS
    return arrival - EVENT_WORDS if arrival >= EVENT_WORDS // 2 else arrival


class Receiver:
    # frame-level view of one lane receiver. The scan after a reset or a HUNT time-out is folded
    # into HUNT, so a hunt succeeds on the first frame with a marker and a good CRC. The rescan
    # from probation holds the lane for SCAN_FRAMES frames, no more than any scan takes

    def __init__(self, poly=CCITT_POLY):
        self.poly = poly
        self.counters = dict(crc_errors=0, lock_losses=0, window_errors=0, masked_events=0,
                             sequence_errors=0)
        self.reset()

    def reset(self):
        self.state = HUNT
        self.good = 0
        self.expected = None
        self.arrival = None
        self.failed = False
        self.hunted = 0
        self.scan_left = 0

    def count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def clear_counters(self):
        for name in self.counters:
            self.counters[name] = 0

    def _scan(self):
        self.reset()
        self.state = SCAN
        self.failed = True
        self.scan_left = SCAN_FRAMES

    def _fail_in_probation(self):
        # the second failed frame since the scan or the last lock scans again
        if self.failed:
            self._scan()
        else:
            self.failed = True

    def _lose(self):
        self.count("lock_losses")
        if self.state == PROBATION and self.failed:
            self._scan()
            return
        probation = self.state == PROBATION
        self.reset()
        if probation:
            self.failed = True
            self.hunted = 1

    def receive(self, window, arrival=0, reset=False, good_frames=GOOD_FRAMES_DEFAULT):
        entry = LaneEntry()
        if reset:
            self.reset()
            return entry

        # every frame of the scan is used up judging taps
        if self.state == SCAN:
            self.scan_left -= 1
            if not self.scan_left:
                self.reset()
            return entry

        arrival = _normal_arrival(arrival)
        frame = None if window is None else parse_input_frame(window, self.poly)

        if self.state == HUNT:
            if frame is not None and frame.marker_ok and frame.crc_ok:
                self.state = PROBATION
                self.good = 1
                self.expected = next_xing(frame.xing)
                self.arrival = arrival
                if self.good >= good_frames:
                    self.state = LOCKED
                    self.failed = False
            else:
                # the time-out scans again, which ends the count of failed frames
                self.hunted += 1
                if self.hunted >= HUNT_FRAMES:
                    self.failed = False
            return entry

        # the receiver looks for the marker where the last frame ended
        if frame is None or not frame.marker_ok or arrival != self.arrival:
            self._lose()
            return entry

        # error counters count delivered (LOCKED) frames only
        inside = WINDOW_FIRST <= arrival <= WINDOW_LAST
        sequence_ok = frame.xing == self.expected
        if self.state == LOCKED:
            if not inside:
                self.count("window_errors")
            if not frame.crc_ok:
                self.count("crc_errors")
            elif not sequence_ok:
                self.count("sequence_errors")
        good = frame.crc_ok and sequence_ok

        # a frame that fails its CRC is taken to carry the expected number, so one damaged
        # crossing number costs one error, not a second one in the next frame
        self.expected = next_xing(frame.xing if frame.crc_ok else self.expected)

        if self.state == LOCKED:
            entry = LaneEntry(valid=inside, xing=frame.xing, energies=frame.energies, crc_ok=frame.crc_ok)
            if not good:
                self.state = PROBATION
                self.good = 0
        elif good:
            self.good += 1
            if self.good >= good_frames:
                self.state = LOCKED
                self.failed = False
        else:
            self.good = 0
            self._fail_in_probation()
        return entry


class Model:
    def __init__(self, map_source, poly=CCITT_POLY, key=cell_key):
        self.map = map_source if isinstance(map_source, TpgMap) else load_map(map_source)
        self.poly = poly
        self.key = key
        self.receivers = [Receiver(poly) for _ in range(NUM_LANES)]
        initial = []
        for item in self.map.bins:
            table = [0] * TABLE_DEPTH
            for c in item.cells:
                table[c.local_id] = c.global_address
            initial.append(table)
        self.tables = [[list(table) for table in initial] for _ in range(2)]

    def write_table(self, bank, bin_index, index, value):
        self.tables[bank][bin_index][index] = value & ((1 << ADDRESS_BITS) - 1)

    def read_table(self, bank, bin_index, index):
        return self.tables[bank][bin_index][index]

    def clear_counters(self):
        for receiver in self.receivers:
            receiver.clear_counters()

    def step(self, event):
        lane_map = self.map
        if len(event.lanes) != NUM_LANES:
            raise ValueError("an event needs %d lane inputs" % NUM_LANES)

        # receivers
        entries = []
        for lane, lane_input in enumerate(event.lanes):
            if lane_map.lane_present[lane]:
                entries.append(self.receivers[lane].receive(lane_input.window, lane_input.arrival,
                                                            lane_input.reset, event.good_frames))
            else:
                entries.append(LaneEntry())

        # unpackers
        energies = []
        delivered = []
        lane_masked = False
        crc_error = False
        for lane, entry in enumerate(entries):
            present = lane_map.lane_present[lane]
            enabled = bool(event.host_enable >> lane & 1)
            take = (present and enabled and entry.valid and event.xing_valid
                    and entry.xing == event.slot_xing and not event.lanes[lane].reset)
            delivered.append((1 << CELLS) - 1 if take else 0)
            energies.append(entry.energies if take else [0] * CELLS)
            if present and enabled:
                if not take:
                    lane_masked = True
                    self.receivers[lane].count("masked_events")
                if take and not entry.crc_ok:
                    crc_error = True

        # bins, expansion
        bank = event.bank & 1
        cell_words = []
        sums = []
        kept_lists = []
        for item in lane_map.bins:
            cell_energy = {c.local_id: energies[c.lane][c.cell] for c in item.cells}
            ranked = sorted(range(item.size), key=lambda lid: self.key(cell_energy[lid], lid),
                            reverse=True)
            table = self.tables[bank][item.index]
            words = []
            kept_cells = []
            for lid in ranked[:item.budget]:
                energy = cell_energy[lid]
                kept_cells.append((energy, lid))
                words.append(0 if energy == 0 else energy << ADDRESS_BITS | table[lid])
            cell_words.append(words)
            kept_lists.append(kept_cells)
            total = sum(cell_energy.values())
            sums.append(total - sum(energy for energy, _ in kept_cells))

        # container
        container = 0
        reset_blank, cut_bit = core_reset_effect(event.core_reset)
        blank = event.blank or not event.xing_valid or reset_blank
        if not blank:
            for item in lane_map.fields:
                if item.kind == "cell":
                    value = cell_words[item.bin][item.rank]
                else:
                    value = sums[item.bin]
                container |= value << (lane_map.container_bits - item.offset - item.width)

        # output frames
        status = ((STATUS_BLANK if blank else 0) | (STATUS_LANE_MASKED if lane_masked else 0)
                  | (STATUS_CRC_ERROR if crc_error else 0) | (STATUS_BANK if bank else 0))
        payload_mask = (1 << lane_map.lane_payload_bits) - 1
        frames = []
        for j in range(lane_map.out_lanes):
            payload = container >> (lane_map.container_bits - (j + 1) * lane_map.lane_payload_bits)
            frame = build_output_frame(event.slot_xing, status, payload & payload_mask, self.poly)
            if cut_bit is not None and not blank:
                frame = cut_output_frame(frame, cut_bit, self.poly)
            frames.append(frame)

        return EventOutput(frames=frames, container=container, status=status, delivered=delivered,
                           counters=[dict(r.counters) for r in self.receivers],
                           locked=[r.state == LOCKED for r in self.receivers],
                           lane_state=[r.state if lane_map.lane_present[lane] else None
                                       for lane, r in enumerate(self.receivers)],
                           entries=entries, kept=kept_lists, sums=sums)
