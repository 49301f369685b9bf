# post-route hook: routed delay of every clock net to its loads, for the skew and phase trim
# arithmetic of the clock plan; written to $CLOCK_DELAYS as json
import json
import os

CLOCK_PORTS = {"CLK", "CLKI", "CLKFB", "ECLKI", "ECLK", "SCLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR"}

result = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    loads = []
    for user in net.users:
        if user.port not in CLOCK_PORTS:
            continue
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        loads.append((user.cell.name, user.port, delay))
    if not loads:
        continue
    delays = [d for _, _, d in loads]
    result[name] = {
        "driver": f"{net.driver.cell.name}.{net.driver.port}",
        "loads": len(loads),
        "min_ns": min(delays),
        "max_ns": max(delays),
        "examples": [f"{c}.{p} {d:.3f}" for c, p, d in sorted(loads, key=lambda item: item[2])[:2] +
                     sorted(loads, key=lambda item: item[2])[-2:]],
    }

with open(os.environ.get("CLOCK_DELAYS", "clock_delays.json"), "w") as handle:
    json.dump(result, handle, indent=1, sort_keys=True)
