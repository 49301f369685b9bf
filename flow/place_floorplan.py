# nextpnr --pre-place hook: locks the shell to flow/shell_placement.json and constrains the
# partition of $VARIANT to its regions in flow/floorplan.json.
# SHELL_PLACEMENT=regions leaves the shell unlocked inside its own areas, for a run whose routed
# netlist is to become the new shell placement (flow/shell_placement.py).
import json
import os
import re

flow = os.environ["FLOW_DIR"]
variant = os.environ.get("VARIANT", "")
mode = os.environ.get("SHELL_PLACEMENT", "locked")

with open(os.path.join(flow, "floorplan.json")) as handle:
    floorplan = json.load(handle)
if variant not in floorplan["variants"]:
    raise SystemExit(f"place_floorplan: VARIANT={variant!r} is not in flow/floorplan.json")
if mode not in ("locked", "regions"):
    raise SystemExit(f"place_floorplan: SHELL_PLACEMENT={mode!r} is neither locked nor regions")
plan = floorplan["variants"][variant]
report = open(os.environ.get("FLOORPLAN_REPORT", "floorplan.txt"), "w")


def note(text):
    print(f"place_floorplan: {text}")
    report.write(text + "\n")
    report.flush()


FABRIC = {"TRELLIS_COMB", "TRELLIS_FF", "DP16KD"}
CONSTANT_NETS = ("$PACKER_VCC_NET", "$PACKER_GND_NET")


def each(container):
    # the python bindings hand out iterators that are not iterable themselves
    iterator = container.__iter__()
    while True:
        try:
            yield iterator.__next__()
        except StopIteration:
            return


def port_net(cell, port):
    for item in each(cell.ports):
        if item.first == port:
            return item.second.net
    return None


def chain_step(cell, forward):
    # carry chains link FCO to FCI
    if forward:
        net = port_net(cell, "FCO")
        if net is None:
            return None
        for user in each(net.users):
            if user.port == "FCI":
                return user.cell
        return None
    net = port_net(cell, "FCI")
    if net is None or net.driver.cell is None or net.driver.port != "FCO":
        return None
    return net.driver.cell


def stable_key(name, cell):
    # cells that nextpnr adds to carry chains are numbered over the whole design, so they are
    # named after the nearest synthesized cell of their chain
    if not name.startswith("$nextpnr_"):
        return name
    for forward, sign in ((True, "-"), (False, "+")):
        step, current = 0, cell
        while current is not None:
            step += 1
            current = chain_step(current, forward)
            if current is not None and not current.name.startswith("$nextpnr_"):
                return f"{current.name}@{sign}{step}"
    return None


def is_shell(key):
    return key.startswith("shell.") or key.startswith("$gbuf$") or bool(re.search(r"\$tr_io(\$IOL)?$", key))


def clock_side(net):
    if net is None:
        return None
    if "word_left" in net.name:
        return "shell_left"
    if "word_right" in net.name:
        return "shell_right"
    return "shell_top"


def sink_sides(cell, depth=8):
    # sides of the flip-flops and RAM ports that a LUT feeds, through at most depth LUTs
    sides, frontier, seen = set(), [cell], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            for item in each(current.ports):
                net = item.second.net
                if net is None or item.second.type != PortType.PORT_OUT or net.name in seen:
                    continue
                seen.add(net.name)
                for user in each(net.users):
                    kind = user.cell.type
                    if kind == "TRELLIS_FF":
                        sides.add(clock_side(port_net(user.cell, "CLK")))
                    elif kind == "DP16KD":
                        port = re.match(r"(DI|AD|CE|OCE|WE|RST|CS)([AB])", user.port)
                        if port:
                            sides.add(clock_side(port_net(user.cell, "CLK" + port.group(2))))
                    elif kind == "TRELLIS_COMB":
                        following.append(user.cell)
        frontier = following
    sides.discard(None)
    return sides


def shell_area(key, cell):
    # shell logic goes to the side whose word clock it runs on, and everything else under the host
    # port; the sequencer keeps its word-clock probe flops beside it, because the probe nets
    # measure the offset between the clocks and have a routing bound
    token = key.split(".")[1] if key.startswith("shell.") else key
    lane = re.match(r"(rx|tx)_lane\[(\d+)\]", token)
    if lane:
        limit = 12 if lane.group(1) == "rx" else 8
        return "shell_left" if int(lane.group(2)) < limit else "shell_right"
    if token.startswith("sequencer"):
        return "shell_top"
    # a spy buffer keeps the core flops of its crossings beside it, because they are timed to half
    # a word; its read path stays under the host port
    spy = re.match(r"spy_(left|right)$", token)
    crossing = re.match(r"shell\.spy_(left|right)\.(trigger_local|done_synchronizer\.)", key)
    if spy and crossing and cell.type == "TRELLIS_FF":
        return f"shell_{spy.group(1)}"
    if cell.type == "TRELLIS_FF":
        return clock_side(port_net(cell, "CLK")) or "shell_top"
    if cell.type == "DP16KD":
        return clock_side(port_net(cell, "CLKA")) or "shell_top"
    sides = sink_sides(cell) - {"shell_top"}
    return sides.pop() if len(sides) == 1 else "shell_top"


def chain_root(cell):
    while True:
        previous = chain_step(cell, False)
        if previous is None:
            return cell
        cell = previous


def inside(rects, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


# regions
shell_rects = [rect for name in floorplan["reserved"] for rect in floorplan["shell"][name]]
regions = dict(floorplan["shell"]) if mode == "regions" else {}
regions.update(plan["regions"])
capacity = {name: {kind: 0 for kind in FABRIC} for name in regions}
for name in regions:
    ctx.createRectangularRegion(name, 1, 1, 0, 0)
for bel in each(ctx.getBels()):
    loc = ctx.getBelLocation(bel)
    kind = ctx.getBelType(bel)
    reserved = inside(shell_rects, loc.x, loc.y)
    for name, rects in regions.items():
        if not inside(rects, loc.x, loc.y) or (reserved and not name.startswith("shell_")):
            continue
        ctx.addBelToRegion(name, bel)
        if kind in FABRIC:
            capacity[name][kind] += 1

# shell lock
keys = {}
for name, cell in ctx.cells:
    key = stable_key(name, cell)
    if key is None:
        raise SystemExit(f"place_floorplan: no stable name for {name}")
    keys[name] = key
shell_cells = {name for name, key in keys.items() if is_shell(key)}

# The packer ties its constant driver to a flip-flop that takes the constant, and the placer moves
# that flip-flop with the driver whatever its own site. The shell takes its constants from LUTs of
# its own, so a shell flip-flop on a packer constant is a netlist the locked placement cannot serve.
for name in sorted(shell_cells):
    cell = ctx.cells[name]
    if cell.type != "TRELLIS_FF":
        continue
    for port in ("DI", "M"):
        net = port_net(cell, port)
        if net is not None and net.name in CONSTANT_NETS:
            raise SystemExit(f"place_floorplan: shell flip-flop {name} takes {net.name} on {port}")


def place_at(name, cell, site):
    if cell.bel is not None:
        if str(cell.bel) == site:
            return
        # the packer binds the global buffers itself; the pins are bound by the constraints
        if cell.belStrength == STRENGTH_USER:
            raise SystemExit(f"place_floorplan: {name} is constrained to {cell.bel}, not {site}")
        ctx.unbindBel(cell.bel)
    cell.setAttr("BEL", site)


note(f"variant {variant}, shell {mode}")
with open(os.path.join(flow, "shell_placement.json")) as handle:
    record = json.load(handle)
placement = record["cells"]
if mode == "locked":
    by_key = {keys[name]: name for name in shell_cells}
    missing = sorted(set(by_key) - set(placement))
    extra = sorted(set(placement) - set(by_key))
    if missing or extra:
        raise SystemExit(f"place_floorplan: shell differs from flow/shell_placement.json: {len(missing)} cells "
                         f"without a site (first {missing[:3]}), {len(extra)} sites without a cell "
                         f"(first {extra[:3]}); regenerate it with flow/shell_placement.py")
    # restore the LUT and flip-flop pairs of the placed run
    rewired = 0
    for key, wanted in sorted(record["flip_flop_inputs"].items()):
        cell = ctx.cells[by_key[key]]
        other = "M" if wanted == "DI" else "DI"
        net = port_net(cell, other)
        if net is None:
            continue
        ctx.disconnectPort(cell.name, other)
        if wanted not in [item.first for item in each(cell.ports)]:
            cell.addInput(wanted)
        ctx.connectPort(net.name, cell.name, wanted)
        cell.setParam("SD", "1" if wanted == "DI" else "0")
        rewired += 1
    note(f"{rewired} shell flip-flops moved to the data input of the placed run")

    for key, name in sorted(by_key.items()):
        place_at(name, ctx.cells[name], placement[key])
    note(f"{len(by_key)} shell cells locked from flow/shell_placement.json")

# a run that places the shell again keeps the pins, I/O cells and clock sites of the committed
# placement, and moves only the fabric
if mode == "regions":
    fixed = 0
    for name in sorted(shell_cells):
        cell = ctx.cells[name]
        if cell.type in FABRIC:
            continue
        site = placement.get(keys[name])
        if site is None:
            raise SystemExit(f"place_floorplan: {name} has no site in flow/shell_placement.json")
        place_at(name, cell, site)
        fixed += 1
    note(f"{fixed} shell I/O and clock cells kept on the sites of flow/shell_placement.json")

# partition flops pinned to a site, each the one flip-flop that its key names, so a renamed flop
# stops the run
pinned = set()
for prefix, site in sorted(floorplan.get("pinned", {}).items()):
    found = [name for name, key in keys.items() if key.startswith(prefix) and name not in shell_cells]
    if len(found) != 1 or ctx.cells[found[0]].type != "TRELLIS_FF":
        raise SystemExit(f"place_floorplan: pinned {prefix} names {len(found)} cells, not one flip-flop")
    place_at(found[0], ctx.cells[found[0]], site)
    pinned.add(found[0])
    note(f"{found[0]} pinned to {site}")

# constraints and fill
demand = {name: {kind: 0 for kind in FABRIC} for name in regions}
chain_area = {}
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    key = keys[name]
    if name in pinned:
        continue
    if name.startswith("$PACKER_"):
        # the constant drivers serve the partition only, so they stay out of the shell areas
        ctx.constrainCellToRegion(name, "partition")
        continue
    if name in shell_cells:
        if mode == "locked":
            continue
        root = chain_root(cell) if cell.type == "TRELLIS_COMB" else cell
        if root.name not in chain_area:
            chain_area[root.name] = shell_area(keys[root.name], root)
            current = chain_step(root, True)
            while current is not None:
                area = shell_area(keys[current.name], current)
                if area != "shell_top":
                    chain_area[root.name] = area
                current = chain_step(current, True)
        region = chain_area[root.name]
    else:
        region = "partition"
        for prefix, side in plan["assign"].items():
            if key.startswith(prefix):
                region = side
                break
    ctx.constrainCellToRegion(name, region)
    demand[region][cell.type] += 1

for name in regions:
    text = ", ".join(f"{kind} {demand[name][kind]} of {capacity[name][kind]}"
                     f" ({100.0 * demand[name][kind] / max(1, capacity[name][kind]):.1f}%)" for kind in sorted(FABRIC))
    note(f"region {name}: {text}")
part = [name for name in plan["regions"]]
for kind in sorted(FABRIC):
    used = sum(demand[name][kind] for name in part)
    note(f"partition {kind} {used} of {capacity['partition'][kind]}"
         f" ({100.0 * used / max(1, capacity['partition'][kind]):.1f}%)")
