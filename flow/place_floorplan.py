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


def shell_area(key):
    token = key.split(".")[1] if key.startswith("shell.") else key
    lane = re.match(r"(rx|tx)_lane\[(\d+)\]", token)
    if lane:
        limit = 12 if lane.group(1) == "rx" else 8
        return "shell_left" if int(lane.group(2)) < limit else "shell_right"
    if "left" in token:
        return "shell_left"
    if "right" in token:
        return "shell_right"
    return "shell_top"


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

note(f"variant {variant}, shell {mode}")
if mode == "locked":
    with open(os.path.join(flow, "shell_placement.json")) as handle:
        placement = json.load(handle)["cells"]
    by_key = {keys[name]: name for name in shell_cells}
    missing = sorted(set(by_key) - set(placement))
    extra = sorted(set(placement) - set(by_key))
    if missing or extra:
        raise SystemExit(f"place_floorplan: shell differs from flow/shell_placement.json: {len(missing)} cells "
                         f"without a site (first {missing[:3]}), {len(extra)} sites without a cell "
                         f"(first {extra[:3]}); regenerate it with flow/shell_placement.py")
    for key, name in sorted(by_key.items()):
        cell = ctx.cells[name]
        if cell.bel is not None:
            if str(cell.bel) == placement[key]:
                continue
            # the packer binds the global buffers itself; the pins are bound by the constraints
            if cell.belStrength == STRENGTH_USER:
                raise SystemExit(f"place_floorplan: {name} is constrained to {cell.bel}, not {placement[key]}")
            ctx.unbindBel(cell.bel)
        cell.setAttr("BEL", placement[key])
    note(f"{len(by_key)} shell cells locked from flow/shell_placement.json")

# constraints and fill
demand = {name: {kind: 0 for kind in FABRIC} for name in regions}
for name, cell in ctx.cells:
    if cell.type not in FABRIC or name.startswith("$PACKER_"):
        continue
    key = keys[name]
    if name in shell_cells:
        if mode == "locked":
            continue
        region = shell_area(key)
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
