import re
from pathlib import Path

import yaml

from model.frames import FRAME_BITS, MARKER, parse_input_frame
from model.tpg_model import LOCKED, EventInput, LaneInput, Model, load_map

from .pins import ROOT
from .streams import FormatError, Stream, write_frames, write_stream

SPY_TITLE = "# seafloor-tpg spy 1"
GROUPS = 6
WORDS = 256
LANES = 24
OUT_LANES = 16
INVERTED_MARKER = MARKER ^ 0xFF
DIGITS = bytes.maketrans(b"\x00\x01", b"01")


def read_words(path):
    path = Path(path)
    try:
        lines = path.read_text(encoding="ascii").split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise FormatError("%s: cannot read: %s" % (path, error))
    if lines[0].rstrip("\r") != SPY_TITLE:
        raise FormatError("%s:1: first line must be exactly %r" % (path, SPY_TITLE))
    pointer = None
    number = 1
    while number < len(lines) and lines[number].startswith("#"):
        match = re.fullmatch(r"# (\S+) (.+)", lines[number].rstrip("\r"))
        if not match:
            raise FormatError("%s:%d: header line is not '# key value'" % (path, number + 1))
        if match.group(1) == "pointer_start":
            if not re.fullmatch(r"0x[0-9a-fA-F]+", match.group(2)):
                raise FormatError("%s:%d: pointer_start %r is not 0x and hex digits" % (path, number + 1, match.group(2)))
            pointer = int(match.group(2), 16)
        number += 1
    if pointer is None:
        raise FormatError("%s: header pointer_start missing" % path)
    if pointer >> 8 >= GROUPS or pointer >> 11:
        raise FormatError("%s: pointer_start 0x%x names group %d, the spy has %d" % (path, pointer, pointer >> 8, GROUPS))

    words = [[None] * WORDS for _ in range(GROUPS)]
    reads = 0
    for number in range(number, len(lines)):
        text = lines[number].strip()
        if not text:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{4}", text):
            raise FormatError("%s:%d: %r is not 4 hex digits" % (path, number + 1, text))
        group, word = divmod(pointer + reads, WORDS)
        if group >= GROUPS:
            raise FormatError("%s:%d: read %d runs past word 255 of group 5" % (path, number + 1, reads))
        words[group][word] = int(text, 16)
        reads += 1
    return pointer, words


def lane_bits(words, lane):
    group, nibble = divmod(lane, 4)
    column = words[group]
    first = next((k for k in range(WORDS) if column[k] is not None), None)
    if first is None:
        return None, 0
    bits = []
    for k in range(first, WORDS):
        if column[k] is None:
            break
        value = (column[k] >> (4 * nibble)) & 0xF
        bits.extend((value >> shift) & 1 for shift in (3, 2, 1, 0))
    return bytes(bits), first


def find_frames(bits):
    text = bits.translate(DIGITS).decode()
    pattern = format(MARKER, "08b")
    inverted = format(INVERTED_MARKER, "08b")
    markers = [start for start in range(len(text) - 7) if text.startswith(pattern, start)]
    inverted_count = sum(1 for start in range(len(text) - 7) if text.startswith(inverted, start))
    frames = []
    for start in markers:
        if start + FRAME_BITS <= len(text):
            value = int(text[start:start + FRAME_BITS], 2)
            frames.append((start, value, parse_input_frame(value)))
    return markers, inverted_count, frames


def diagnose(bits, markers, frames):
    if bits is None:
        return "not_read"
    if not any(bits):
        return "stuck_0"
    if all(bits):
        return "stuck_1"
    if any(parsed.crc_ok for _, _, parsed in frames):
        return "frames"
    if any(parsed.crc_ok for _, _, parsed in find_frames(bytes(1 - bit for bit in bits))[2]):
        return "inverted"
    if any(b - a == FRAME_BITS for a in markers for b in markers):
        return "crc"
    if markers:
        return "marker"
    return "no_marker"


def decode(variant, words_path, out, map_path=None, with_model=False, reference=0, enable=None):
    pointer, words = read_words(words_path)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)

    summary = []
    frame_lines = ["# seafloor-tpg spy frames 1"]
    good = {}
    for lane in range(LANES):
        bits, first = lane_bits(words, lane)
        markers, inverted, frames = find_frames(bits or b"")
        if bits is not None:
            write_stream(out / ("lane_%02d.bits" % lane), Stream(lane, "in", bits, None, {"source": "spy capture"}))
        for start, value, parsed in frames:
            energies = 0
            for energy in parsed.energies:
                energies = (energies << 7) | energy
            frame_lines.append("%d %d %s %d %084x %096x" % (lane, start, "good" if parsed.crc_ok else "bad",
                                                           parsed.xing, energies, value))
            if parsed.crc_ok:
                good.setdefault(lane, []).append((start, value, parsed))
        summary.append({
            "lane": lane, "first_word": first if bits is not None else None,
            "words": 0 if bits is None else len(bits) // 4, "bits": 0 if bits is None else len(bits),
            "ones": 0 if bits is None else sum(bits), "markers": markers, "inverted_markers": inverted,
            "good_frames": sum(1 for _, _, parsed in frames if parsed.crc_ok),
            "bad_frames": sum(1 for _, _, parsed in frames if not parsed.crc_ok),
            "crossing_numbers": [parsed.xing for _, _, parsed in frames if parsed.crc_ok],
            "diagnosis": diagnose(bits, markers, frames),
        })
    (out / "frames.txt").write_text("\n".join(frame_lines) + "\n")
    (out / "summary.yaml").write_text(yaml.safe_dump({"format": "seafloor-tpg spy summary 1",
                                                      "pointer_start": pointer, "lanes": summary},
                                                     sort_keys=False))
    for item in summary:
        print("lane %02d: %-9s %4d bits, %d good and %d bad frames, crossing numbers %s"
              % (item["lane"], item["diagnosis"], item["bits"], item["good_frames"], item["bad_frames"],
                 item["crossing_numbers"] or "-"))

    if with_model:
        run_model(variant, map_path, good, out / "expected", reference, enable)
    return summary


def run_model(variant, map_path, good, out, reference, enable):
    map_path = Path(map_path) if map_path else ROOT / "maps" / ("variant_%s.json" % variant)
    tpg_map = load_map(str(map_path))
    if not tpg_map.lane_present[reference]:
        raise FormatError("reference lane %d has no receiver in variant %s" % (reference, variant))
    crossings = [parsed.xing for _, _, parsed in good.get(reference, [])]
    if not crossings:
        raise FormatError("the reference lane %d holds no frame with a good CRC, so no event to model" % reference)
    model = Model(tpg_map)
    enable = tpg_map.present_mask if enable is None else enable
    outputs = []
    for xing in crossings:
        lanes = []
        for lane in range(LANES):
            window = next((value for _, value, parsed in good.get(lane, []) if parsed.xing == xing), None)
            lanes.append(LaneInput(window=window, arrival=0))
            # every lane is taken as locked and expecting this frame
            receiver = model.receivers[lane]
            receiver.state, receiver.good, receiver.expected, receiver.arrival = LOCKED, 0, xing, 0
        outputs.append(model.step(EventInput(lanes=lanes, host_enable=enable, slot_xing=xing, xing_valid=True)))
    out.mkdir(parents=True, exist_ok=True)
    full = (1 << FRAME_BITS) - 1
    for j in range(OUT_LANES):
        write_frames(out / ("lane_%02d.frames" % j), j,
                     [(event, output.frames[j], full) for event, output in enumerate(outputs)])
    print("model: %d events (crossing numbers %s) written to %s" % (len(outputs), crossings, out))
