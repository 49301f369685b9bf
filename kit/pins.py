import re
from pathlib import Path

import yaml

from .streams import FormatError

ROOT = Path(__file__).resolve().parents[1]

# the plan has no complement pins; the port table of the pin plan chapter has them, and the
# constraint check holds that table to the plan and the package database
PORT_ROW = re.compile(r"``((?:rx|tx)_p\[\d+\])``\s+(in|out)\s+(\S+)\s+(\S+)\s+(AB|CD)\s+(\d+)\s")


def lane_pins(root=ROOT):
    plan = yaml.safe_load((root / "constraints" / "pin_plan.yaml").read_text())
    complements = {}
    for line in (root / "doc" / "pin_plan.rst").read_text().split("\n"):
        match = PORT_ROW.match(line)
        if match:
            complements[match.group(1)] = (match.group(3), match.group(4))

    pins = {"in": {}, "out": {}}
    for port in plan["ports"]:
        match = re.fullmatch(r"(rx|tx)_p\[(\d+)\]", port["port"])
        if not match:
            continue
        if port["port"] not in complements:
            raise FormatError("pin plan chapter has no row for %s" % port["port"])
        pin, complement = complements[port["port"]]
        if pin != port["site"]:
            raise FormatError("%s is on %s in the plan and on %s in the pin plan chapter"
                              % (port["port"], port["site"], pin))
        direction = "in" if match.group(1) == "rx" else "out"
        pins[direction][int(match.group(2))] = {"port": port["port"], "pin": pin, "complement": complement,
                                                "bank": int(port["bank"])}
    if sorted(pins["in"]) != list(range(24)) or sorted(pins["out"]) != list(range(16)):
        raise FormatError("pin plan does not hold 24 input and 16 output lanes")
    return pins
