import hashlib
from pathlib import Path

import yaml

from model.crc import CCITT_POLY
from model.tpg_model import load_map

from .pins import ROOT
from .streams import FRAME_BITS, FormatError, read_frames, read_stream

OUT_LANES = 16
ORBIT = 3564
LISTED = 5
# the most frames that a capture is taken to lose in one place
LOST_LIMIT = 8
STATUS_NAMES = ("blank", "lane_masked", "crc_error", "bank")
CRC_FIELD = range(368, 384)


def _feed(register, bit):
    feedback = ((register >> 15) ^ bit) & 1
    register = (register << 1) & 0xFFFF
    return register ^ CCITT_POLY if feedback else register


def _constants(width=FRAME_BITS, init=0xFFFF):
    # init carried through a window of width bits and one more, and a bit leaving the window
    register = init
    for _ in range(width):
        register = _feed(register, 0)
    drift = register ^ _feed(register, 0)
    leaving = _feed(0, 1)
    for _ in range(width):
        leaving = _feed(leaving, 0)
    # a frame that carries the complement of its CRC leaves this residue
    marked = 0
    for bit in range(16):
        marked = _feed(marked, 1)
    return drift, leaving, init, marked


DRIFT, LEAVING, INIT, MARKED = _constants()


def residues(bits, width=FRAME_BITS):
    # CRC register after every window of width bits, slid one bit at a time: 0 for a frame
    # with a good CRC, MARKED for one that carries the complement
    if len(bits) < width:
        return []
    register = INIT
    for bit in bits[:width]:
        register = _feed(register, bit)
    result = [register]
    poly = CCITT_POLY
    for start in range(len(bits) - width):
        bit = bits[start + width]
        feedback = ((register >> 15) ^ bit) & 1
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= poly
        register ^= DRIFT
        if bits[start]:
            register ^= LEAVING
        result.append(register)
    return result


def event_of_xing(xing, first_xing):
    # the event number modulo 891 that carries this crossing number, or None
    step = (xing - first_xing) % ORBIT
    if step % 4:
        return None
    return (step // 4) * pow(8, -1, ORBIT // 4) % (ORBIT // 4)


def field_names(tpg_map):
    names = []
    payload = tpg_map.lane_payload_bits
    container = [None] * tpg_map.container_bits
    for item in tpg_map.fields:
        for bit in range(item.width):
            if item.kind == "sum":
                name = "bin %d sum" % item.bin
            elif bit < 7:
                name = "bin %d rank %d energy" % (item.bin, item.rank)
            else:
                name = "bin %d rank %d address" % (item.bin, item.rank)
            container[item.offset + bit] = name
    for lane in range(tpg_map.out_lanes):
        lane_names = ["crossing number"] * 12 + ["status %s" % name for name in STATUS_NAMES]
        for bit in range(payload):
            lane_names.append(container[lane * payload + bit] or "unused payload")
        lane_names += ["CRC"] * 16
        names.append(lane_names)
    return names


class LaneResult:
    def __init__(self, lane):
        self.lane = lane
        self.alignment = None
        self.counts = dict(exact=0, different=0, marked=0, missing=0)
        self.differences = []
        self.missing = []
        self.starts = {}
        self.latency = None
        self.problem = None


def _vote(frames, first_xing, events):
    votes = {}
    for k, (frame, residue) in enumerate(frames):
        if residue != 0:
            continue
        base = event_of_xing(frame >> (FRAME_BITS - 12), first_xing)
        if base is not None:
            votes[(base - k) % (ORBIT // 4)] = votes.get((base - k) % (ORBIT // 4), 0) + 1
    if not votes:
        return None
    best = max(votes.values())
    delta = min(value for value, count in votes.items() if count == best)
    # among the shifts by whole orbits, the one that holds the most expected events
    choices = []
    for turns in range(-(len(frames) // 891) - 2, events // 891 + 3):
        shifted = delta + 891 * turns
        held = max(0, min(len(frames) + shifted, events) - max(shifted, 0))
        choices.append((-held, abs(shifted), shifted))
    return min(choices)[2]


def _follow(frames, first_xing, delta):
    # event of each captured frame, never decreasing from frame to frame. The count starts from the
    # frames at the most common event shift and follows the crossing numbers forward and back from
    # there. Two frames in a row with good CRCs give their events, a single one only between the
    # events of such pairs, and a step of more than LOST_LIMIT frames is not taken, so a capture
    # that lost frames is followed but a wrong crossing number or another crossing sequence is not
    period = ORBIT // 4
    shifts = []
    for k, (frame, residue) in enumerate(frames):
        base = event_of_xing(frame >> (FRAME_BITS - 12), first_xing) if residue == 0 else None
        shifts.append(None if base is None else delta + (base - k - delta + period // 2) % period - period // 2)
    last = len(shifts) - 1
    paired = [shift is not None and shift in (shifts[k - 1] if k else None, shifts[k + 1] if k < last else None)
              for k, shift in enumerate(shifts)]
    start = next((k for k in range(len(shifts)) if paired[k] and shifts[k] == delta),
                 next((k for k in range(len(shifts)) if shifts[k] == delta), None))
    if start is None:
        return [k + delta for k in range(len(frames))]

    # shift of the nearest pair after and before every frame
    after = [None] * len(shifts)
    before = [None] * len(shifts)
    for k in range(last - 1, -1, -1):
        after[k] = shifts[k + 1] if paired[k + 1] else after[k + 1]
    for k in range(1, len(shifts)):
        before[k] = shifts[k - 1] if paired[k - 1] else before[k - 1]

    def walk(order, step, pairs):
        # step is +1 forward and -1 back; a single frame goes no further than the next pair
        anchors = []
        current = delta
        for k in order:
            shift = shifts[k]
            if shift is None or not 0 <= step * (shift - current) <= LOST_LIMIT:
                continue
            if not paired[k] and pairs[k] is not None and 0 <= step * (pairs[k] - current) <= LOST_LIMIT \
                    and step * (shift - pairs[k]) > 0:
                continue
            current = shift
            anchors.append((k, shift))
        return anchors

    anchors = sorted(walk(range(start - 1, -1, -1), -1, before) + [(start, delta)]
                     + walk(range(start + 1, len(shifts)), 1, after))
    events = []
    current = anchors[0][1]
    position = 0
    for k in range(len(frames)):
        if position < len(anchors) and anchors[position][0] == k:
            current = anchors[position][1]
            position += 1
        events.append(k + current)
    return events


def _ranges(events):
    ranges = []
    for event in events:
        if ranges and ranges[-1]["last"] == event - 1:
            ranges[-1]["last"] = event
        else:
            ranges.append({"first": event, "last": event})
    return ranges


def _range_text(ranges):
    return ", ".join("event %d" % item["first"] if item["first"] == item["last"]
                     else "events %d to %d" % (item["first"], item["last"]) for item in ranges)


def compare_lane(lane, stream, expected, first_xing, names):
    result = LaneResult(lane)
    bits = stream.bits
    sums = residues(bits)
    counts = [0] * FRAME_BITS
    for start, residue in enumerate(sums):
        if residue == 0 or residue == MARKED:
            counts[start % FRAME_BITS] += 1
    best = max(counts) if counts else 0
    if best < 2:
        result.problem = "no frame alignment: %d frames with a good or marked CRC at the best offset" % best
        result.counts["missing"] = len(expected)
        result.missing = _ranges([event for event, frame, care in expected])
        return result
    offset = counts.index(best)
    result.alignment = offset
    frames = []
    for start in range(offset, len(bits) - FRAME_BITS + 1, FRAME_BITS):
        frames.append((_int(bits, start), sums[start]))
    delta = _vote(frames, first_xing, len(expected))
    if delta is None:
        result.problem = "no frame with a good CRC carries a crossing number of the run"
        result.counts["missing"] = len(expected)
        result.missing = _ranges([event for event, frame, care in expected])
        return result

    # frames that the capture lost are taken as lost by the instrument, so the frames after them
    # keep the time of their events
    events = _follow(frames, first_xing, delta)
    held = {event: k for k, event in enumerate(events)}

    missing = []
    for event, frame, care in expected:
        k = held.get(event)
        if k is None:
            missing.append(event)
            continue
        captured, residue = frames[k]
        # a frame period in which the line stays at one level carries no frame
        if residue not in (0, MARKED) and captured in (0, (1 << FRAME_BITS) - 1):
            missing.append(event)
            continue
        result.starts[event] = offset + FRAME_BITS * (event - events[0])
        crc_free = not any((care >> (FRAME_BITS - 1 - bit)) & 1 for bit in CRC_FIELD)
        diff = (captured ^ frame) & care
        crc_bad = crc_free and residue != 0
        if not diff and not crc_bad:
            result.counts["exact"] += 1
            continue
        if residue == MARKED and not _marked(frame):
            result.counts["marked"] += 1
        else:
            result.counts["different"] += 1
        if len(result.differences) < LISTED:
            fields = []
            seen = set()
            for bit in range(FRAME_BITS):
                if (diff >> (FRAME_BITS - 1 - bit)) & 1 and names[bit] not in seen:
                    seen.add(names[bit])
                    fields.append({"field": names[bit], "bit": bit,
                                   "expected": (frame >> (FRAME_BITS - 1 - bit)) & 1,
                                   "captured": (captured >> (FRAME_BITS - 1 - bit)) & 1})
            if crc_bad:
                fields.append({"field": "CRC (not good)", "bit": 368,
                               "expected": None, "captured": captured & 0xFFFF})
            result.differences.append({"event": event, "marked": residue == MARKED, "fields": fields})
    result.counts["missing"] = len(missing)
    result.missing = _ranges(missing)

    if stream.time_origin is not None and result.starts:
        event, start = next(iter(result.starts.items()))
        result.latency = stream.time_origin + start + FRAME_BITS - FRAME_BITS * event
    return result


DIGITS = bytes.maketrans(b"\x00\x01", b"01")


def _int(bits, start):
    return int(bytes(bits[start:start + FRAME_BITS]).translate(DIGITS), 2)


def _marked(frame):
    return residues(bytes((frame >> (FRAME_BITS - 1 - k)) & 1 for k in range(FRAME_BITS)))[0] == MARKED


def load_manifest(directory):
    path = Path(directory) / "manifest.yaml"
    try:
        manifest = yaml.safe_load(path.read_text())
    except (OSError, yaml.YAMLError) as error:
        raise FormatError("%s: %s" % (path, error))
    if not isinstance(manifest, dict) or manifest.get("format") != "seafloor-tpg manifest 1":
        raise FormatError("%s: not a seafloor-tpg manifest 1" % path)
    for key in ("variant", "map", "events", "first_xing", "latency_bits", "skew_limit_bits"):
        if key not in manifest:
            raise FormatError("%s: key %r missing" % (path, key))
    return manifest


def load_map_checked(manifest):
    path = ROOT / manifest["map"]["file"]
    try:
        data = path.read_bytes()
    except OSError as error:
        raise FormatError("map %s: %s" % (path, error))
    if hashlib.sha256(data).hexdigest() != manifest["map"]["sha256"]:
        raise FormatError("map %s does not match the sha256 of the manifest" % path)
    return load_map(str(path))


def compare(expected_dir, capture_dir, report_path=None):
    expected_dir = Path(expected_dir)
    manifest = load_manifest(expected_dir)
    names = field_names(load_map_checked(manifest))
    events = int(manifest["events"])

    expected_paths = [expected_dir / "expected" / ("lane_%02d.frames" % j) for j in range(OUT_LANES)]
    expected = [read_frames(path, j) for j, path in enumerate(expected_paths)]
    for path, rows in zip(expected_paths, expected):
        if len(rows) != events:
            raise FormatError("%s: %d events, the manifest %d" % (path, len(rows), events))
    capture_paths = [Path(capture_dir) / "out" / ("lane_%02d.bits" % j) for j in range(OUT_LANES)]
    streams = [read_stream(path, "out", j) for j, path in enumerate(capture_paths)]
    timed = [stream.time_origin is not None for stream in streams]
    if any(timed) and not all(timed):
        raise FormatError("%s: no time_origin_bits, which %s carries; every capture or none must carry it"
                          % (capture_paths[timed.index(False)], capture_paths[timed.index(True)].name))

    results = [compare_lane(j, streams[j], expected[j], int(manifest["first_xing"]), names[j])
               for j in range(OUT_LANES)]

    # skew over the events that every lane holds, on the common time base
    origins = [stream.time_origin or 0 for stream in streams]
    common = set(range(events))
    for result in results:
        common &= set(result.starts)
    skew = None
    for event in sorted(common):
        times = [origins[j] + results[j].starts[event] for j in range(OUT_LANES)]
        skew = max(skew or 0, max(times) - min(times))
    latencies = [result.latency for result in results if result.latency is not None]
    latency = max(latencies) if latencies and all(timed) else None

    reasons = []
    for result in results:
        if result.problem:
            reasons.append("lane %d: %s" % (result.lane, result.problem))
        for name in ("different", "marked", "missing"):
            if result.counts[name] and not result.problem:
                reasons.append("lane %d: %d %s frames%s" % (result.lane, result.counts[name], name,
                               " (%s)" % _range_text(result.missing[:LISTED]) if name == "missing" else ""))
    if skew is not None and skew > int(manifest["skew_limit_bits"]):
        reasons.append("skew %d bit times exceeds %d" % (skew, int(manifest["skew_limit_bits"])))
    if latency is not None and latency != int(manifest["latency_bits"]):
        reasons.append("latency %d bit times, expected %d" % (latency, int(manifest["latency_bits"])))

    for result in results:
        print("lane %02d: alignment %s, exact %d, different %d, marked %d, missing %d, latency %s"
              % (result.lane, "none" if result.alignment is None else result.alignment,
                 result.counts["exact"], result.counts["different"], result.counts["marked"],
                 result.counts["missing"], "-" if result.latency is None else result.latency))
        for item in result.differences:
            print("  event %d%s: %s" % (item["event"], " (marked)" if item["marked"] else "",
                                        ", ".join("%s bit %d" % (f["field"], f["bit"]) for f in item["fields"])))
        if result.missing:
            print("  missing: %s" % _range_text(result.missing[:LISTED]))
    print("skew %s bit times, latency %s bit times (expected %d)"
          % ("-" if skew is None else skew, "-" if latency is None else latency, int(manifest["latency_bits"])))
    print("compare: %s%s" % ("FAIL" if reasons else "PASS", (" (" + "; ".join(reasons) + ")") if reasons else ""))

    if report_path:
        report = {
            "format": "seafloor-tpg compare 1",
            "verdict": "fail" if reasons else "pass",
            "reasons": reasons,
            "events": events,
            "skew_bits": skew,
            "latency_bits": latency,
            "expected_latency_bits": int(manifest["latency_bits"]),
            "lanes": [{"lane": r.lane, "alignment_bit": r.alignment, **r.counts, "latency_bits": r.latency,
                       "differences": r.differences, "missing_events": r.missing[:LISTED]} for r in results],
        }
        Path(report_path).write_text(yaml.safe_dump(report, sort_keys=False))
    return 1 if reasons else 0
