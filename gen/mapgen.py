#!/usr/bin/env python3
"""Map generator: bins, budgets, crossbar schedule, field table and map products of a variant."""
import argparse
import json
import math
import re
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parent.parent

LANES = 24
CELLS = 48
SCHED_CYCLES = 48
ENERGY_BITS = 7
ADDRESS_BITS = 13
KEY_BITS = 14
MAX_BINS = 32
MAX_BUDGET = 30
TOTAL_BUDGET = 280
CONTAINER_BITS = 5632
OUT_LANES = 16
LANE_PAYLOAD_BITS = 352
PAYLOAD_BITS_PER_CYCLE = 8
CELL_FIELD_BITS = 20
SUM_FIELD_BITS = 14
SUM_CELLS_REMOVED = 20
EXP_READ_LATENCY = 2
LAYOUTS = ("sums", "cells")
EXP_DEPTH = 128
ETA_BITS = 7
PHI_BITS = 6

VARIANTS = {
    "A": {"number": 0, "lanes": list(range(24)), "bins": 24, "size": (8, 120)},
    "B": {"number": 1, "lanes": list(range(10)) + list(range(12, 22)), "bins": 28, "size": (4, 96)},
}


class GeometryError(Exception):
    def __init__(self, path, errors):
        super().__init__("\n".join(f"{path}: {error}" for error in errors))
        self.errors = errors


# geometry input

def merge_patch(data, patch):
    for key, value in patch.items():
        if key in ("modules", "bins"):
            ident = "id" if key == "modules" else "index"
            entries = {entry.get(ident): entry for entry in data.get(key, [])}
            for change in value:
                if change.get(ident) in entries:
                    entries[change[ident]].update(change)
                else:
                    data.setdefault(key, []).append(dict(change))
        elif key == "cells":
            rows = {(row[0], row[1]): row for row in data.get("cells", [])}
            for change in value:
                if (change[0], change[1]) in rows:
                    rows[(change[0], change[1])][2:] = change[2:]
                else:
                    data.setdefault("cells", []).append(list(change))
        elif key == "remove_cells":
            drop = {(row[0], row[1]) for row in value}
            data["cells"] = [row for row in data.get("cells", []) if (row[0], row[1]) not in drop]
        else:
            data[key] = value
    return data


def load_geometry(path):
    path = Path(path)
    data = yaml.safe_load(path.read_text())
    if not isinstance(data, dict):
        raise GeometryError(path, ["not a mapping"])
    if "base" in data:
        base = load_geometry((path.parent / data.pop("base")).resolve())
        patch = data.pop("patch", {}) or {}
        data = merge_patch(merge_patch(base, data), patch)
    return data


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def check_interval(value):
    return (isinstance(value, list) and len(value) == 2 and all(number(v) for v in value)
            and value[0] < value[1])


def parse_geometry(path, data):
    """Check a geometry and assign every cell to its bin; raise GeometryError listing every fault."""
    errors = []
    variant = data.get("variant")
    if variant not in VARIANTS:
        raise GeometryError(path, [f"variant {variant!r} is not one of {sorted(VARIANTS)}"])
    rules = VARIANTS[variant]

    # modules
    modules = {}
    lane_module = {}
    for entry in data.get("modules") or []:
        ident, lane = entry.get("id"), entry.get("lane")
        if not isinstance(ident, int) or ident in modules:
            errors.append(f"module {ident!r}: missing or repeated id")
            continue
        modules[ident] = entry
        if lane not in rules["lanes"]:
            errors.append(f"module {ident}: lane {lane!r} has no receiver in variant {variant}")
            continue
        if lane in lane_module:
            errors.append(f"module {ident}: lane {lane} already carries module {lane_module[lane]}")
            continue
        if not (check_interval(entry.get("eta")) and check_interval(entry.get("phi"))):
            errors.append(f"module {ident}: eta and phi must be [low, high] ranges")
        lane_module[lane] = ident
    for lane in rules["lanes"]:
        if lane not in lane_module:
            errors.append(f"lane {lane} has a receiver in variant {variant} but no module")

    # cells
    cells = {}
    for row in data.get("cells") or []:
        if not (isinstance(row, list) and len(row) == 4 and all(number(v) for v in row)):
            errors.append(f"cell entry {row!r} is not [module, index, eta, phi]")
            continue
        module, index, eta, phi = row
        if module not in modules:
            errors.append(f"cell {module}/{index}: no such module")
        elif not (isinstance(index, int) and 0 <= index < CELLS):
            errors.append(f"cell {module}/{index}: index outside 0..{CELLS - 1}")
        elif (module, index) in cells:
            errors.append(f"cell {module}/{index}: listed twice")
        else:
            cells[(module, index)] = (eta, phi)
    for module in sorted(modules):
        missing = [index for index in range(CELLS) if (module, index) not in cells]
        if missing:
            errors.append(f"module {module}: cells {missing} missing")

    # addresses
    owner = {}
    for (module, index), (eta, phi) in sorted(cells.items()):
        address = global_address(eta, phi)
        name = f"cell {module}/{index} (lane {modules[module]['lane']})"
        if address is None:
            errors.append(f"{name}: eta {eta}, phi {phi} outside the {ADDRESS_BITS}-bit address grid")
        elif address in owner:
            errors.append(f"{name}: same grid position as cell {owner[address][0]}/{owner[address][1]}")
        else:
            owner[address] = (module, index)

    # bins
    bins = {}
    for entry in data.get("bins") or []:
        index = entry.get("index")
        if not isinstance(index, int) or index in bins:
            errors.append(f"bin {index!r}: missing or repeated index")
            continue
        if not (check_interval(entry.get("eta")) and check_interval(entry.get("phi"))):
            errors.append(f"bin {index}: eta and phi must be [low, high] ranges")
            continue
        bins[index] = entry
    if sorted(bins) != list(range(rules["bins"])):
        errors.append(f"variant {variant} needs bins 0..{rules['bins'] - 1}, found {sorted(bins)}")

    # cells to bins
    members = {index: [] for index in bins}
    for (module, index), (eta, phi) in sorted(cells.items()):
        inside = [b for b in sorted(bins)
                  if bins[b]["eta"][0] <= eta < bins[b]["eta"][1]
                  and bins[b]["phi"][0] <= phi < bins[b]["phi"][1]]
        name = f"cell {module}/{index} (lane {modules[module]['lane']}, eta {eta}, phi {phi})"
        if not inside:
            errors.append(f"{name} is in no bin")
        elif len(inside) > 1:
            errors.append(f"{name} is in bins {inside}")
        else:
            members[inside[0]].append((modules[module]["lane"], index, module, eta, phi))

    # sizes and budgets
    low, high = rules["size"]
    total = 0
    for index in sorted(bins):
        size = len(members[index])
        budget = bins[index].get("budget")
        if not low <= size <= high:
            errors.append(f"bin {index}: {size} cells, outside {low}..{high} of variant {variant}")
        if not isinstance(budget, int) or isinstance(budget, bool) or not 1 <= budget <= MAX_BUDGET:
            errors.append(f"bin {index}: budget {budget!r} outside 1..{MAX_BUDGET}")
            continue
        if budget > size:
            errors.append(f"bin {index}: budget {budget} above its size {size}")
        total += budget
    if total > TOTAL_BUDGET:
        errors.append(f"budgets add up to {total}, above {TOTAL_BUDGET}")

    if errors:
        raise GeometryError(path, errors)
    return {
        "variant": variant,
        "rules": rules,
        "lane_module": [lane_module.get(lane) for lane in range(LANES)],
        "bins": [{"index": b, "budget": bins[b]["budget"],
                  "cells": sorted(members[b], key=lambda c: (c[1], c[0]))} for b in sorted(bins)],
    }


def global_address(eta, phi):
    """Synthetic global address: {eta grid index (7 bits), phi grid index (6 bits)}."""
    eta_index, phi_index = math.floor(eta), math.floor(phi)
    if not (0 <= eta_index < 1 << ETA_BITS and 0 <= phi_index < 1 << PHI_BITS):
        return None
    return eta_index << PHI_BITS | phi_index


# crossbar schedule

def min_width(times):
    """Smallest ports per cycle that can take every cell at or after its cycle and by the last one."""
    width = 1
    for start in range(SCHED_CYCLES):
        later = sum(1 for t in times if t >= start)
        width = max(width, -(-later // (SCHED_CYCLES - start)))
    return width


def runs(times):
    """Split sorted link positions into runs of consecutive positions."""
    pieces = []
    for t in times:
        if pieces and pieces[-1][-1] == t - 1:
            pieces[-1].append(t)
        else:
            pieces.append([t])
    return pieces


def pack(pieces, width, node_limit):
    """Give every piece (lane, positions) one port and one hold so no two cells share a slot.

    Depth-first search for the fewest (port, lane, hold) sources and then the least total hold,
    which is what the crossbar multiplexers and delay lines cost. Returns None when no packing
    is found within node_limit search steps.
    """
    pieces = sorted(pieces, key=lambda p: (-len(p[1]), p[0], p[1][0]))
    masks = [sum(1 << t for t in p[1]) for p in pieces]
    occupied = [0] * width
    sources = {}
    chosen = [None] * len(pieces)
    best = {"cost": None, "placement": None}
    nodes = 0

    def search(position, cost):
        nonlocal nodes
        nodes += 1
        if nodes > node_limit or (best["cost"] is not None and cost >= best["cost"]):
            return
        if position == len(pieces):
            best["cost"], best["placement"] = cost, list(chosen)
            return
        lane, times = pieces[position][:2]
        tried_empty = False
        candidates = []
        for hold in range(SCHED_CYCLES - times[-1]):
            for port in range(width):
                if occupied[port] & (masks[position] << hold):
                    continue
                if occupied[port] == 0:
                    if tried_empty:
                        continue
                    tried_empty = True
                merge = (port, lane, hold) in sources
                candidates.append((0 if merge else 1, hold, port))
            tried_empty = False
        candidates.sort()
        for extra, hold, port in candidates:
            key = (port, lane, hold)
            occupied[port] |= masks[position] << hold
            sources[key] = sources.get(key, 0) + 1
            chosen[position] = (port, hold)
            search(position + 1, (cost[0] + extra, cost[1] + (hold if extra else 0)))
            sources[key] -= 1
            if not sources[key]:
                del sources[key]
            occupied[port] &= ~(masks[position] << hold)

    search(0, (0, 0))
    if best["placement"] is None:
        return None
    placed = []
    for (lane, times, _), (port, hold), cell_lists in zip(pieces, best["placement"],
                                                      [p[2] for p in pieces]):
        for t, cell in zip(times, cell_lists):
            placed.append((t + hold, port, cell))
    return placed


def fifo_schedule(cells, width):
    """Oldest cell first, which always succeeds at the smallest width."""
    waiting = []
    arrivals = {}
    for cell in cells:
        arrivals.setdefault(cell[1], []).append(cell)
    port_sources = [dict() for _ in range(width)]
    placed = []
    for cycle in range(SCHED_CYCLES):
        waiting.extend(sorted(arrivals.get(cycle, []), key=lambda c: c[0]))
        taken, waiting = waiting[:width], waiting[width:]
        free = list(range(width))
        for cell in taken:
            source = (cell[0], cycle - cell[1])

            def preference(port):
                sources = port_sources[port]
                same_lane = sum(n for (lane, _), n in sources.items() if lane == cell[0])
                return (-sources.get(source, 0), -same_lane, len(sources), port)

            port = min(free, key=preference)
            free.remove(port)
            port_sources[port][source] = port_sources[port].get(source, 0) + 1
            placed.append((cycle, port, cell))
    if waiting:
        raise RuntimeError(f"{len(waiting)} cells left after cycle {SCHED_CYCLES - 1}")
    return placed


def schedule_bin(cells, width, node_limit=20000):
    """Place every cell (lane, t, ...) at a cycle u >= t and a port below width.

    Whole lanes are tried first, each on one port with one hold, then runs of consecutive link
    positions, and the oldest-first schedule is the last resort.
    """
    by_lane = {}
    for cell in sorted(cells, key=lambda c: (c[0], c[1])):
        by_lane.setdefault(cell[0], []).append(cell)
    whole = [(lane, [c[1] for c in group], group) for lane, group in sorted(by_lane.items())]
    split = []
    for lane, times, group in whole:
        position = 0
        for run in runs(times):
            split.append((lane, run, group[position:position + len(run)]))
            position += len(run)
    for method, pieces in (("lanes", whole), ("runs", split)):
        placed = pack(pieces, width, node_limit)
        if placed is not None:
            break
    else:
        method, placed = "oldest first", fifo_schedule(cells, width)
    placed.sort(key=lambda entry: (entry[0], entry[1]))
    return placed, method


# sort planning

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sortnet import plan_bin  # noqa: E402

PLANNER = "plan_bin of gen/sortnet.py"


def plan(size, budget, width):
    result = plan_bin(size, budget, width)
    for key in ("depth", "group_size", "cx_full", "cx_single", "lut4_estimate"):
        if key not in result:
            raise RuntimeError(f"plan_bin({size}, {budget}, {width}) gave no {key}")
    if SCHED_CYCLES % result["depth"] or result["group_size"] != result["depth"] * width:
        raise RuntimeError(f"plan_bin({size}, {budget}, {width}) gave depth {result['depth']} "
                           f"and group size {result['group_size']}")
    return result


# field table

class LayoutError(Exception):
    def __init__(self, variant, faults):
        super().__init__("\n".join(f"variant {variant}: {fault}" for fault in faults))
        self.faults = faults


def reduced_budgets(budgets):
    """Budgets of the sums layout: 20 ranks fewer, one at a time from the largest budget left."""
    budgets = list(budgets)
    for _ in range(SUM_CELLS_REMOVED):
        deepest = max(range(len(budgets)), key=lambda b: (budgets[b], -b))
        if budgets[deepest] <= 1:
            return None
        budgets[deepest] -= 1
    return budgets


def payload_bytes(offset, width):
    """Payload bytes, counted within each lane, that carry bits offset to offset + width - 1."""
    return [((offset + bit) % LANE_PAYLOAD_BITS) // PAYLOAD_BITS_PER_CYCLE for bit in range(width)]


def first_needed(field):
    """Payload byte at which the packer sends the field's earliest bit on any lane.

    A field that straddles two lanes is needed from byte 0 of the second lane, which is
    earlier than the byte of its first bit on the first lane.
    """
    return min(payload_bytes(field["offset"], field["width"]))


def first_sum_byte():
    """Lowest payload byte that may carry a sum bit (rule 1)."""
    valid = timing_constant("SORT_DONE") + timing_constant("SUM_LATENCY")
    return valid + timing_constant("PACK_READ_LEAD") - timing_constant("PAYLOAD_START")


def sum_margin(field):
    """Slots from the sum becoming valid to the packer's first read of any of its bits."""
    return first_needed(field) - first_sum_byte()


def cell_margin(field, slot):
    """Slots from the cell word of read slot `slot` being registered to its first packer read."""
    issued = timing_constant("SORT_DONE") + slot // 2
    needed = timing_constant("PAYLOAD_START") + first_needed(field) - timing_constant("PACK_READ_LEAD")
    return needed - issued - EXP_READ_LATENCY


def sum_faults(field):
    faults = []
    name = f"sum of bin {field['bin']} at bits {field['offset']} to {field['offset'] + field['width'] - 1}"
    if sum_margin(field) < 0:
        faults.append(f"{name} is read from payload byte {first_needed(field)}, before byte "
                      f"{first_sum_byte()} (SORT_DONE + SUM_LATENCY + PACK_READ_LEAD)")
    if field["offset"] // LANE_PAYLOAD_BITS != (field["offset"] + field["width"] - 1) // LANE_PAYLOAD_BITS:
        faults.append(f"{name} crosses from lane {field['offset'] // LANE_PAYLOAD_BITS} into lane "
                      f"{(field['offset'] + field['width'] - 1) // LANE_PAYLOAD_BITS}")
    return faults


def layout_faults(fields, bins, sums=True):
    """Every placement fault of a field table and its expansion read order."""
    faults = []
    summed = sorted(f["bin"] for f in fields if f["kind"] == "sum")
    if summed != (list(range(len(bins))) if sums else []):
        faults.append(f"sum fields for bins {summed}, expected "
                      f"{'one per bin' if sums else 'none in the cells layout'}")
    covered = set()
    for field in fields:
        bits = set(range(field["offset"], field["offset"] + field["width"]))
        if field["offset"] < 0 or field["offset"] + field["width"] > CONTAINER_BITS:
            faults.append(f"field at bit {field['offset']} leaves the {CONTAINER_BITS}-bit container")
        if bits & covered:
            faults.append(f"field at bit {field['offset']} overlaps another field")
        covered |= bits
        if field["kind"] == "sum":
            faults += sum_faults(field)
    for b in bins:
        ranks = {f["rank"]: f for f in fields if f["kind"] == "cell" and f["bin"] == b["index"]}
        if sorted(b["exp_order"]) != sorted(ranks):
            faults.append(f"bin {b['index']}: read order is not a permutation of its ranks")
            continue
        for slot, rank in enumerate(b["exp_order"]):
            margin = cell_margin(ranks[rank], slot)
            if margin < 0:
                faults.append(f"bin {b['index']}: read slot {slot} (rank {rank}) reaches the packer "
                              f"{-margin} slots late")
    return faults


def check_layout(mapping):
    faults = layout_faults(mapping["fields"], mapping["bins"], mapping["sums"])
    if faults:
        raise LayoutError(mapping["variant"], faults)


def field_table(budgets, sums):
    """Cell fields bin by bin in rank order, each bin's sum after its cells where the rules allow.

    A sum whose place breaks a rule waits, and the cell fields that follow move up; padding is
    added only when no cell field is left to fill the gap.
    """
    fields = []
    waiting = []
    offset = 0

    def place_waiting():
        nonlocal offset
        while waiting:
            field = {"offset": offset, "width": SUM_FIELD_BITS, "kind": "sum", "bin": waiting[0]}
            if sum_faults(field):
                return
            fields.append(field)
            waiting.pop(0)
            offset += SUM_FIELD_BITS

    for index, budget in enumerate(budgets):
        for rank in range(budget):
            place_waiting()
            fields.append({"offset": offset, "width": CELL_FIELD_BITS, "kind": "cell",
                           "bin": index, "rank": rank})
            offset += CELL_FIELD_BITS
        if sums:
            waiting.append(index)
            place_waiting()
    while waiting and offset < CONTAINER_BITS:
        place_waiting()
        if waiting:
            offset += 1
    return fields


def expansion_order(fields, bins):
    orders = []
    for index in range(bins):
        ranks = [f for f in fields if f["kind"] == "cell" and f["bin"] == index]
        ranks.sort(key=lambda f: (first_needed(f), f["rank"]))
        orders.append([f["rank"] for f in ranks])
    return orders


# map

def build_map(path, layout="sums"):
    if layout not in LAYOUTS:
        raise ValueError(f"layout {layout!r} is not one of {LAYOUTS}")
    sums = layout == "sums"
    geometry = parse_geometry(path, load_geometry(path))
    full = [entry["budget"] for entry in geometry["bins"]]
    budgets = reduced_budgets(full) if sums else full
    if budgets is None:
        raise GeometryError(path, [f"budgets add up to {sum(full)}, too few to give up "
                                   f"{SUM_CELLS_REMOVED} ranks and keep one in every bin"])
    bins = []
    port_base = 0
    for entry, cells_budget, budget in zip(geometry["bins"], full, budgets):
        cells = entry["cells"]
        times = [cell[1] for cell in cells]
        width = min_width(times)
        placed, method = schedule_bin(cells, width)
        bins.append({
            "index": entry["index"],
            "size": len(cells),
            "budget": budget,
            "cells_budget": cells_budget,
            "peak": max(times.count(t) for t in set(times)),
            "width": width,
            "port_base": port_base,
            "method": method,
            "plan": plan(len(cells), budget, width),
            "cells": [{"local_id": local_id, "lane": cell[0], "cell": cell[1], "cycle": cycle,
                       "port": port, "module": cell[2],
                       "global_address": global_address(cell[3], cell[4])}
                      for local_id, (cycle, port, cell) in enumerate(placed)],
        })
        port_base += width

    fields = field_table(budgets, sums)
    for b, order in zip(bins, expansion_order(fields, len(bins))):
        b["exp_order"] = order
    mapping = {"path": Path(path), "variant": geometry["variant"], "rules": geometry["rules"],
               "lane_module": geometry["lane_module"], "bins": bins, "ports": port_base,
               "fields": fields, "sums": sums}
    check_layout(mapping)
    return mapping


def crossbar_tables(mapping):
    """Per port: its list of (lane, hold) sources, and per cycle the source index and local id."""
    ports = mapping["ports"]
    select = [[None] * SCHED_CYCLES for _ in range(ports)]
    local = [[0] * SCHED_CYCLES for _ in range(ports)]
    sources = [[] for _ in range(ports)]
    for b in mapping["bins"]:
        for cell in b["cells"]:
            port = b["port_base"] + cell["port"]
            source = (cell["lane"], cell["cycle"] - cell["cell"])
            if source not in sources[port]:
                sources[port].append(source)
            select[port][cell["cycle"]] = sources[port].index(source)
            local[port][cell["cycle"]] = cell["local_id"]
    for port in range(ports):
        order = sorted(sources[port])
        remap = [order.index(source) for source in sources[port]]
        select[port] = [None if s is None else remap[s] for s in select[port]]
        sources[port] = order
    for port in range(ports):
        if not sources[port]:
            raise RuntimeError(f"crossbar port {port} carries no cell")
    lane_hold = [0] * LANES
    for port_list in sources:
        for lane, hold in port_list:
            lane_hold[lane] = max(lane_hold[lane], hold)
    return {"sources": sources, "select": select, "local": local, "lane_hold": lane_hold}


# products

def generated_line(mapping, script="gen/mapgen.py"):
    return f"generated by {script} from {relative(mapping['path'])}; do not edit"


def relative(path):
    path = Path(path).resolve()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return path.name


def sv_table(name, width, values, count_name, per_line=None):
    per_line = per_line or max(1, 96 // (width + 6))
    items = [f"{width}'d{value}" for value in reversed(values)]
    lines = [f"  localparam logic [{count_name}*{width}-1:0] {name} = {{"]
    for start in range(0, len(items), per_line):
        chunk = ", ".join(items[start:start + per_line])
        tail = "," if start + per_line < len(items) else ""
        lines.append(f"    {chunk}{tail}")
    lines.append("  };")
    return lines


def render_package(mapping):
    bins = mapping["bins"]
    count = len(bins)
    fields = mapping["fields"]
    xbar = crossbar_tables(mapping)
    present = sum(1 << lane for lane in mapping["rules"]["lanes"])
    out = [f"// {generated_line(mapping)}", "package tpg_map_pkg;", "",
           "  // a unit uses only some of the tables",
           "  /* verilator lint_off UNUSEDPARAM */", ""]
    out += [
        f"  localparam int VARIANT = {mapping['rules']['number']};",
        f"  localparam int NUM_LANES = {LANES};",
        f"  localparam logic [NUM_LANES-1:0] LANE_PRESENT = {LANES}'h{present:06x};",
        f"  localparam int NUM_BINS = {count};",
        f"  localparam int MAX_BINS = {MAX_BINS};",
        f"  localparam int NUM_PORTS = {mapping['ports']};",
        f"  localparam int NUM_FIELDS = {len(fields)};",
        f"  localparam bit LAYOUT_SUMS = 1'b{int(mapping['sums'])};",
        f"  localparam int NUM_SUM_FIELDS = {sum(1 for f in fields if f['kind'] == 'sum')};",
        f"  localparam int EXP_DEPTH = {EXP_DEPTH};",
        f"  localparam int EXP_ORDER_SLOTS = {MAX_BUDGET + 2};",
        "",
        "  // bins",
    ]
    out += sv_table("BIN_SIZE", 8, [b["size"] for b in bins], "NUM_BINS")
    out += sv_table("BIN_BUDGET", 8, [b["budget"] for b in bins], "NUM_BINS")
    out += sv_table("BIN_WIDTH", 8, [b["width"] for b in bins], "NUM_BINS")
    out += sv_table("BIN_DEPTH", 8, [b["plan"]["depth"] for b in bins], "NUM_BINS")
    out += sv_table("BIN_PORT_BASE", 16, [b["port_base"] for b in bins], "NUM_BINS")
    field_base = [next(i for i, f in enumerate(fields) if f["bin"] == b["index"]) for b in bins]
    out += sv_table("BIN_FIELD_BASE", 16, field_base, "NUM_BINS")
    out += ["", "  // field table"]
    out += sv_table("FIELD_OFFSET", 16, [f["offset"] for f in fields], "NUM_FIELDS")
    out += sv_table("FIELD_WIDTH", 8, [f["width"] for f in fields], "NUM_FIELDS")
    out += sv_table("FIELD_KIND", 2, [0 if f["kind"] == "cell" else 1 for f in fields],
                    "NUM_FIELDS", per_line=24)
    out += sv_table("FIELD_BIN", 8, [f["bin"] for f in fields], "NUM_FIELDS")
    out += sv_table("FIELD_RANK", 8, [f.get("rank", 0) for f in fields], "NUM_FIELDS")

    sources = xbar["sources"]
    flat = [source for port_list in sources for source in port_list]
    bases = [sum(len(s) for s in sources[:port]) for port in range(len(sources))]
    out += ["", "  // crossbar schedule",
            "  // port p reads source XBAR_PORT_SOURCE_BASE[p] + XBAR_SELECT[p][u] in cycle u, a source",
            "  // being lane XBAR_SOURCE_LANE delayed by XBAR_SOURCE_HOLD cycles (tap XBAR_LANE_TAP_BASE",
            "  // of the lane plus the hold); select 255 marks an unused slot",
            f"  localparam int SCHED_SLOTS = {SCHED_CYCLES};",
            f"  localparam int XBAR_HOLD_MAX = {max(xbar['lane_hold'])};",
            f"  localparam int XBAR_NUM_SOURCES = {len(flat)};",
            f"  localparam int XBAR_PORT_SOURCES_MAX = {max(len(s) for s in sources)};"]
    used = sum(1 << lane for lane in {lane for port_list in sources for lane, _ in port_list})
    tap_base = [sum(hold + 1 for hold in xbar["lane_hold"][:lane]) for lane in range(LANES)]
    out += [f"  localparam int XBAR_NUM_TAPS = {sum(hold + 1 for hold in xbar['lane_hold'])};",
            f"  localparam logic [NUM_LANES-1:0] XBAR_LANE_USED = {LANES}'h{used:06x};"]
    out += sv_table("XBAR_LANE_HOLD", 8, xbar["lane_hold"], "NUM_LANES")
    out += sv_table("XBAR_LANE_TAP_BASE", 16, tap_base, "NUM_LANES")
    out += sv_table("XBAR_SOURCE_LANE", 8, [lane for lane, _ in flat], "XBAR_NUM_SOURCES")
    out += sv_table("XBAR_SOURCE_HOLD", 8, [hold for _, hold in flat], "XBAR_NUM_SOURCES")
    out += sv_table("XBAR_PORT_SOURCE_BASE", 16, bases, "NUM_PORTS")
    out += sv_table("XBAR_PORT_SOURCES", 8, [len(s) for s in sources], "NUM_PORTS")
    port_bin = [b["index"] for b in bins for _ in range(b["width"])]
    out += sv_table("XBAR_PORT_BIN", 8, port_bin, "NUM_PORTS")
    select = [255 if s is None else s for port_list in xbar["select"] for s in port_list]
    out += sv_table("XBAR_SELECT", 8, select, "NUM_PORTS*SCHED_SLOTS", per_line=16)
    local = [value for port_list in xbar["local"] for value in port_list]
    out += sv_table("XBAR_LOCAL_ID", 8, local, "NUM_PORTS*SCHED_SLOTS", per_line=16)

    out += ["", "  // expansion tables"]
    init = []
    for b in bins:
        addresses = [cell["global_address"] for cell in b["cells"]]
        init += addresses + [0] * (EXP_DEPTH - len(addresses))
    out += sv_table("EXP_INIT", ADDRESS_BITS, init, "NUM_BINS*EXP_DEPTH", per_line=8)
    order = []
    for b in bins:
        order += b["exp_order"] + [0] * (MAX_BUDGET + 2 - len(b["exp_order"]))
    out += sv_table("EXP_ORDER", 8, order, "NUM_BINS*EXP_ORDER_SLOTS", per_line=16)
    out += ["", "  /* verilator lint_on UNUSEDPARAM */", "", "endpackage", ""]
    return "\n".join(out)


def json_value(value):
    return json.dumps(value, separators=(", ", ": "))


def render_json(mapping):
    rules = mapping["rules"]
    head = {
        "variant": mapping["variant"], "lanes": LANES, "cells_per_lane": CELLS,
        "energy_bits": ENERGY_BITS, "address_bits": ADDRESS_BITS,
        "lane_present": [lane in rules["lanes"] for lane in range(LANES)],
        "lane_module": mapping["lane_module"],
        "sched_cycles": SCHED_CYCLES, "ports": mapping["ports"],
        "field_layout": "cells_and_sums" if mapping["sums"] else "cells",
        "planner": PLANNER,
    }
    note = generated_line(mapping, "gen/mapgen.py" if mapping["sums"] else "gen/mapgen.py --layout cells")
    lines = ["{" + f"\"generated\": {json_value(note[len('generated '):])},"]
    lines += [f"  \"{key}\": {json_value(value)}," for key, value in head.items()]
    lines.append("  \"bins\": [")
    for number, b in enumerate(mapping["bins"]):
        entry = {"index": b["index"], "size": b["size"], "budget": b["budget"], "width": b["width"],
                 "depth": b["plan"]["depth"], "group_size": b["plan"]["group_size"],
                 "port_base": b["port_base"], "peak": b["peak"], "exp_order": b["exp_order"]}
        text = json_value(entry)[:-1]
        lines.append(f"    {text}, \"cells\": [")
        for position, cell in enumerate(b["cells"]):
            tail = "," if position + 1 < len(b["cells"]) else ""
            lines.append(f"      {json_value(cell)}{tail}")
        tail = "," if number + 1 < len(mapping["bins"]) else ""
        lines.append(f"    ]}}{tail}")
    lines.append("  ],")
    tail = {"container_bits": CONTAINER_BITS, "out_lanes": OUT_LANES,
            "lane_payload_bits": LANE_PAYLOAD_BITS}
    lines += [f"  \"{key}\": {json_value(value)}," for key, value in tail.items()]
    lines.append("  \"fields\": [")
    for position, field in enumerate(mapping["fields"]):
        tail = "," if position + 1 < len(mapping["fields"]) else ""
        lines.append(f"    {json_value(field)}{tail}")
    lines.append("  ]")
    lines.append("}")
    return "\n".join(lines) + "\n"


def rst_table(header, rows, align_left=False):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)

    def fmt(row):
        cells = [str(item).ljust(w) if align_left or not str(item).lstrip("-").isdigit()
                 else str(item).rjust(w) for item, w in zip(row, widths)]
        return "  ".join(cells).rstrip()

    return [rule, fmt(header), rule] + [fmt(row) for row in rows] + [rule]


def timing_constant(name):
    text = (ROOT / "rtl" / "part" / "tpg_timing_pkg.sv").read_text()
    found = re.search(rf"localparam int {name} = ([^;]+);", text)
    if not found:
        raise RuntimeError(f"{name} not found in rtl/part/tpg_timing_pkg.sv")
    value = re.sub(r"\b[A-Z_]+\b", lambda name: str(timing_constant(name.group())), found.group(1))
    if not re.fullmatch(r"[0-9 +-]+", value):
        raise RuntimeError(f"{name} = {found.group(1)} is not a plain sum")
    return sum(int(term) for term in re.findall(r"[+-]?\s*\d+", value.replace(" ", "")))


def tightest_read(mapping):
    """Cell read slot with the fewest slots of margin, as (margin, bin, slot, rank)."""
    worst = None
    for b in mapping["bins"]:
        fields = {f["rank"]: f for f in mapping["fields"]
                  if f["kind"] == "cell" and f["bin"] == b["index"]}
        for slot, rank in enumerate(b["exp_order"]):
            margin = cell_margin(fields[rank], slot)
            if worst is None or margin < worst[0]:
                worst = (margin, b["index"], slot, rank)
    return worst


def tightest_sum(mapping):
    """Sum field with the fewest slots of margin, as (margin, field)."""
    sums = [f for f in mapping["fields"] if f["kind"] == "sum"]
    return min(((sum_margin(f), f) for f in sums), key=lambda item: (item[0], item[1]["bin"]),
               default=None)


def render_report(mappings):
    sources = " and ".join(relative(m["path"]) for m in mappings)
    out = [f".. generated by gen/mapgen.py from {sources}; do not edit", "",
           "Map generator report", "====================", "",
           "The geometry of both variants is synthetic. Modules of 6 x 8 cells sit on a projective "
           "grid of one unit per cell, and every bin is a half-open rectangle of that grid. A cell "
           "belongs to the bin whose rectangle contains its centre, and the generator refuses a "
           "geometry in which a cell has no bin or two. The figures below come from one run of "
           f"``gen/mapgen.py`` on the committed geometry files, with the sort figures from {PLANNER}.",
           "",
           "Schedule", "--------", "",
           "Cell *t* of every lane is presented in schedule cycle *t* and may be held to any later "
           "cycle up to 47. The width *W_b* is the smallest number of ports per cycle for which a "
           "schedule exists, that is the largest ratio of the cells presented from cycle *u* on to "
           "the cycles left after *u*. The peak is the largest number of the bin's cells presented "
           "in one cycle, which is the width a schedule without holding would need.", "",
           "The generator first tries to give every lane of the bin one port and one hold, then "
           "every run of consecutive link positions, and takes the schedule with the fewest "
           "(lane, hold) sources per port and then the least hold. Only if neither succeeds does it "
           "fill each cycle with the oldest waiting cells. The method column names the one used.",
           "",
           "The compare-exchange counts of a bin are those of its block sort, group sort and merge "
           "together. In a bin of width 2 or more, the block sort orders the keys of each cycle "
           "once, before they enter the group windows, which slide by one cycle, so the group sort "
           "only merges sorted blocks. The LUT4 estimate counts 42 per full and 28 per "
           "single-output compare-exchange and 31 for the event counters, and leaves out the "
           "discarded-energy sum.",
           "",
           "Field table", "-----------", "",
           f"The geometry gives the budgets of the cells-only layout of release 1.0. The sums layout "
           f"removes {SUM_CELLS_REMOVED} ranks, one at a time from the bin with the largest "
           "remaining budget (the lower bin index on a tie), and the budgets, sort figures and "
           "read orders below are those of the sums layout. Cell fields follow bin by bin in rank "
           f"order, and the {SUM_FIELD_BITS}-bit sum field of a bin follows its last cell field. "
           "A sum field whose bits would fall in a payload byte read before the sum is valid, or "
           "that would cross a lane boundary, waits while the following cell fields move up, and it "
           "takes the first place that meets both rules.",
           "",
           "Expansion reads start at ``SORT_DONE``, two per cycle in ``EXP_ORDER``, and a cell word "
           f"is registered {EXP_READ_LATENCY} cycles after its read. The margin of a cell read "
           "counts the slots from that register to the packer's first read of any bit of the field.",
           ""]
    for mapping in mappings:
        title = f"Variant {mapping['variant']}"
        out += [title, "-" * len(title), ""]
        header = ["Bin", "Size", "Budget", "Peak", "Width", "Held", "Hold", "Group", "Depth",
                  "CX full", "CX single", "LUT4", "Method"]
        rows = []
        for b in mapping["bins"]:
            p = b["plan"]
            holds = [c["cycle"] - c["cell"] for c in b["cells"]]
            rows.append([b["index"], b["size"], b["budget"], b["peak"], b["width"],
                         sum(1 for h in holds if h), max(holds), p["group_size"], p["depth"],
                         p["cx_full"], p["cx_single"], p["lut4_estimate"], b["method"]])
        totals = ["Total", sum(r[1] for r in rows), sum(r[2] for r in rows), "", mapping["ports"],
                  sum(r[5] for r in rows), "", "", "", sum(r[9] for r in rows),
                  sum(r[10] for r in rows), sum(r[11] for r in rows), ""]
        out += rst_table(header, rows + [totals]) + [""]
        xbar = crossbar_tables(mapping)
        counts = [len(s) for s in xbar["sources"]]
        out += [f"The crossbar of variant {mapping['variant']} has {mapping['ports']} ports. The "
                f"lane delay lines hold {sum(xbar['lane_hold']) * ENERGY_BITS} register bits, and a "
                f"port reads from {min(counts)} to {max(counts)} sources ({sum(counts)} in all).", ""]
        out += field_report(mapping)

    out += ["Encodings", "---------", "",
            f"The global address of a cell is {ADDRESS_BITS} bits, the integer part of its eta "
            f"coordinate in bits 12 to {PHI_BITS} and the integer part of its phi coordinate in "
            f"bits {PHI_BITS - 1} to 0. Expansion table entries past the bin size are zero.", "",
            "The crossbar schedule is kept in ``tpg_map_pkg`` as the tables below. Entry *i* of a "
            "table with entries of *F* bits is at bits *i* x *F* and up.", ""]
    rows = [
        ["``XBAR_LANE_HOLD``", "8", "per lane, the longest hold read from it"],
        ["``XBAR_LANE_TAP_BASE``", "16", "per lane, index of its undelayed tap"],
        ["``XBAR_SOURCE_LANE``", "8", "per source, the lane"],
        ["``XBAR_SOURCE_HOLD``", "8", "per source, the hold in cycles (tap = lane base + hold)"],
        ["``XBAR_PORT_SOURCE_BASE``", "16", "per port, index of its first source"],
        ["``XBAR_PORT_SOURCES``", "8", "per port, number of sources"],
        ["``XBAR_PORT_BIN``", "8", "per port, its bin"],
        ["``XBAR_SELECT``", "8", "per port and cycle (port x 48 + cycle), the source, 255 if unused"],
        ["``XBAR_LOCAL_ID``", "8", "per port and cycle, the local identifier of the cell"],
    ]
    out += rst_table(["Table", "Bits", "Entry"], rows, align_left=True) + [""]
    out += ["In both layouts the ``port`` of a cell counts from the bin's ``port_base``.", ""]
    return "\n".join(out)


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def field_report(mapping):
    sums = {f["bin"]: f for f in mapping["fields"] if f["kind"] == "sum"}
    used = sum(f["width"] for f in mapping["fields"])
    end = max(f["offset"] + f["width"] for f in mapping["fields"])
    deferred = 0
    rows = []
    for b in mapping["bins"]:
        field = sums[b["index"]]
        last = max(f["offset"] for f in mapping["fields"] if f["kind"] == "cell" and f["bin"] == b["index"])
        if field["offset"] != last + CELL_FIELD_BITS:
            deferred += 1
        first = first_needed(field)
        last = max(payload_bytes(field["offset"], field["width"]))
        rows.append([b["index"], b["cells_budget"], b["budget"], field["offset"],
                     field["offset"] // LANE_PAYLOAD_BITS, f"{first} to {last}", sum_margin(field)])
    margin, field = tightest_sum(mapping)
    cell, index, slot, rank = tightest_read(mapping)
    header = ["Bin", "Budget 1.0", "Budget", "Sum offset", "Lane", "Bytes", "Margin"]
    out = [f"The field table of variant {mapping['variant']} holds "
           f"{sum(b['budget'] for b in mapping['bins'])} cell fields and {len(sums)} sum fields, "
           f"{used} bits of {CONTAINER_BITS}, and its last field ends at bit {end - 1}. "
           f"{plural(deferred, 'sum field') if deferred else 'No sum field'} "
           f"{'is' if deferred == 1 else 'are'} placed after cell fields of a later bin. The margin of a sum "
           "counts the slots from the sum becoming valid to the packer's first read of any of its "
           "bits, and the bytes are those of its lane that carry it.", ""]
    out += rst_table(header, rows) + [""]
    out += [f"The tightest sum is that of bin {field['bin']} (bits {field['offset']} to "
            f"{field['offset'] + field['width'] - 1}, {plural(margin, 'slot')} of margin). The "
            f"tightest cell read is read slot {slot} of bin {index} (rank {rank}), whose word "
            f"reaches the packer with {plural(cell, 'slot')} of margin.", ""]
    return out


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("geometry", nargs="+", help="geometry files, one per variant")
    parser.add_argument("--root", default=str(ROOT), help="folder the products are written under")
    parser.add_argument("--report", help="write the generator report here (sums layout only)")
    parser.add_argument("--layout", choices=LAYOUTS, default="sums",
                        help="cells and sums (package and JSON map), or the cells-only layout of "
                             "release 1.0 (JSON map maps/variant_x_cells.json only)")
    parser.add_argument("--check", action="store_true", help="check the geometry and write nothing")
    args = parser.parse_args(argv)
    if args.report and args.layout != "sums":
        parser.error("--report needs the sums layout")

    mappings = []
    try:
        for path in args.geometry:
            mappings.append(build_map(path, args.layout))
    except (GeometryError, LayoutError) as error:
        print(f"mapgen: error: {error}", file=sys.stderr)
        return 1
    except (OSError, yaml.YAMLError) as error:
        print(f"mapgen: error: {error}", file=sys.stderr)
        return 1
    if args.check:
        return 0

    root = Path(args.root)
    for mapping in mappings:
        letter = mapping["variant"].lower()
        if args.layout == "cells":
            write(root / "maps" / f"variant_{letter}_cells.json", render_json(mapping))
        else:
            write(root / "rtl" / "gen" / letter / "tpg_map_pkg.sv", render_package(mapping))
            write(root / "maps" / f"variant_{letter}.json", render_json(mapping))
    if args.report:
        write(Path(args.report), render_report(mappings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
