"""Runs the model over a scenario and writes the expected output frames.

    python3 -m model run MAP SCENARIO -o FRAMES [--counters FILE] [--json FILE]
    python3 -m model gen MAP -o SCENARIO [--events N] [--seed S] [--errors]

Scenario (JSON):

    {"good_frames": 2,                    host GOOD_FRAMES, default 2
     "bank": 0,                           active bank before event 0, default 0
     "events": [
       {"slot_xing": 32,                  slot crossing number; null = not yet seeded
        "blank": false,                   event disturbed by a resync or core reset
        "core_reset": [[first, last]],    slots from the event's slot 0 (0 to 135) in which the
                                          core datapath reset is asserted, default none
        "host_enable": "ffffff",          LANE_ENABLE, hex string or int, default the present lanes
        "swap": false,                    bank swap that takes effect at this event
        "table_writes": [[bin, index, value]],  to the inactive bank, after the swap, before expansion
        "clear_counters": false,          applied before this event
        "good_frames": 2,                 optional change of the host setting
        "lanes": [null | "hex" | {"window": "hex" | null, "arrival": 0, "reset": false}] x 24}]}

A lane window is the 384 bits (96 hex digits) that the receiver sees in the event's frame
period, null when the lane carries no signal. arrival is the word (relative to word 0, so -4..24
is inside the window) at which the frame's first bit arrives.

FRAMES has one line per event and output lane, "<event> <lane> <96 hex digits>", lane 0..15.
--counters writes "<event> <lane> <crc_errors> <lock_losses> <window_errors> <masked_events>
<locked>" for the 24 input lanes after each event.
"""
import argparse
import json
import random
import sys

from .frames import build_input_frame, flip_bits, frame_hex, next_xing, truncate_frame
from .tpg_model import NUM_LANES, EventInput, LaneInput, Model


def _integer(value):
    return int(value, 16) if isinstance(value, str) else int(value)


def _lane(value):
    if value is None or isinstance(value, str):
        value = {"window": value}
    window = value.get("window")
    return LaneInput(window=None if window is None else _integer(window),
                     arrival=int(value.get("arrival", 0)), reset=bool(value.get("reset", False)))


def run(map_path, scenario):
    model = Model(map_path)
    bank = int(scenario.get("bank", 0)) & 1
    good_frames = int(scenario.get("good_frames", 2))
    outputs = []
    for number, item in enumerate(scenario["events"]):
        if item.get("clear_counters"):
            model.clear_counters()
        if item.get("swap"):
            bank ^= 1
        for bin_index, index, value in item.get("table_writes", []):
            model.write_table(bank ^ 1, bin_index, index, value)
        good_frames = int(item.get("good_frames", good_frames))
        lanes = item["lanes"]
        if len(lanes) != NUM_LANES:
            raise ValueError("event %d has %d lanes" % (number, len(lanes)))
        slot_xing = item.get("slot_xing")
        event = EventInput(lanes=[_lane(value) for value in lanes],
                           host_enable=_integer(item.get("host_enable", model.map.present_mask)),
                           slot_xing=0 if slot_xing is None else int(slot_xing),
                           xing_valid=slot_xing is not None, blank=bool(item.get("blank", False)),
                           bank=bank, good_frames=good_frames,
                           core_reset=[tuple(pair) for pair in item.get("core_reset", [])])
        outputs.append(model.step(event))
    return outputs


def generate(map_path, events, seed, errors):
    rng = random.Random(seed)
    model = Model(map_path)
    present = model.map.lane_present
    xing = rng.randrange(3564)
    lane_xing = [xing] * NUM_LANES
    lane_arrival = [0] * NUM_LANES
    scenario = {"good_frames": 2, "bank": 0, "events": []}
    for number in range(events):
        lanes = []
        for lane in range(NUM_LANES):
            if not present[lane]:
                lanes.append(None)
                continue
            energies = [rng.choice((0, rng.randrange(128), rng.randrange(4)))
                        for _ in range(48)]
            frame = build_input_frame(lane_xing[lane], energies)
            draw = rng.random() if errors else 1.0
            if draw < 0.008:
                frame = flip_bits(frame, [rng.randrange(20, 384)])
            elif draw < 0.012:
                frame = flip_bits(frame, [rng.randrange(8)])
            elif draw < 0.016:
                frame = truncate_frame(frame, rng.randrange(20, 384))
            elif draw < 0.02:
                frame = None
            elif draw < 0.024:
                lane_xing[lane] = next_xing(lane_xing[lane])
            if errors and number % 17 == 5 and lane == number % NUM_LANES:
                lane_arrival[lane] = rng.randrange(-6, 27)
            lanes.append({"window": None if frame is None else frame_hex(frame),
                          "arrival": lane_arrival[lane]})
            lane_xing[lane] = next_xing(lane_xing[lane])
        item = {"slot_xing": xing, "lanes": lanes}
        if errors and number % 11 == 3:
            item["swap"] = True
            item["table_writes"] = [[rng.randrange(len(model.map.bins)), rng.randrange(8),
                                     rng.randrange(1 << 13)]]
        if errors and number % 13 == 7:
            item["host_enable"] = "%06x" % (model.map.present_mask & ~(1 << rng.randrange(24)))
        scenario["events"].append(item)
        xing = next_xing(xing)
    return scenario


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("map")
    run_parser.add_argument("scenario")
    run_parser.add_argument("-o", "--output", required=True)
    run_parser.add_argument("--counters")
    run_parser.add_argument("--json")
    gen_parser = commands.add_parser("gen")
    gen_parser.add_argument("map")
    gen_parser.add_argument("-o", "--output", required=True)
    gen_parser.add_argument("--events", type=int, default=32)
    gen_parser.add_argument("--seed", type=int, default=1)
    gen_parser.add_argument("--errors", action="store_true")
    args = parser.parse_args(argv)

    if args.command == "gen":
        with open(args.output, "w") as handle:
            json.dump(generate(args.map, args.events, args.seed, args.errors), handle, indent=1)
            handle.write("\n")
        return 0

    with open(args.scenario) as handle:
        scenario = json.load(handle)
    outputs = run(args.map, scenario)
    with open(args.output, "w") as handle:
        for number, output in enumerate(outputs):
            for lane, frame in enumerate(output.frames):
                handle.write("%d %d %s\n" % (number, lane, frame_hex(frame)))
    if args.counters:
        with open(args.counters, "w") as handle:
            for number, output in enumerate(outputs):
                for lane, counters in enumerate(output.counters):
                    handle.write("%d %d %d %d %d %d %d\n" % (
                        number, lane, counters["crc_errors"], counters["lock_losses"],
                        counters["window_errors"], counters["masked_events"],
                        int(output.locked[lane])))
    if args.json:
        with open(args.json, "w") as handle:
            json.dump([{"status": output.status, "frames": [frame_hex(f) for f in output.frames],
                        "delivered": ["%012x" % mask for mask in output.delivered],
                        "counters": output.counters, "lane_state": output.lane_state,
                        "kept": output.kept, "sums": output.sums} for output in outputs],
                      handle, indent=1)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
