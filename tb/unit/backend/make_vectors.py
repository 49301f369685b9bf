#!/usr/bin/env python3
"""Stimulus and expected frames for the expansion, packer, tx_frame and control_regs testbench."""
import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "gen"))

from model.frames import build_output_frame  # noqa: E402

SLOT_CYCLES = 48
SORT_DONE = 86
OUT_START = 88
FIRST_EVENT_PERIOD = 2
RESET_CYCLES = 4
RANK_SLOTS = 32
CONTAINER_BITS = 5632
LANE_PAYLOAD_BITS = 352
OUT_LANES = 16
ADDRESS_BITS = 13
XING_STEP = 32
ORBIT = 3564
TABLE_BASE = 0x1000
COMMAND = 0x0001
STATUS = 0x0002
SWAP_EVENT_LO = 0x0012
SWAP_EVENT_HI = 0x0013
ID = 0x0000


def read_slack(bins, fields):
    """Smallest margin, in core cycles, between an expansion read and the first use of its field.

    Read slot s of a bin is addressed in cycle SORT_DONE + s // 2, its cell word is registered two
    cycles later, and payload cycle c is formed in cycle PAYLOAD_START + c - 1 (the packer select
    and the tx_frame output register), so the read meets the packer when s // 2 <= c + 1.
    """
    slack = None
    for b in bins:
        first = {}
        for f in fields:
            if f["kind"] == "cell" and f["bin"] == b["index"]:
                first[f["rank"]] = min(((f["offset"] + bit) % LANE_PAYLOAD_BITS) // 8
                                       for bit in range(f["width"]))
        for s, rank in enumerate(b["exp_order"]):
            margin = OUT_START + 2 - 1 + first[rank] - (SORT_DONE + s // 2 + 2)
            slack = margin if slack is None else min(slack, margin)
    return slack


def event_start(event):
    return SLOT_CYCLES * (event + FIRST_EVENT_PERIOD)


class Op:
    def __init__(self, cycle, write, addr, data=0, check=False, expect=0, error=False):
        self.cycle, self.write, self.addr, self.data = cycle, write, addr, data
        self.check, self.expect, self.error = check, expect, error

    def action(self):
        return self.cycle + 1


def load(args):
    data = json.loads(Path(args.map).read_text())
    bins = data["bins"]
    tables = []
    for b in bins:
        table = [0] * 128
        for cell in b["cells"]:
            table[cell["local_id"]] = cell["global_address"]
        tables.append(table)
    return data, bins, tables


def plan_ops(rng, bins, events):
    """Table traffic, three swaps and a table write in the cycle of the second swap."""
    ops = []
    nbins = len(bins)

    def table_addr(b, i):
        return TABLE_BASE + 128 * b + i

    # identification and a bad address
    ops.append(Op(10, False, ID, check=True, expect=None))
    ops.append(Op(16, False, 0x000F, check=True, expect=0, error=True))
    ops.append(Op(22, False, TABLE_BASE + 128 * nbins, check=True, expect=0, error=True))

    # rewrite part of the inactive bank while traffic runs
    cycle = 30
    written = []
    for b in range(nbins):
        for i in rng.sample(range(bins[b]["size"]), min(4, bins[b]["size"])):
            ops.append(Op(cycle, True, table_addr(b, i), rng.randrange(1 << ADDRESS_BITS)))
            written.append((b, i))
            cycle += 5
    for b, i in rng.sample(written, 12):
        ops.append(Op(cycle, False, table_addr(b, i), check=True))
        cycle += 5

    # first swap in mid-traffic, a second command while it is pending is refused
    swap_event_one = max(events // 4, cycle // SLOT_CYCLES)
    swap_one = event_start(swap_event_one) + 5
    ops.append(Op(swap_one, True, COMMAND, 0x4))
    ops.append(Op(swap_one + 5, False, STATUS, check=True))
    ops.append(Op(swap_one + 10, True, COMMAND, 0x4))
    ops.append(Op(swap_one + 15, False, STATUS, check=True))
    after = event_start(swap_event_one + 1) + 5
    ops.append(Op(after, False, STATUS, check=True))
    ops.append(Op(after + 5, False, SWAP_EVENT_LO, check=True))
    ops.append(Op(after + 10, False, SWAP_EVENT_HI, check=True))
    ops.append(Op(after + 15, True, STATUS, 0x8))
    ops.append(Op(after + 20, False, STATUS, check=True))
    # the old table is now the inactive bank
    cycle = after + 25
    for b, i in rng.sample(written, 6):
        ops.append(Op(cycle, False, table_addr(b, i), check=True))
        cycle += 5

    # second swap, with a table write performed in the swap cycle
    swap_two_event = max(events // 2, cycle // SLOT_CYCLES)
    ops.append(Op(event_start(swap_two_event) + 5, True, COMMAND, 0x4))
    swap_cycle = event_start(swap_two_event) + SORT_DONE - SLOT_CYCLES
    target = []
    for b in range(nbins):
        i = rng.randrange(bins[b]["size"])
        target.append((b, i))
    b, i = target[0]
    ops.append(Op(swap_cycle - 1, True, table_addr(b, i), rng.randrange(1 << ADDRESS_BITS)))
    cycle = swap_cycle + 4
    ops.append(Op(cycle, False, table_addr(b, i), check=True))
    cycle += 5
    for b, i in target[1:]:
        ops.append(Op(cycle, True, table_addr(b, i), rng.randrange(1 << ADDRESS_BITS)))
        cycle += 5

    # third swap brings the table with the swap-cycle write into use
    third = max(cycle + 5, event_start(3 * events // 4) + 5)
    ops.append(Op(third, True, COMMAND, 0x4))
    ops.append(Op(third + 5, False, STATUS, check=True))
    if event_start(events) < third + 10:
        raise SystemExit(f"make_vectors: {events} events are too few for the register traffic")
    return ops


def simulate(ops, tables, last_cycle):
    """Cycle model of the swap, table and status logic; returns the bank of each event."""
    banks = [list(map(list, tables)), list(map(list, tables))]
    active, pending, refused, swap_event = 0, False, False, 0
    by_action = {}
    for op in ops:
        by_action.setdefault(op.action(), []).append(op)
    answers = {}
    bank_at = {}
    for cycle in range(last_cycle):
        slot = cycle % SLOT_CYCLES
        swap_now = pending and slot == SORT_DONE % SLOT_CYCLES and cycle >= RESET_CYCLES
        table_bank = active ^ swap_now
        bank_at[cycle] = table_bank
        # status as seen by a read answered in this cycle
        status = (active << 6) | (refused << 3) | (pending << 2)
        for op in answers.pop(cycle, []):
            if op.addr == STATUS:
                op.expect = status
            elif op.addr == SWAP_EVENT_LO:
                op.expect = swap_event & 0xFFFF
            elif op.addr == SWAP_EVENT_HI:
                op.expect = swap_event >> 16
        command = False
        clear = 0
        for op in by_action.get(cycle, []):
            if op.addr >= TABLE_BASE and not op.error:
                b, i = (op.addr - TABLE_BASE) // 128, op.addr % 128
                bank = banks[1 - table_bank][b]
                if op.write:
                    bank[i] = op.data
                else:
                    op.expect = bank[i]
            elif op.addr == COMMAND and op.write and op.data & 0x4:
                command = True
            elif op.addr == STATUS and op.write:
                clear = op.data
            if op.check and not op.write and op.addr in (STATUS, SWAP_EVENT_LO, SWAP_EVENT_HI):
                answers.setdefault(cycle + 1, []).append(op)
        refused_set = command and pending and not swap_now
        refused = refused_set or (refused and not clear & 0x8)
        if swap_now:
            active ^= 1
            swap_event = cycle // SLOT_CYCLES - SORT_DONE // SLOT_CYCLES
        pending = (pending and not swap_now) or command
    return bank_at


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="JSON map of the variant")
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--events", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected frame, to show that the testbench fails")
    parser.add_argument("--late-order", action="store_true",
                        help="reverse every EXP_ORDER, to show that the slack check fails")
    parser.add_argument("--cells-package", metavar="PATH",
                        help="write the map package of the cells-only layout of release 1.0 here")
    parser.add_argument("--geometry", help="geometry file for --cells-package")
    args = parser.parse_args(argv)

    if args.cells_package:
        import mapgen
        package = Path(args.cells_package)
        package.parent.mkdir(parents=True, exist_ok=True)
        package.write_text(mapgen.render_package(mapgen.build_map(args.geometry, "cells")))

    rng = random.Random(args.seed)
    data, bins, tables = load(args)
    nbins = len(bins)
    fields = data["fields"]
    events = args.events
    variant_id = 0xA001 if data["variant"] == "A" else 0xB001

    if args.late_order:
        for b in bins:
            b["exp_order"].reverse()
    slack = read_slack(bins, fields)
    if slack < 0:
        raise SystemExit(f"make_vectors: EXP_ORDER reads a field {-slack} cycles too late for the packer")

    ops = plan_ops(rng, bins, events)
    for op in ops:
        if op.addr == ID:
            op.expect = variant_id
    last_cycle = event_start(events) + OUT_START + SLOT_CYCLES + 8

    # events
    xing = rng.randrange(ORBIT)
    event_words, key_words, sum_words, frame_words = [], [], [], []
    keys_by_event = []
    for event in range(events):
        xing_valid = event != 1
        blank_request = event == 3
        lane_masked = rng.random() < 0.3
        crc_error = rng.random() < 0.2
        event_words.append(xing << 4 | xing_valid << 3 | blank_request << 2 | lane_masked << 1 | crc_error)
        kept = []
        event_keys = []
        for b in bins:
            lids = rng.sample(range(b["size"]), b["budget"])
            energies = [0 if rng.random() < 0.15 else rng.randrange(1, 128) for _ in lids]
            keys = sorted(((e << 7) | (~lid & 0x7F) for e, lid in zip(energies, lids)), reverse=True)
            kept.append(keys)
            event_keys += keys + [0] * (RANK_SLOTS - len(keys))
        key_words.append(event_keys)
        sums = [rng.randrange(1 << 14) for _ in bins]
        sum_words.append(sums)
        keys_by_event.append((xing, xing_valid, blank_request, lane_masked, crc_error, kept, sums))
        xing = (xing + XING_STEP) % ORBIT

    bank_at = simulate(ops, tables, last_cycle)

    # expected frames, with the table contents each event reads
    banks_now = [list(map(list, tables)), list(map(list, tables))]
    writes = sorted((op.action(), op) for op in ops if op.write and op.addr >= TABLE_BASE)
    position = 0
    for event, (xing, xing_valid, blank_request, lane_masked, crc_error, kept, sums) in \
            enumerate(keys_by_event):
        read_cycle = event_start(event) + SORT_DONE
        while position < len(writes) and writes[position][0] < read_cycle:
            cycle, op = writes[position]
            b, i = (op.addr - TABLE_BASE) // 128, op.addr % 128
            banks_now[1 - bank_at[cycle]][b][i] = op.data
            position += 1
        bank = bank_at[read_cycle]
        blank = blank_request or not xing_valid
        container = 0
        if not blank:
            for f in fields:
                if f["kind"] == "cell":
                    key = kept[f["bin"]][f["rank"]]
                    energy, lid = key >> 7, ~key & 0x7F
                    value = 0 if energy == 0 else energy << ADDRESS_BITS | banks_now[bank][f["bin"]][lid]
                else:
                    value = sums[f["bin"]]
                value &= (1 << f["width"]) - 1
                container |= value << (CONTAINER_BITS - f["offset"] - f["width"])
        status = blank << 3 | lane_masked << 2 | crc_error << 1 | bank
        for j in range(OUT_LANES):
            payload = container >> (CONTAINER_BITS - (j + 1) * LANE_PAYLOAD_BITS)
            payload &= (1 << LANE_PAYLOAD_BITS) - 1
            frame_words.append(build_output_frame(xing, status, payload))
    if args.corrupt:
        frame_words[5 * OUT_LANES + 7] ^= 1 << 200

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def pack(values, width=14):
        word = 0
        for position, value in enumerate(values):
            word |= value << (position * width)
        return word

    def dump(name, width, words):
        digits = (width + 3) // 4
        (out / name).write_text("".join(f"{w:0{digits}x}\n" for w in words))

    dump("events.hex", 16, event_words)
    dump("keys.hex", 14 * RANK_SLOTS * nbins,
         [pack(event) for event in key_words])
    dump("sums.hex", 14 * nbins, [pack(event, 14) for event in sum_words])
    dump("frames.hex", 384, frame_words)
    op_words = []
    for op in sorted(ops, key=lambda o: o.cycle):
        flags = op.write | op.check << 1 | op.error << 2
        op_words.append(op.cycle << 64 | flags << 48 | op.addr << 32 | op.data << 16 | (op.expect or 0))
    op_words.append((1 << 96) - 1)
    dump("ops.hex", 96, op_words)
    dump("meta.hex", 32, [events, len(ops)])
    swaps = sorted({bank_at[event_start(e) + SORT_DONE] for e in range(events)})
    print(f"{args.out}: {events} events, {len(ops)} register operations, banks used {swaps}, "
          f"expansion read slack {slack} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
