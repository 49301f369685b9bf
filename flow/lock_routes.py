# nextpnr --pre-route hook: binds the routes kept in flow/shell_placement.json, so that the
# reference reaches the right PLL over the same wires in both variants. A run that places the shell
# again keeps the reference route only, because its pin and clock sites stay locked there as well
import json
import os

REFERENCE = "ref_clk$TRELLIS_IO_IN"

with open(os.path.join(os.environ["FLOW_DIR"], "shell_placement.json")) as handle:
    routes = json.load(handle)["routes"]
if os.environ.get("SHELL_PLACEMENT", "locked") != "locked":
    routes = {REFERENCE: routes[REFERENCE]}
for name, routing in sorted(routes.items()):
    net = ctx.nets[name]
    fields = routing.split(";")
    if len(fields) % 3:
        raise SystemExit(f"lock_routes: route of {name} is not a list of wire, pip and strength")
    for index in range(0, len(fields), 3):
        wire, pip = fields[index], fields[index + 1]
        if pip:
            ctx.bindPip(pip, net, STRENGTH_LOCKED)
        else:
            ctx.bindWire(wire, net, STRENGTH_LOCKED)
    print(f"lock_routes: {name} bound over {len(fields) // 3} wires")
