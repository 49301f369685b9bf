import re
from pathlib import Path

FRAME_BITS = 384
RATE_MBPS = 480
LINE_BITS = 96

STREAM_TITLE = "# seafloor-tpg stream 1"
FRAMES_TITLE = "# seafloor-tpg frames 1"
STREAM_KEYS = ("lane", "direction", "rate_mbps", "time_origin_bits", "events", "lead_events", "source")
STREAM_REQUIRED = ("lane", "direction", "rate_mbps")
INTEGER_KEYS = ("lane", "rate_mbps", "time_origin_bits", "events", "lead_events")

HEADER = re.compile(r"# (\S+) (.+)$")


class FormatError(Exception):
    pass


class Stream:
    def __init__(self, lane, direction, bits, time_origin=None, extra=None):
        self.lane = lane
        self.direction = direction
        self.bits = bits
        self.time_origin = time_origin
        self.extra = dict(extra or {})

    def __len__(self):
        return len(self.bits)


def _header(path, lines, title, allowed):
    if not lines or lines[0].rstrip("\r\n") != title:
        raise FormatError("%s:1: first line must be exactly %r" % (path, title))
    header = {}
    number = 1
    for number, line in enumerate(lines[1:], start=2):
        text = line.rstrip("\r\n")
        if not text.startswith("#"):
            return header, number - 1
        match = HEADER.match(text)
        if not match:
            raise FormatError("%s:%d: header line is not '# key value': %r" % (path, number, text))
        key, value = match.group(1), match.group(2)
        if allowed is not None and key not in allowed:
            raise FormatError("%s:%d: unknown header key %r" % (path, number, key))
        if key in header:
            raise FormatError("%s:%d: header key %r given twice" % (path, number, key))
        header[key] = value
    return header, len(lines)


def read_stream(path, direction=None, lane=None):
    path = Path(path)
    try:
        lines = path.read_text(encoding="ascii").split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise FormatError("%s: cannot read: %s" % (path, error))
    header, body = _header(path, lines, STREAM_TITLE, STREAM_KEYS)
    for key in STREAM_REQUIRED:
        if key not in header:
            raise FormatError("%s: header key %r missing" % (path, key))
    for key in INTEGER_KEYS:
        if key in header and not re.fullmatch(r"-?\d+", header[key]):
            raise FormatError("%s: header %s %r is not a decimal integer" % (path, key, header[key]))
    if int(header["rate_mbps"]) != RATE_MBPS:
        raise FormatError("%s: rate_mbps %s, the lanes run at %d" % (path, header["rate_mbps"], RATE_MBPS))
    if header["direction"] not in ("in", "out"):
        raise FormatError("%s: direction %r is neither in nor out" % (path, header["direction"]))
    if direction is not None and header["direction"] != direction:
        raise FormatError("%s: direction %s, expected %s" % (path, header["direction"], direction))
    if lane is not None and int(header["lane"]) != lane:
        raise FormatError("%s: header lane %s in the file of lane %d" % (path, header["lane"], lane))

    chunks = []
    for number in range(body, len(lines)):
        text = lines[number]
        if text.startswith("#"):
            raise FormatError("%s:%d: header line after the bits" % (path, number + 1))
        cleaned = re.sub(r"[ \t\r]", "", text)
        if cleaned.strip("01"):
            bad = next(c for c in cleaned if c not in "01")
            raise FormatError("%s:%d: character %r in the bits" % (path, number + 1, bad))
        chunks.append(cleaned)
    bits = "".join(chunks).encode("ascii")
    origin = int(header["time_origin_bits"]) if "time_origin_bits" in header else None
    extra = {key: value for key, value in header.items() if key not in ("lane", "direction", "rate_mbps",
                                                                          "time_origin_bits")}
    return Stream(int(header["lane"]), header["direction"], bytes(b - 48 for b in bits), origin, extra)


def write_stream(path, stream):
    lines = [STREAM_TITLE, "# lane %d" % stream.lane, "# direction %s" % stream.direction,
             "# rate_mbps %d" % RATE_MBPS]
    if stream.time_origin is not None:
        lines.append("# time_origin_bits %d" % stream.time_origin)
    for key, value in stream.extra.items():
        lines.append("# %s %s" % (key, value))
    text = bytes(b + 48 for b in stream.bits).decode("ascii")
    lines.extend(text[k:k + LINE_BITS] for k in range(0, len(text), LINE_BITS))
    Path(path).write_text("\n".join(lines) + "\n")


def frame_to_bits(frame, width=FRAME_BITS):
    return bytes((frame >> (width - 1 - k)) & 1 for k in range(width))


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def write_frames(path, lane, rows):
    lines = [FRAMES_TITLE, "# lane %d" % lane, "# direction out", "# events %d" % len(rows)]
    for event, frame, care in rows:
        lines.append("%d %096x %096x" % (event, frame, care))
    Path(path).write_text("\n".join(lines) + "\n")


def read_frames(path, lane):
    path = Path(path)
    try:
        lines = path.read_text(encoding="ascii").split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise FormatError("%s: cannot read: %s" % (path, error))
    header, body = _header(path, lines, FRAMES_TITLE, ("lane", "direction", "events"))
    for key in ("lane", "direction", "events"):
        if key not in header:
            raise FormatError("%s: header key %r missing" % (path, key))
    if header["lane"] != str(lane) or header["direction"] != "out":
        raise FormatError("%s: header names lane %s %s, expected lane %d out"
                          % (path, header["lane"], header["direction"], lane))
    rows = []
    for number in range(body, len(lines)):
        text = lines[number].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or not fields[0].isdigit() or len(fields[1]) != 96 or len(fields[2]) != 96:
            raise FormatError("%s:%d: expected 'event frame care' with 96 hex digits each" % (path, number + 1))
        try:
            rows.append((int(fields[0]), int(fields[1], 16), int(fields[2], 16)))
        except ValueError:
            raise FormatError("%s:%d: not hex" % (path, number + 1))
    if len(rows) != int(header["events"]):
        raise FormatError("%s: %d frames, header says %s" % (path, len(rows), header["events"]))
    if [row[0] for row in rows] != list(range(len(rows))):
        raise FormatError("%s: events are not numbered 0 to %d in order" % (path, len(rows) - 1))
    return rows
