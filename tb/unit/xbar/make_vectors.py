#!/usr/bin/env python3
"""Stimulus and expected keys for the crossbar testbench, from a JSON map."""
import argparse
import json
import random
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
LANES = 24
ENERGY_BITS = 7
KEY_BITS = 14
ID_BITS = KEY_BITS - ENERGY_BITS
CYCLES = 48


def timing_constant(name):
    text = (ROOT / "rtl" / "part" / "tpg_timing_pkg.sv").read_text()
    match = re.search(rf"localparam int {name} = (\d+);", text)
    if not match:
        raise SystemExit(f"{name} not found in tpg_timing_pkg.sv")
    return int(match.group(1))


def slot_table(mapping):
    """(port, cycle) -> (lane, cell, local id) over every bin."""
    slots = {}
    for entry in mapping["bins"]:
        for cell in entry["cells"]:
            port = entry["port_base"] + cell["port"]
            slots[(port, cell["cycle"])] = (cell["lane"], cell["cell"], cell["local_id"])
    return slots


def sequence(generator):
    """Input cycles as (reset, start, event cycle or None, event number or None).

    Back-to-back events, idle gaps, an event cut short by an early start, and a reset in the
    middle of an event.
    """
    plan = [("event", 48)] * 4 + [("idle", 5), ("event", 48), ("idle", 1), ("event", 48),
            ("event", 20), ("event", 48), ("event", 30), ("reset", 3), ("idle", 4)]
    plan += [("event", 48)] * 3
    plan += [("event", 48) if generator.random() < 0.8 else ("idle", generator.randint(1, 7))
             for _ in range(10)]
    plan += [("idle", 2)]
    rows = []
    event = 0
    for kind, length in plan:
        for cycle in range(length):
            if kind == "event":
                rows.append((False, cycle == 0, cycle, event))
            else:
                rows.append((kind == "reset", False, None, None))
        if kind == "event":
            event += 1
    return rows, event


def build(mapping, seed, latency):
    generator = random.Random(seed)
    ports = mapping["ports"]
    slots = slot_table(mapping)
    rows, events = sequence(generator)
    energies = [[[generator.choice([0, 127, generator.randrange(128)]) for _ in range(CYCLES)]
                 for _ in range(LANES)] for _ in range(events)]

    stimulus, keys = [], []
    for reset, start, cycle, event in rows:
        word = 0
        for lane in range(LANES):
            value = energies[event][lane][cycle] if event is not None else generator.randrange(128)
            word |= value << (lane * ENERGY_BITS)
        stimulus.append((int(not reset) << (LANES * ENERGY_BITS + 1))
                        | (int(start) << (LANES * ENERGY_BITS)) | word)
        out = 0
        if event is not None:
            for port in range(ports):
                slot = slots.get((port, cycle))
                if slot:
                    lane, cell, local_id = slot
                    key = energies[event][lane][cell] << ID_BITS | (~local_id & (1 << ID_BITS) - 1)
                    out |= key << (port * KEY_BITS)
        keys.append((int(start), out))

    # output seen after clock edge i: the keys of input cycle i - latency + 1, zero near a reset
    expected = []
    for index in range(len(rows)):
        source = index - latency + 1
        recent_reset = any(rows[j][0] for j in range(max(0, source), index + 1))
        if source < 0 or recent_reset:
            expected.append(0)
        else:
            start, out = keys[source]
            expected.append(start << (ports * KEY_BITS) | out)
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected nonzero key, so the testbench must fail")
    args = parser.parse_args()

    mapping = json.loads(Path(args.map).read_text())
    stimulus, expected = build(mapping, args.seed, timing_constant("XBAR_LATENCY"))
    if args.corrupt:
        index = next(i for i, value in enumerate(expected) if value and i > len(expected) // 2)
        expected[index] ^= 1 << (KEY_BITS - 1)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stim_digits = -(-(LANES * ENERGY_BITS + 2) // 4)
    key_digits = -(-(mapping["ports"] * KEY_BITS + 1) // 4)
    (out / "stim.hex").write_text("".join(f"{v:0{stim_digits}x}\n" for v in stimulus))
    (out / "expect.hex").write_text("".join(f"{v:0{key_digits}x}\n" for v in expected))
    (out / "length.hex").write_text(f"{len(stimulus):08x}\n")


if __name__ == "__main__":
    main()
