import hashlib
import random
from pathlib import Path

import yaml

from model.frames import FRAME_BITS, build_input_frame, flip_bits, truncate_frame
from model.tpg_model import EventInput, LaneInput, Model, load_map

from .pins import ROOT, lane_pins
from .streams import FormatError, Stream, frame_to_bits, write_frames, write_stream

EVENTS_TITLE = "seafloor-tpg events 1"
WRITES_TITLE = "# seafloor-tpg register writes 1"
LANES = 24
OUT_LANES = 16
CELLS = 48
ORBIT = 3564

TOP_KEYS = {"format", "events", "seed", "first_xing", "lead_events", "tail_events", "reference_lane",
            "slot_offset", "good_frames", "idle_level", "lanes"}
LANE_SETTING_KEYS = {"offset_bits", "enabled", "frame"}
EVENT_KEYS = {"repeat", "seed", "lanes"}
ENTRY_KEYS = {"frame", "energies", "seed", "xing", "bits", "words", "settle"}
KINDS = ("data", "idle", "crc_error", "truncated", "absent", "no_marker", "slip")
LOSS_KINDS = ("absent", "no_marker", "slip")
ERROR_KINDS = ("crc_error", "truncated")

MIN_LEAD = 20
# settle frames after a lost alignment, on top of GOOD_FRAMES. HUNT at the old tap takes its first
# good frame within 8 frames of the loss, so the lane is delivered from the loss event + 7 +
# GOOD_FRAMES at the latest, and 12 leaves 6 frames to spare. After a long outage HUNT can time
# out, and the scan relocks within 6,170 words (65 events) at GOOD_FRAMES 2.
SETTLE_HUNT = 12
SETTLE_SCAN = 88
LONG_OUTAGE = 7
CRC_ERROR_BIT = 100
INVERTED_MARKER = 0x43

# the specification's latency with SLOT_OFFSET 0, and its limit of 96 crossings
LATENCY_BITS = 1118
LATENCY_LIMIT_BITS = 1152
SKEW_LIMIT_BITS = 4
BITS_PER_CORE_CYCLE = 8
WORDS_PER_CORE_CYCLE = 2

# word of the reference lane's first bit after slot zero with SLOT_OFFSET 0, as in the
# specification's latency figure. Resync puts slot zero 2 SLOT_OFFSET words ahead of the
# reference lane's rounded arrival, so every lane's arrival moves by that much.
REFERENCE_WORD = 1

# compared status flags and CRC where a lane relocks
FREE_BITS = (13, 14) + tuple(range(368, 384))

REG_RESET = 0x7F01
REG_LANE_RESET_LO = 0x000A
REG_LANE_RESET_HI = 0x000B
REG_GOOD_FRAMES = 0x0006
REG_LANE_ENABLE_LO = 0x0008
REG_LANE_ENABLE_HI = 0x0009
REG_REF_LANE = 0x0003
REG_SLOT_OFFSET = 0x0004
REG_XING_TRIM = 0x0005
REG_COMMAND = 0x0001
REG_ARRIVAL = 0x0020


def generated_energies(seed, event, lane):
    rng = random.Random(seed * 1048576 + (event + 1024) * 32 + lane)
    energies = []
    for _ in range(CELLS):
        draw = rng.random()
        if draw < 0.25:
            energies.append(0)
        elif draw < 0.55:
            energies.append(rng.randrange(1, 8))
        else:
            energies.append(rng.randrange(128))
    return energies


class Refusal(FormatError):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


class Mapping(dict):
    line = 1
    key_lines = {}

    def line_of(self, key):
        return self.key_lines.get(key, self.line)


class Sequence(list):
    line = 1
    item_lines = ()

    def line_of(self, position):
        return self.item_lines[position] if position < len(self.item_lines) else self.line


class DescriptionLoader(yaml.SafeLoader):
    # keeps the line of every key and item for the refusal messages, and refuses repeated keys,
    # which PyYAML would otherwise drop without a word
    def construct_description_mapping(self, node):
        self.flatten_mapping(node)
        mapping = Mapping()
        mapping.line = node.start_mark.line + 1
        mapping.key_lines = {}
        for key_node, value_node in node.value:
            key = self.construct_object(key_node, deep=True)
            line = key_node.start_mark.line + 1
            try:
                repeated = key in mapping
            except TypeError:
                raise Refusal(line, "a key must be a plain value, not %r" % (key,))
            if repeated:
                raise Refusal(line, "key %r given twice (first on line %d)" % (key, mapping.key_lines[key]))
            mapping[key] = self.construct_object(value_node, deep=True)
            mapping.key_lines[key] = line
        return mapping

    def construct_description_sequence(self, node):
        sequence = Sequence(self.construct_object(item, deep=True) for item in node.value)
        sequence.line = node.start_mark.line + 1
        sequence.item_lines = [item.start_mark.line + 1 for item in node.value]
        return sequence


DescriptionLoader.add_constructor("tag:yaml.org,2002:map", DescriptionLoader.construct_description_mapping)
DescriptionLoader.add_constructor("tag:yaml.org,2002:seq", DescriptionLoader.construct_description_sequence)


def load_description(text):
    try:
        return yaml.load(text, Loader=DescriptionLoader)
    except yaml.MarkedYAMLError as error:
        mark = error.problem_mark or error.context_mark
        message = error.problem or error.context
        if error.context and error.problem and error.context_mark:
            message += " (%s from line %d)" % (error.context, error.context_mark.line + 1)
        raise Refusal(mark.line + 1 if mark else 1, "YAML: %s" % message)
    except yaml.YAMLError as error:
        raise Refusal(1, "YAML: %s" % error)


def _line(item, key, default):
    return item.line_of(key) if isinstance(item, (Mapping, Sequence)) else default


def _integer(where, value, low, high, line):
    if isinstance(value, bool) or not isinstance(value, int) or not low <= value <= high:
        raise Refusal(line, "%s: %r is not an integer from %d to %d" % (where, value, low, high))
    return value


def _keys(where, item, allowed, line):
    if not isinstance(item, dict):
        raise Refusal(line, "%s: expected a mapping, got %r" % (where, item))
    unknown = sorted(set(item) - allowed, key=str)
    if unknown:
        raise Refusal(min(_line(item, key, line) for key in unknown),
                      "%s: unknown keys %s" % (where, ", ".join(map(str, unknown))))


class Plan:
    # one frame period of one lane
    def __init__(self, kind="idle", energies=None, xing=None, bits=None, words=0, seed=None):
        self.kind = kind
        self.energies = energies
        self.xing = xing
        self.bits = bits
        self.words = words
        self.seed = seed


class Run:
    def __init__(self, description, variant, map_path, name="event description"):
        self.variant = variant
        self.map_path = Path(map_path)
        self.map = load_map(str(map_path))
        self.present = self.map.lane_present
        try:
            self.read(description)
        except Refusal as refusal:
            raise FormatError("%s:%d: %s" % (name, refusal.line, refusal))

    def read(self, text):
        data = load_description(text)
        _keys("event description", data, TOP_KEYS, 1)
        if data.get("format") != EVENTS_TITLE:
            raise Refusal(_line(data, "format", 1), "format must be %r" % EVENTS_TITLE)

        def top(key, default, low, high):
            return _integer(key, data.get(key, default), low, high, _line(data, key, 1))

        self.seed = top("seed", 1, 0, 2 ** 31)
        self.first_xing = top("first_xing", 0, 0, ORBIT - 1)
        self.lead = top("lead_events", 256, MIN_LEAD, 100000)
        self.tail = top("tail_events", 4, 0, 100000)
        self.reference = top("reference_lane", 0, 0, LANES - 1)
        if not self.present[self.reference]:
            raise Refusal(_line(data, "reference_lane", 1), "reference_lane %d has no receiver in variant %s"
                          % (self.reference, self.variant))
        self.slot_offset = top("slot_offset", 0, -2, 9)
        if self.latency() > LATENCY_LIMIT_BITS:
            raise Refusal(_line(data, "slot_offset", 1), "latency %d bit times exceeds the limit of %d"
                          % (self.latency(), LATENCY_LIMIT_BITS))
        self.good_frames = top("good_frames", 2, 1, 15)
        self.idle_level = top("idle_level", 0, 0, 1)
        self.seeds = {self.seed}

        self.offset = [0] * LANES
        self.offset_line = [1] * LANES
        self.enabled = list(self.present)
        self.lane_kind = ["data"] * LANES
        settings = data.get("lanes") or {}
        if not isinstance(settings, dict):
            raise Refusal(_line(data, "lanes", 1), "lanes: expected a mapping, got %r" % (settings,))
        for lane, setting in settings.items():
            where = "lanes %r" % (lane,)
            line = _line(settings, lane, 1)
            lane = _integer(where, lane, 0, LANES - 1, line)
            _keys(where, setting, LANE_SETTING_KEYS, line)
            self.offset_line[lane] = _line(setting, "offset_bits", line)
            self.offset[lane] = _integer(where + " offset_bits", setting.get("offset_bits", 0), -10000, 10000,
                                         self.offset_line[lane])
            enabled = setting.get("enabled", True)
            if not isinstance(enabled, bool):
                raise Refusal(_line(setting, "enabled", line), "%s enabled: %r is not true or false" % (where, enabled))
            self.enabled[lane] = enabled and self.present[lane]
            kind = setting.get("frame", "data")
            if kind not in ("data", "idle", "absent"):
                raise Refusal(_line(setting, "frame", line), "%s frame: %r is not data, idle or absent" % (where, kind))
            self.lane_kind[lane] = kind
        if self.offset[self.reference]:
            raise Refusal(self.offset_line[self.reference], "the reference lane %d has offset 0, not %d"
                          % (self.reference, self.offset[self.reference]))

        events = data.get("events")
        if not isinstance(events, list) or not events:
            raise Refusal(_line(data, "events", 1), "events must be a list of at least one event")
        self.entries = []
        for position, item in enumerate(events):
            where = "events[%d]" % position
            line = _line(events, position, 1)
            item = {} if item is None else item
            _keys(where, item, EVENT_KEYS, line)
            repeat = _integer(where + " repeat", item.get("repeat", 1), 1, 100000, _line(item, "repeat", line))
            event_seed = item.get("seed")
            if event_seed is not None:
                self.seeds.add(_integer(where + " seed", event_seed, 0, 2 ** 31, _line(item, "seed", line)))
            lanes = {}
            entries = item.get("lanes") or {}
            if not isinstance(entries, dict):
                raise Refusal(_line(item, "lanes", line), "%s lanes: expected a mapping, got %r" % (where, entries))
            for lane, entry in entries.items():
                entry_line = _line(entries, lane, line)
                lane = _integer(where + " lanes", lane, 0, LANES - 1, entry_line)
                lanes[lane] = self.entry("%s lane %d" % (where, lane), {} if entry is None else entry, entry_line)
                if self.lane_kind[lane] == "absent":
                    raise Refusal(entry_line, "%s: lane %d is absent for the whole run" % (where, lane))
            for _ in range(repeat):
                self.entries.append((event_seed, lanes, where, line))
        self.events = len(self.entries)
        self.plan_lanes()

    def entry(self, where, entry, line):
        _keys(where, entry, ENTRY_KEYS, line)

        def at(key):
            return _line(entry, key, line)

        kind = entry.get("frame", "data")
        if kind not in KINDS:
            raise Refusal(at("frame"), "%s: frame %r is not one of %s" % (where, kind, ", ".join(KINDS)))
        energies = entry.get("energies")
        if energies is not None:
            if not isinstance(energies, list) or len(energies) != CELLS:
                raise Refusal(at("energies"), "%s: energies must be a list of %d values" % (where, CELLS))
            energies = [_integer(where + " energy", value, 0, 127, at("energies")) for value in energies]
            if kind in ("idle", "absent"):
                raise Refusal(at("energies"), "%s: a %s frame carries no energies" % (where, kind))
        if "seed" in entry:
            self.seeds.add(_integer(where + " seed", entry["seed"], 0, 2 ** 31, at("seed")))
        if "xing" in entry:
            _integer(where + " xing", entry["xing"], 0, 4095, at("xing"))
        bits = entry.get("bits")
        if kind == "crc_error":
            bits = [CRC_ERROR_BIT] if bits is None else bits
            if not isinstance(bits, list) or not bits:
                raise Refusal(at("bits"), "%s: bits of a crc_error frame must be a list of frame bits" % where)
            bits = [_integer(where + " bits", bit, 8, FRAME_BITS - 1, at("bits")) for bit in bits]
        elif kind == "truncated":
            bits = _integer(where + " bits", bits, 20, FRAME_BITS - 1, at("bits"))
        elif bits is not None:
            raise Refusal(at("bits"), "%s: bits given for a %s frame" % (where, kind))
        words = entry.get("words")
        if kind == "slip":
            words = _integer(where + " words", words, 1, 8, at("words"))
        elif words is not None:
            raise Refusal(at("words"), "%s: words given for a %s frame" % (where, kind))
        settle = entry.get("settle")
        if settle is not None:
            if kind not in LOSS_KINDS:
                raise Refusal(at("settle"), "%s: settle given for a %s frame, which keeps the alignment"
                              % (where, kind))
            settle = _integer(where + " settle", settle, 1, 100000, at("settle"))
        return dict(kind=kind, energies=energies, seed=entry.get("seed"), xing=entry.get("xing"),
                    bits=bits, words=words or 0, settle=settle, explicit=True, line=line)

    def xing(self, event):
        return (self.first_xing + 32 * event) % ORBIT

    def plan_lanes(self):
        # periods run from the first lead-in frame; event n is period n + lead
        periods = self.lead + self.events + self.tail
        self.plans = [[None] * periods for _ in range(LANES)]
        self.free = set()
        low = -16 - BITS_PER_CORE_CYCLE * self.slot_offset
        high = 84 - BITS_PER_CORE_CYCLE * self.slot_offset
        for lane in range(LANES):
            if not low <= self.offset[lane] <= high:
                raise Refusal(self.offset_line[lane], "lane %d starts %d bits after the reference lane, outside "
                              "%d to %d with SLOT_OFFSET %d" % (lane, self.offset[lane], low, high,
                                                                self.slot_offset))

        for lane in range(LANES):
            settle_until = -1
            outage = 0
            last_error = None
            shift = 0
            for period in range(periods):
                event = period - self.lead
                entry = None
                if 0 <= event < self.events:
                    event_seed, lanes, where, line = self.entries[event]
                    entry = lanes.get(lane)
                if self.lane_kind[lane] != "data":
                    self.plans[lane][period] = Plan(self.lane_kind[lane])
                    continue
                if entry is None and 0 <= event < self.events:
                    seed = self.seed if event_seed is None else event_seed
                    entry = dict(kind="data", energies=None, seed=seed, xing=None, bits=None, words=0,
                                 settle=None, explicit=False, line=line)
                if entry is None:
                    self.plans[lane][period] = Plan("idle")
                    continue
                place = "%s lane %d (event %d)" % (where, lane, event)
                kind = entry["kind"]

                # settle after a lost alignment: idle frames, or the outage goes on
                if period <= settle_until and kind not in LOSS_KINDS:
                    if entry["explicit"]:
                        raise Refusal(entry["line"], "%s: the lane settles after a lost alignment until "
                                      "event %d, so its frame is sent idle" % (place, settle_until - self.lead))
                    self.plans[lane][period] = Plan("idle")
                    self.free.add(event)
                    continue

                if self.present[lane] and (kind in ERROR_KINDS or entry["xing"] is not None):
                    # a wrong crossing number also fails the next frame's sequence check
                    if last_error is not None and event < last_error + self.good_frames + 2:
                        raise Refusal(entry["line"], "%s: error frame %d events after the one of event %d; "
                                      "the lane must pass probation first (%d events)"
                                      % (place, event - last_error, last_error, self.good_frames + 2))
                    last_error = event

                energies = entry["energies"]
                if energies is None and kind not in ("idle", "absent"):
                    seed = entry["seed"] if entry["seed"] is not None else (
                        self.seed if event_seed is None else event_seed)
                    energies = generated_energies(seed, event, lane)
                plan = Plan(kind, energies, entry["xing"], entry["bits"], entry["words"])
                self.plans[lane][period] = plan

                if kind in LOSS_KINDS:
                    shift += 4 * plan.words
                    outage = outage + 1 if kind == "absent" else 0
                    settle = entry["settle"] or self.good_frames + (SETTLE_SCAN if outage >= LONG_OUTAGE else SETTLE_HUNT)
                    if self.present[lane]:
                        settle_until = period + settle
                        self.free.add(event)
                else:
                    outage = 0
                if not low <= self.offset[lane] + shift <= high:
                    raise Refusal(entry["line"], "%s: lane %d starts %d bits after the reference lane, outside "
                                  "%d to %d with SLOT_OFFSET %d" % (place, lane, self.offset[lane] + shift, low,
                                                                    high, self.slot_offset))

    # frames and streams

    def frame(self, lane, period):
        plan = self.plans[lane][period]
        if plan.kind == "absent":
            return None
        event = period - self.lead
        xing = self.xing(event) if plan.xing is None else plan.xing
        energies = plan.energies if plan.kind != "idle" else [0] * CELLS
        frame = build_input_frame(xing, energies)
        if plan.kind == "crc_error":
            frame = flip_bits(frame, plan.bits)
        elif plan.kind == "no_marker":
            frame = (frame & ((1 << (FRAME_BITS - 8)) - 1)) | INVERTED_MARKER << (FRAME_BITS - 8)
        elif plan.kind == "truncated":
            frame = truncate_frame(frame, plan.bits, self.idle_level)
        return frame

    def stream(self, lane):
        idle = bytes([self.idle_level])
        chunks = []
        for period in range(len(self.plans[lane])):
            plan = self.plans[lane][period]
            if plan.words:
                chunks.append(idle * (4 * plan.words))
            frame = self.frame(lane, period)
            chunks.append(idle * FRAME_BITS if frame is None else frame_to_bits(frame))
        return b"".join(chunks)

    def time_origin(self, lane):
        return self.offset[lane] - FRAME_BITS * self.lead

    # model

    def model_outputs(self):
        model = Model(self.map)
        first = self.lead - min(self.lead, MIN_LEAD)
        enable = sum(1 << lane for lane in range(LANES) if self.enabled[lane])
        shift = [0] * LANES
        outputs = []
        for period in range(first, self.lead + self.events):
            event = period - self.lead
            lanes = []
            for lane in range(LANES):
                shift[lane] += 4 * self.plans[lane][period].words
                arrival = REFERENCE_WORD + WORDS_PER_CORE_CYCLE * self.slot_offset \
                    + (self.offset[lane] + shift[lane]) // 4
                lanes.append(LaneInput(window=self.frame(lane, period), arrival=arrival))
            output = model.step(EventInput(lanes=lanes, host_enable=enable, slot_xing=self.xing(event),
                                           xing_valid=True, blank=event < 0, bank=0,
                                           good_frames=self.good_frames))
            if event >= 0:
                outputs.append(output)
        return outputs

    def care(self, event):
        full = (1 << FRAME_BITS) - 1
        if event not in self.free:
            return full
        for bit in FREE_BITS:
            full &= ~(1 << (FRAME_BITS - 1 - bit))
        return full

    def latency(self):
        return LATENCY_BITS - BITS_PER_CORE_CYCLE * self.slot_offset

    # files

    def register_writes(self):
        enable = sum(1 << lane for lane in range(LANES) if self.enabled[lane])
        return [(REG_RESET, 0), (REG_LANE_RESET_LO, 0), (REG_LANE_RESET_HI, 0),
                (REG_GOOD_FRAMES, self.good_frames), (REG_LANE_ENABLE_LO, enable & 0xFFFF),
                (REG_LANE_ENABLE_HI, enable >> 16), (REG_REF_LANE, self.reference),
                (REG_SLOT_OFFSET, self.slot_offset & 0x3F)]

    def lock_lanes(self):
        return sum(1 << lane for lane in range(LANES) if self.present[lane] and self.lane_kind[lane] != "absent")

    def write(self, out, description_path, description_text):
        out = Path(out)
        (out / "in").mkdir(parents=True, exist_ok=True)
        (out / "expected").mkdir(parents=True, exist_ok=True)
        pins = lane_pins()

        for lane in range(LANES):
            stream = Stream(lane, "in", self.stream(lane), self.time_origin(lane),
                            {"events": self.events, "lead_events": self.lead})
            write_stream(out / "in" / ("lane_%02d.bits" % lane), stream)

        outputs = self.model_outputs()
        for j in range(OUT_LANES):
            rows = [(event, output.frames[j], self.care(event)) for event, output in enumerate(outputs)]
            write_frames(out / "expected" / ("lane_%02d.frames" % j), j, rows)
        self.write_fields(out / "expected" / "fields.txt", outputs)
        (out / "events.yaml").write_text(description_text)

        latency = self.latency()
        try:
            map_name = self.map_path.resolve().relative_to(ROOT).as_posix()
        except ValueError:
            map_name = str(self.map_path)
        lines = [
            "format: seafloor-tpg manifest 1",
            "variant: %s" % self.variant,
            "map: {file: %s, sha256: %s}" % (map_name, hashlib.sha256(self.map_path.read_bytes()).hexdigest()),
            "events_file: {file: %s, sha256: %s}" % (Path(description_path).name,
                                                     hashlib.sha256(description_text.encode()).hexdigest()),
            "seeds: [%s]" % ", ".join(str(seed) for seed in sorted(self.seeds)),
            "events: %d" % self.events,
            "lead_events: %d" % self.lead,
            "tail_events: %d" % self.tail,
            "first_xing: %d" % self.first_xing,
            "reference_lane: %d" % self.reference,
            "lock_lanes: 0x%06x" % self.lock_lanes(),
            "register_writes:",
        ]
        lines += ["  - {address: 0x%04x, data: 0x%04x}" % pair for pair in self.register_writes()]
        lines += [
            "resync:",
            "  measure: {address: 0x%04x, data: 0x0002}" % REG_COMMAND,
            "  arrival: 0x%04x" % (REG_ARRIVAL + self.reference),
            "  xing_trim: {address: 0x%04x, rule: \"(a - p - 1) mod 3\"}" % REG_XING_TRIM,
            "  command: {address: 0x%04x, data: 0x0001}" % REG_COMMAND,
            "latency_bits: %d" % latency,
            "latency_limit_bits: %d" % LATENCY_LIMIT_BITS,
            "skew_limit_bits: %d" % SKEW_LIMIT_BITS,
            "input_lanes:",
        ]
        for lane in range(LANES):
            pin = pins["in"][lane]
            lines.append("  - {lane: %d, port: \"%s\", pin: %s, complement: %s, bank: %d, receiver: %s, "
                         "enabled: %s, start_offset_bits: %d, time_origin_bits: %d}"
                         % (lane, pin["port"], pin["pin"], pin["complement"], pin["bank"],
                            str(self.present[lane]).lower(), str(self.enabled[lane]).lower(),
                            self.offset[lane], self.time_origin(lane)))
        lines.append("output_lanes:")
        for j in range(OUT_LANES):
            pin = pins["out"][j]
            lines.append("  - {lane: %d, port: \"%s\", pin: %s, complement: %s, bank: %d}"
                         % (j, pin["port"], pin["pin"], pin["complement"], pin["bank"]))
        (out / "manifest.yaml").write_text("\n".join(lines) + "\n")

        # the manifest's writes again, for a testbench or host script that reads no YAML
        writes = [WRITES_TITLE, "# reference_lane %d" % self.reference, "# lock_lanes 0x%06x" % self.lock_lanes()]
        writes += ["%04x %04x" % pair for pair in self.register_writes()]
        (out / "register_writes.txt").write_text("\n".join(writes) + "\n")

    def write_fields(self, path, outputs):
        payload = self.map.lane_payload_bits
        lines = ["# seafloor-tpg fields 1"]
        for event, output in enumerate(outputs):
            for item in self.map.fields:
                value = (output.container >> (self.map.container_bits - item.offset - item.width)) \
                    & ((1 << item.width) - 1)
                lines.append("%d %d %d %d %s %d %d %x" % (
                    event, item.offset // payload, 16 + item.offset % payload, item.width, item.kind,
                    item.bin, item.rank if item.kind == "cell" else 0, value))
        Path(path).write_text("\n".join(lines) + "\n")


def write_vectors(variant, description_path, out, map_path=None):
    map_path = Path(map_path) if map_path else ROOT / "maps" / ("variant_%s.json" % variant)
    try:
        text = Path(description_path).read_text()
    except OSError as error:
        raise FormatError("%s: cannot read: %s" % (description_path, error))
    run = Run(text, variant, map_path, str(description_path))
    run.write(out, description_path, text)
    return run
