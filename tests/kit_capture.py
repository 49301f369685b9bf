from pathlib import Path

import yaml

from kit.streams import FRAME_BITS, Stream, frame_to_bits, read_frames, read_stream, write_stream

OUT_LANES = 16
GROUPS = 6
SPY_WORDS = 256


def make_capture(vectors, out, start=-700, after=500, origin=True, shift=None, change=None, latency=None,
                 events=None):
    # the output lanes as the device should send them, each event's frame ending at its latency,
    # captured from bit time start; change(lane, event, frame) plants a fault
    vectors, out = Path(vectors), Path(out)
    manifest = yaml.safe_load((vectors / "manifest.yaml").read_text())
    latency = manifest["latency_bits"] if latency is None else latency
    (out / "out").mkdir(parents=True, exist_ok=True)
    for lane in range(OUT_LANES):
        rows = read_frames(vectors / "expected" / ("lane_%02d.frames" % lane), lane)
        first = latency - FRAME_BITS + (shift or {}).get(lane, 0)
        bits = bytearray()
        for event, frame, _ in rows[:events]:
            if change:
                frame = change(lane, event, frame)
            bits += bytes(FRAME_BITS) if frame is None else frame_to_bits(frame)
        data = bytes(first - start) + bytes(bits) + bytes(after)
        write_stream(out / "out" / ("lane_%02d.bits" % lane), Stream(lane, "out", data, start if origin else None))
    return out


def spy_words(vectors, time_bits, lanes=24, change=None):
    # what a spy capture of rx_word would hold from bit time time_bits on, all 24 lanes from one word
    vectors = Path(vectors)
    words = [[0] * SPY_WORDS for _ in range(GROUPS)]
    for lane in range(lanes):
        stream = read_stream(vectors / "in" / ("lane_%02d.bits" % lane), "in", lane)
        first = time_bits - stream.time_origin
        bits = stream.bits[first:first + 4 * SPY_WORDS]
        if change:
            bits = change(lane, bits)
        group, nibble = divmod(lane, 4)
        for k in range(SPY_WORDS):
            value = bits[4 * k] << 3 | bits[4 * k + 1] << 2 | bits[4 * k + 2] << 1 | bits[4 * k + 3]
            words[group][k] |= value << (4 * nibble)
    return words


def write_spy(path, words, pointer=0, reads=GROUPS * SPY_WORDS):
    lines = ["# seafloor-tpg spy 1", "# pointer_start 0x%03x" % pointer]
    for k in range(reads):
        group, word = divmod(pointer + k, SPY_WORDS)
        lines.append("%04x" % words[group][word])
    Path(path).write_text("\n".join(lines) + "\n")
    return path
