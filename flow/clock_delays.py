# post-route hook: routed delay of every clock net to its loads, and every clock tree cell with the
# routed delay into its clock input and its settings, for the skew and phase trim arithmetic of the
# clock plan; written to $CLOCK_DELAYS as json
import json
import os

CLOCK_PORTS = {"CLK", "CLKI", "ECLKI", "ECLK", "SCLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR"}
TREE_INPUTS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "CLKDIVF": "CLKI",
               "EHXPLLL": "CLKI"}


# the python maps of cell settings hand out an iterator that a for loop does not accept
def entries(settings):
    result = {}
    iterator = iter(settings)
    while True:
        try:
            key, value = iterator.__next__()
        except StopIteration:
            return result
        result[str(key)] = str(value)


def route_ns(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


# clock nets
nets = {}
for name, net in ctx.nets:
    if net.driver.cell is None or name.startswith("$PACKER_"):
        continue
    # a plain loop, because the python binding of net users cannot feed a comprehension
    loads = []
    for user in net.users:
        if user.port in CLOCK_PORTS:
            loads.append((user.cell.name, user.port, route_ns(net, user)))
    if not loads:
        continue
    loads.sort(key=lambda item: item[2])
    delays = [delay for _, _, delay in loads]
    nets[name] = {
        "driver": f"{net.driver.cell.name}.{net.driver.port}",
        "driver_cell": net.driver.cell.name,
        "driver_port": net.driver.port,
        "loads": len(loads),
        "min_ns": min(delays),
        "max_ns": max(delays),
        "examples": [f"{cell}.{port} {delay:.3f}" for cell, port, delay in loads[:2] + loads[-2:]],
    }

# clock tree cells
tree = {}
for name, cell in ctx.cells:
    port = TREE_INPUTS.get(cell.type)
    if port is None:
        continue
    entry = {"type": cell.type, "bel": str(cell.bel), "input": None}
    net = cell.ports[port].net
    if net is not None and net.driver.cell is not None:
        for user in net.users:
            if user.cell.name == name and user.port == port:
                entry["input"] = {"port": port, "net": net.name,
                                  "driver": f"{net.driver.cell.name}.{net.driver.port}",
                                  "driver_cell": net.driver.cell.name, "route_ns": route_ns(net, user)}
    if cell.type == "EHXPLLL":
        entry["params"] = entries(cell.params)
        entry["attrs"] = entries(cell.attrs)
    tree[name] = entry

with open(os.environ.get("CLOCK_DELAYS", "clock_delays.json"), "w") as handle:
    json.dump({"nets": nets, "tree": tree}, handle, indent=1, sort_keys=True)
