import binascii
import os
import random
import re

import yaml

FRAME_BITS = 384
MARKER = "10111100"
INVERTED_MARKER = "01000011"
ORBIT = 3564

STREAM_KEYS = {
    "lane": int,
    "direction": str,
    "rate_mbps": int,
    "time_origin_bits": int,
    "events": int,
    "lead_events": int,
    "source": str,
}
STREAM_REQUIRED = ("lane", "direction", "rate_mbps")


class KitFileError(ValueError):
    pass


def crc16(bits):
    # both frame CRCs cover a whole number of bytes
    assert len(bits) % 8 == 0
    return binascii.crc_hqx(int(bits, 2).to_bytes(len(bits) // 8, "big"), 0xFFFF)


def bits_of(value, width):
    return format(value, "0%db" % width)


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def xing_of_event(first_xing, event):
    return (first_xing + 32 * event) % ORBIT


def generator_energies(seed, event, lane):
    draw = random.Random(seed * 1048576 + (event + 1024) * 32 + lane)
    energies = []
    for _ in range(48):
        roll = draw.random()
        if roll < 0.25:
            energies.append(0)
        elif roll < 0.55:
            energies.append(draw.randrange(1, 8))
        else:
            energies.append(draw.randrange(128))
    return energies


# input frames

def input_frame(xing, energies, reserved=0):
    body = bits_of(xing, 12) + "".join(bits_of(energy, 7) for energy in energies)
    body += bits_of(reserved, 12)
    return MARKER + body + bits_of(crc16(body), 16)


def decode_input_frame(bits):
    assert len(bits) == FRAME_BITS
    return {
        "marker": int(bits[0:8], 2),
        "xing": int(bits[8:20], 2),
        "energies": [int(bits[20 + 7 * cell:27 + 7 * cell], 2) for cell in range(48)],
        "reserved": int(bits[356:368], 2),
        "crc": int(bits[368:384], 2),
        "crc_good": crc16(bits[8:368]) == int(bits[368:384], 2),
    }


# output frames

def output_crc_good(bits):
    return crc16(bits[:368]) == int(bits[368:384], 2)


def with_good_crc(bits):
    return bits[:368] + bits_of(crc16(bits[:368]), 16)


# stream files

def read_stream(path):
    name = os.path.basename(path)
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[0] != "# seafloor-tpg stream 1":
        raise KitFileError("%s:1: not a stream file" % path)

    header = {}
    number = 1
    while number < len(lines) and lines[number].startswith("#"):
        match = re.fullmatch(r"# (\S+) (\S.*)", lines[number])
        if not match or match.group(1) not in STREAM_KEYS or match.group(1) in header:
            raise KitFileError("%s:%d: bad header line" % (path, number + 1))
        header[match.group(1)] = STREAM_KEYS[match.group(1)](match.group(2))
        number += 1

    chunks = []
    for offset, line in enumerate(lines[number:]):
        chunk = re.sub(r"[ \t\r]", "", line)
        if chunk.strip("01"):
            raise KitFileError("%s:%d: bad bit line" % (path, number + offset + 1))
        chunks.append(chunk)

    for key in STREAM_REQUIRED:
        if key not in header:
            raise KitFileError("%s: no %s header" % (path, key))
    match = re.fullmatch(r"lane_(\d\d)\.bits", name)
    if match and int(match.group(1)) != header["lane"]:
        raise KitFileError("%s: lane %d in a file of lane %s" % (path, header["lane"], match.group(1)))
    return header, "".join(chunks)


def write_stream(path, lane, bits, direction="out", time_origin=None, line_bits=96, extra=()):
    lines = ["# seafloor-tpg stream 1", "# lane %d" % lane, "# direction %s" % direction,
             "# rate_mbps 480"]
    if time_origin is not None:
        lines.append("# time_origin_bits %d" % time_origin)
    lines.extend(extra)
    lines.extend(bits[start:start + line_bits] for start in range(0, len(bits), line_bits))
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# expected files

def read_frames(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != "# seafloor-tpg frames 1":
        raise KitFileError("%s:1: not a frames file" % path)
    header = {}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            if rows:
                raise KitFileError("%s:%d: header after frames" % (path, number))
            key, value = line[2:].split(" ", 1)
            header[key] = value
            continue
        columns = line.split()
        if (len(columns) != 3 or not all(len(column) == 96 for column in columns[1:])
                or int(columns[0]) != len(rows)):
            raise KitFileError("%s:%d: bad frame line" % (path, number))
        rows.append((bits_of(int(columns[1], 16), FRAME_BITS), bits_of(int(columns[2], 16), FRAME_BITS)))
    for key in ("lane", "direction", "events"):
        if key not in header:
            raise KitFileError("%s: no %s header" % (path, key))
    header["lane"] = int(header["lane"])
    header["events"] = int(header["events"])
    return header, rows


def read_fields(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != "# seafloor-tpg fields 1":
        raise KitFileError("%s:1: not a fields file" % path)
    fields = []
    for number, line in enumerate(lines[1:], 2):
        columns = line.split()
        if len(columns) != 8 or columns[4] not in ("cell", "sum"):
            raise KitFileError("%s:%d: bad field line" % (path, number))
        event, lane, first_bit, width = (int(column) for column in columns[:4])
        fields.append({"event": event, "lane": lane, "first_bit": first_bit, "width": width,
                       "kind": columns[4], "bin": int(columns[5]), "rank": int(columns[6]),
                       "value": int(columns[7], 16)})
    return fields


def read_manifest(path):
    with open(path) as handle:
        return yaml.safe_load(handle)


def read_register_writes(path):
    # as the testbench reads it: the title, reference_lane, lock_lanes, then "aaaa dddd" lines
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        raise KitFileError("%s: last line not ended" % path)
    lines = text[:-1].split("\n")
    if lines[0] != "# seafloor-tpg register writes 1":
        raise KitFileError("%s:1: not a register writes file" % path)
    header = {}
    for number, (key, pattern) in enumerate((("reference_lane", r"\d+"), ("lock_lanes", r"0x[0-9a-f]{6}")), 2):
        match = re.fullmatch(r"# %s (%s)" % (key, pattern), lines[number - 1] if len(lines) >= number else "")
        if not match:
            raise KitFileError("%s:%d: no %s line" % (path, number, key))
        header[key] = int(match.group(1), 0)
    writes = []
    for number, line in enumerate(lines[3:], 4):
        if not re.fullmatch(r"[0-9a-f]{4} [0-9a-f]{4}", line):
            raise KitFileError("%s:%d: not a write" % (path, number))
        writes.append({"address": int(line[:4], 16), "data": int(line[5:], 16)})
    return header, writes


def load_vectors(directory):
    manifest = read_manifest(os.path.join(directory, "manifest.yaml"))
    inputs = {lane: read_stream(os.path.join(directory, "in", "lane_%02d.bits" % lane))
              for lane in range(24)}
    expected = {lane: read_frames(os.path.join(directory, "expected", "lane_%02d.frames" % lane))
                for lane in range(16)}
    fields = read_fields(os.path.join(directory, "expected", "fields.txt"))
    return manifest, inputs, expected, fields


# spy word files

def spy_words(lane_bits, pointer_start=0, reads=1536):
    # lane_bits maps each lane to its 1,024 captured bits, earliest first
    words = []
    for read in range(reads):
        group, word = divmod(pointer_start + read, 256)
        value = 0
        for position in range(4):
            lane = 4 * group + position
            nibble = int(lane_bits[lane][4 * word:4 * word + 4], 2)
            value |= nibble << (4 * position)
        words.append(value)
    return words


def write_spy(path, words, pointer_start=0):
    lines = ["# seafloor-tpg spy 1", "# pointer_start 0x%03x" % pointer_start]
    lines.extend("%04x" % word for word in words)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_spy_frames(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if lines[0] != "# seafloor-tpg spy frames 1":
        raise KitFileError("%s:1: not a spy frames file" % path)
    frames = []
    for number, line in enumerate(lines[1:], 2):
        if line.startswith("#"):
            continue
        columns = line.split()
        if len(columns) != 6 or columns[2] not in ("good", "bad"):
            raise KitFileError("%s:%d: bad spy frame line" % (path, number))
        frames.append({"lane": int(columns[0]), "bit": int(columns[1]), "crc": columns[2],
                       "xing": int(columns[3]), "energies": columns[4], "frame": columns[5]})
    return frames
