#!/usr/bin/env python3
"""Check an LPF file and the pin and clock tables of the documents against the pin plan and the
Trellis package database."""

import argparse
import json
import os
import re
import sys

import yaml

DEFAULT_DB = "/usr/local/share/trellis/database"

SIDE_OF_BANK = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 5: "bottom",
                6: "left", 7: "left", 8: "bottom"}
VCCIO_OF_STANDARD = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
CONFIG_BANK = 8

# lane counts per side that the board fixes
SIDE_LANES = {"left": {"banks": {6, 7}, "in": 12, "out": 8},
              "right": {"banks": {2, 3}, "in": 12, "out": 8}}


class LpfError(Exception):
    pass


class TableError(LpfError):
    pass


def parse_lpf(text):
    locate, iobuf, freq, banks = {}, {}, {}, {}
    statements = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            raise LpfError(f"line {number}: statement does not end with ';': {raw.strip()}")
        for part in line[:-1].split(";"):
            if part.strip():
                statements.append((number, part.strip()))

    for number, stmt in statements:
        m = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', stmt)
        if m:
            if m.group(1) in locate:
                raise LpfError(f"line {number}: second LOCATE for {m.group(1)}")
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\S+)*)', stmt)
        if m:
            if m.group(1) in iobuf:
                raise LpfError(f"line {number}: second IOBUF for {m.group(1)}")
            iobuf[m.group(1)] = dict(kv.split("=", 1) for kv in m.group(2).split())
            continue
        m = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s+(MHZ|KHZ|HZ)', stmt, re.I)
        if m:
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[m.group(4).upper()]
            freq[m.group(2)] = float(m.group(3)) * scale
            continue
        m = re.fullmatch(r'BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)(?:\s+V)?', stmt)
        if m:
            banks[int(m.group(1))] = float(m.group(2))
            continue
        raise LpfError(f"line {number}: statement not understood: {stmt}")
    return locate, iobuf, freq, banks


def load_iodb(db_root, device, package):
    path = os.path.join(db_root, "ECP5", device, "iodb.json")
    if not os.path.isfile(path):
        raise LpfError(f"package database not found: {path}")
    with open(path) as handle:
        data = json.load(handle)
    if package not in data.get("packages", {}):
        raise LpfError(f"package {package} not in {path}")
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for site, where in data["packages"][package].items():
        key = (where["row"], where["col"], where["pio"])
        info = meta.get(key)
        if info is None:
            raise LpfError(f"{path}: pin {site} has no metadata")
        pins[site] = {"row": key[0], "col": key[1], "pio": key[2], "bank": info["bank"],
                      "function": info.get("function", "")}
    return pins


def check(plan, lpf_text, pins):
    errors = []
    locate, iobuf, freq, banks = parse_lpf(lpf_text)
    ports = {p["port"]: p for p in plan["ports"]}
    site_of_pair = {(pin["row"], pin["col"], pin["pio"]): site for site, pin in pins.items()}
    used = {}

    # plan rules
    for side, rule in SIDE_LANES.items():
        for direction in ("in", "out"):
            lanes = [p for p in plan["ports"] if p["side"] == side and p["dir"] == direction
                     and p["standard"] == "LVDS"]
            if len(lanes) != rule[direction]:
                errors.append(f"plan: {side} side has {len(lanes)} LVDS {direction}puts, "
                              f"needs {rule[direction]}")
            for p in lanes:
                if p["bank"] not in rule["banks"]:
                    errors.append(f"plan: {p['port']} in bank {p['bank']}, {side} lanes use "
                                  f"banks {sorted(rule['banks'])}")

    # ports in the lpf
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            errors.append(f"{name}: constrained in the LPF but not in the pin plan")

    for name, p in ports.items():
        site = locate.get(name)
        if site is None:
            errors.append(f"{name}: no LOCATE in the LPF")
            continue
        if site != p["site"]:
            errors.append(f"{name}: LPF site {site}, pin plan site {p['site']}")
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{name}: site {site} is not a pin of the package")
            continue
        if pin["bank"] != p["bank"]:
            errors.append(f"{name}: site {site} is in bank {pin['bank']}, plan says bank {p['bank']}")
        if SIDE_OF_BANK[pin["bank"]] != p["side"]:
            errors.append(f"{name}: site {site} is on the {SIDE_OF_BANK[pin['bank']]} side, "
                          f"plan says {p['side']}")
        if pin["bank"] == CONFIG_BANK:
            errors.append(f"{name}: site {site} is in the configuration bank {CONFIG_BANK}")
        if "function" in p and not pin["function"].endswith(p["function"]):
            errors.append(f"{name}: site {site} has function '{pin['function']}', "
                          f"plan needs {p['function']}")

        # pairs: a differential port takes the true pin and its complement
        claimed = [site]
        if p["pair"] in ("AB", "CD"):
            true_pio = p["pair"][0]
            if pin["pio"] != true_pio:
                errors.append(f"{name}: site {site} is PIO {pin['pio']}, a {p['pair']} pair "
                              f"must be placed on its true pin {true_pio}")
            complement = chr(ord(pin["pio"]) + 1)
            partner = site_of_pair.get((pin["row"], pin["col"], complement))
            if partner is None:
                errors.append(f"{name}: site {site} has no bonded complement pin")
            else:
                claimed.append(partner)
        elif p["pair"] != "single":
            errors.append(f"{name}: unknown pair type {p['pair']}")
        for s in claimed:
            if s in used:
                errors.append(f"{name}: pin {s} already used by {used[s]}")
            used[s] = name

        attributes = iobuf.get(name)
        if attributes is None:
            errors.append(f"{name}: no IOBUF in the LPF")
            continue
        standard = attributes.get("IO_TYPE")
        if standard != p["standard"]:
            errors.append(f"{name}: IO_TYPE {standard}, plan says {p['standard']}")

    # banks
    for number, bank in plan["banks"].items():
        in_bank = [p for p in plan["ports"] if p["bank"] == number]
        if bank["side"] != SIDE_OF_BANK[number]:
            errors.append(f"plan: bank {number} is on the {SIDE_OF_BANK[number]} side")
        if not in_bank:
            continue
        if number == CONFIG_BANK:
            errors.append(f"plan: bank {CONFIG_BANK} is left to configuration")
        for p in in_bank:
            needed = VCCIO_OF_STANDARD.get(p["standard"])
            if needed != bank["vccio"]:
                errors.append(f"{p['port']}: {p['standard']} in bank {number} at VCCIO {bank['vccio']} V")
        if banks.get(number) != bank["vccio"]:
            errors.append(f"bank {number}: LPF VCCIO {banks.get(number)}, plan says {bank['vccio']}")
    for number in banks:
        if number not in plan["banks"] or plan["banks"][number]["vccio"] is None:
            errors.append(f"bank {number}: LPF sets VCCIO on a bank the plan leaves open")

    # clocks
    clock_ports = {c["port"]: c for c in plan["clocks"]}
    for port, clock in clock_ports.items():
        if port not in freq:
            errors.append(f"clock {clock['name']}: no FREQUENCY for {port}")
        elif abs(freq[port] - clock["mhz"]) > 1e-6:
            errors.append(f"clock {clock['name']}: FREQUENCY {freq[port]:g} MHz on {port}, "
                          f"plan says {clock['mhz']} MHz")
    for name in freq:
        if name not in clock_ports:
            errors.append(f"FREQUENCY on {name}, which is not a clock of the plan")
    return errors


def section_lines(text, title, path):
    lines = text.splitlines()
    for number in range(len(lines) - 1):
        underline = lines[number + 1]
        if (lines[number].strip() == title and underline and len(set(underline)) == 1
                and underline[0] in "=-~^" and len(underline) >= len(title)):
            return lines[number + 2:], number + 3
    raise TableError(f"{path}: no section '{title}'")


def simple_table(text, title, columns, path):
    """Rows of the first simple table under a section heading, as lists of cell strings."""
    lines, first = section_lines(text, title, path)
    rule = re.compile(r"^=+( +=+)*\s*$")
    borders = [n for n, line in enumerate(lines) if rule.match(line)]
    if len(borders) < 3:
        raise TableError(f"{path}: no simple table under '{title}'")
    top, head, bottom = borders[:3]
    starts = [m.start() for m in re.finditer(r"=+", lines[top])]
    ends = [m.end() for m in re.finditer(r"=+", lines[top])]

    def cells(line, number):
        for gap in range(len(starts) - 1):
            if line[ends[gap]:starts[gap + 1]].strip():
                raise TableError(f"{path}: line {first + number}: text outside the columns: "
                                 f"{line.strip()}")
        return [line[start:(starts[i + 1] if i + 1 < len(starts) else None)].strip()
                for i, start in enumerate(starts)]

    header = cells(lines[top + 1], top + 1) if head == top + 2 else None
    if header != columns:
        raise TableError(f"{path}: table under '{title}' has columns {header}, expected {columns}")
    rows = []
    for number in range(head + 1, bottom):
        if lines[number].strip():
            rows.append((first + number, cells(lines[number], number)))
    return rows


def literal(cell):
    m = re.fullmatch(r"``([^`]+)``", cell)
    return m.group(1) if m else cell


PORT_COLUMNS = ["Port", "Dir", "Pin", "Complement", "Pair", "Bank", "VCCIO", "I/O standard",
                "Termination"]
BANK_COLUMNS = ["Bank", "Side", "VCCIO", "Use"]


def voltage(cell):
    if cell == "open":
        return None
    m = re.fullmatch(r"([0-9.]+) V", cell)
    if m is None:
        raise TableError(f"voltage not understood: {cell}")
    return float(m.group(1))


def check_bank_table(plan, lpf_text, text, path):
    errors = []
    _, _, _, banks = parse_lpf(lpf_text)
    seen = set()
    for line, (bank, side, vccio, _) in simple_table(text, "Banks", BANK_COLUMNS, path):
        if not bank.isdigit():
            raise TableError(f"{path}: line {line}: row not understood")
        number = int(bank)
        where = f"{path}: line {line}: bank {number}"
        seen.add(number)
        planned = plan["banks"].get(number)
        if planned is None:
            errors.append(f"{where}: bank not in the pin plan")
            continue
        if side != planned["side"]:
            errors.append(f"{where}: side {side} in the table, pin plan says {planned['side']}")
        if voltage(vccio) != planned["vccio"]:
            errors.append(f"{where}: VCCIO {vccio} in the table, pin plan says {planned['vccio']}")
        if voltage(vccio) != banks.get(number):
            errors.append(f"{where}: VCCIO {vccio} in the table, LPF VCCIO {banks.get(number)}")
    for number in sorted(set(plan["banks"]) - seen):
        errors.append(f"{path}: bank {number} is in the pin plan but not in the bank table")
    return errors
CLOCK_COLUMNS = ["Clock", "Frequency", "Period per event", "Use"]


def check_port_table(plan, lpf_text, pins, text, path):
    errors = []
    locate, iobuf, _, _ = parse_lpf(lpf_text)
    ports = {p["port"]: p for p in plan["ports"]}
    site_of_pair = {(pin["row"], pin["col"], pin["pio"]): site for site, pin in pins.items()}
    seen = set()
    for line, (port, direction, site, complement, pair, bank, vccio, standard,
               termination) in simple_table(text, "Ports", PORT_COLUMNS, path):
        name = literal(port)
        m = re.fullmatch(r"(\d+) ohm differential|none|far end, \d+ ohm", termination)
        if not re.fullmatch(r"``[^`]+``", port) or not bank.isdigit() or m is None:
            raise TableError(f"{path}: line {line}: row not understood")
        where = f"{path}: line {line}: {name}"
        if name in seen:
            errors.append(f"{where}: second row for the port")
        seen.add(name)
        p = ports.get(name)
        if p is None:
            errors.append(f"{where}: port not in the pin plan")
            continue
        termination = m.group(1)
        pair = pair or "single"
        planned_vccio = plan["banks"].get(int(bank), {}).get("vccio")
        if voltage(vccio) != planned_vccio:
            errors.append(f"{where}: VCCIO {vccio} in the table, bank {bank} of the pin plan is "
                          f"at {planned_vccio}")
        if m.group(0).startswith("far end") and p["dir"] != "out":
            errors.append(f"{where}: far-end termination on an input")

        # against the plan
        for field, value, planned in (("direction", direction, p["dir"]), ("pin", site, p["site"]),
                                      ("pair", pair, p["pair"]), ("bank", int(bank), p["bank"]),
                                      ("standard", standard, p["standard"])):
            if value != planned:
                errors.append(f"{where}: {field} {value} in the table, pin plan says {planned}")

        # against the lpf
        if locate.get(name) != site:
            errors.append(f"{where}: pin {site} in the table, LPF site {locate.get(name)}")
        attributes = iobuf.get(name, {})
        if attributes.get("IO_TYPE") != standard:
            errors.append(f"{where}: standard {standard} in the table, LPF IO_TYPE "
                          f"{attributes.get('IO_TYPE')}")
        if attributes.get("DIFFRESISTOR") != termination:
            errors.append(f"{where}: termination {termination or 'none'} in the table, LPF "
                          f"DIFFRESISTOR {attributes.get('DIFFRESISTOR') or 'none'}")

        # against the package
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{where}: pin {site} is not a pin of the package")
            continue
        if pin["bank"] != int(bank):
            errors.append(f"{where}: pin {site} is in bank {pin['bank']}, the table says {bank}")
        partner = ""
        if pair != "single":
            partner = site_of_pair.get((pin["row"], pin["col"], chr(ord(pin["pio"]) + 1)), "")
        if complement != partner:
            errors.append(f"{where}: complement {complement or 'none'} in the table, the package "
                          f"pairs {site} with {partner or 'none'}")
    for name in sorted(set(ports) - seen):
        errors.append(f"{path}: {name} is in the pin plan but not in the port table")
    return errors


def check_clock_table(plan, lpf_text, text, path):
    errors = []
    _, _, freq, _ = parse_lpf(lpf_text)
    rows = {}
    for line, (clock, frequency, _, _) in simple_table(text, "Event grid and clocks",
                                                       CLOCK_COLUMNS, path):
        m = re.fullmatch(r"(?:<=\s*)?([0-9.]+) MHz", frequency)
        if m is None:
            raise TableError(f"{path}: line {line}: frequency not understood: {frequency}")
        rows[literal(clock)] = (line, float(m.group(1)))
    for clock in plan["clocks"]:
        row = rows.get(clock["name"]) or rows.get(clock["port"])
        if row is None:
            errors.append(f"{path}: clock {clock['name']} ({clock['port']}) not in the clock table")
            continue
        line, mhz = row
        where = f"{path}: line {line}: clock {clock['name']}"
        if abs(mhz - clock["mhz"]) > 1e-6:
            errors.append(f"{where}: {mhz:g} MHz in the table, pin plan says {clock['mhz']} MHz")
        if clock["port"] in freq and abs(mhz - freq[clock["port"]]) > 1e-6:
            errors.append(f"{where}: {mhz:g} MHz in the table, LPF FREQUENCY {freq[clock['port']]:g} MHz")
    return errors


def main(argv=None):
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(here)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=os.path.join(root, "constraints", "tpg.lpf"))
    parser.add_argument("--plan", default=os.path.join(root, "constraints", "pin_plan.yaml"))
    parser.add_argument("--pins", default=os.path.join(root, "doc", "pin_plan.rst"))
    parser.add_argument("--spec", default=os.path.join(root, "doc", "specification.rst"))
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    args = parser.parse_args(argv)

    try:
        with open(args.plan) as handle:
            plan = yaml.safe_load(handle)
        with open(args.lpf) as handle:
            text = handle.read()
        pins = load_iodb(args.db, plan["device"], plan["package"])
        errors = check(plan, text, pins)
        with open(args.pins) as handle:
            document = handle.read()
        errors += check_bank_table(plan, text, document, args.pins)
        errors += check_port_table(plan, text, pins, document, args.pins)
        with open(args.spec) as handle:
            errors += check_clock_table(plan, text, handle.read(), args.spec)
    except (OSError, LpfError, KeyError, TypeError, yaml.YAMLError) as exc:
        print(f"check_constraints: cannot check: {exc}", file=sys.stderr)
        return 2

    for error in errors:
        print(f"check_constraints: {error}", file=sys.stderr)
    if errors:
        print(f"check_constraints: FAIL, {len(errors)} mismatch(es)", file=sys.stderr)
        return 1
    print(f"check_constraints: {args.lpf}, the bank and port tables of {args.pins} and the clock table "
          f"of {args.spec} match {args.plan} ({len(plan['ports'])} ports, {len(plan['clocks'])} clocks)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
