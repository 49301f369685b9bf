#!/usr/bin/env python3
"""Planted-fault runner.

Rows of tests/faults/table.csv name a file, a line, an operator from the
fixed list below and the check that must catch the fault. `draw` picks a
line for an operator with a seeded random choice and appends a row; rows are
never edited. `run` applies every row to its own copy of the tracked tree and
runs the row's check there; the run fails unless every check fails.
"""
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults" / "table.csv"
FIELDS = ["id", "file", "line", "operator", "original", "check"]


def swap_eq(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None


def swap_logic(text):
    if "&&" in text:
        return text.replace("&&", "||", 1)
    if "||" in text:
        return text.replace("||", "&&", 1)
    return None


def bump_constant(text):
    code = text.split("//")[0]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match:
        return None
    value = int(match.group(1)) + 1
    return text[:match.start()] + str(value) + text[match.end():]


def invert_if(text):
    match = re.search(r"\bif\s*\(", text)
    if not match:
        return None
    depth = 0
    for pos in range(match.end() - 1, len(text)):
        if text[pos] == "(":
            depth += 1
        elif text[pos] == ")":
            depth -= 1
            if depth == 0:
                inner = text[match.end():pos]
                return text[:match.end()] + "!(" + inner + ")" + text[pos:]
    return None


def io_type(text):
    if "IO_TYPE=LVDS" in text:
        return text.replace("IO_TYPE=LVDS", "IO_TYPE=LVCMOS25", 1)
    if "IO_TYPE=LVCMOS33" in text:
        return text.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def half_frequency(text):
    match = re.search(r"(\d+(?:\.\d+)?)\s*MHz", text)
    if not match or not text.lstrip().upper().startswith("FREQUENCY"):
        return None
    value = float(match.group(1)) / 2
    return text[:match.start(1)] + f"{value:g}" + text[match.end(1):]


def drop_statement(text):
    match = re.match(r"(\s*)[\w.\[\]:'+-]+\s*<?=[^=].*;\s*$", text.rstrip("\n"))
    if not match:
        return None
    return match.group(1) + ";" + ("\n" if text.endswith("\n") else "")


OPERATORS = {
    "eq-ne": swap_eq,
    "and-or": swap_logic,
    "const-inc": bump_constant,
    "invert-if": invert_if,
    "io-type": io_type,
    "freq-half": half_frequency,
    "swap-site": None,
    "drop-statement": drop_statement,
}


def mutate(lines, index, operator):
    text = lines[index]
    if operator == "swap-site":
        here = re.search(r'SITE\s+"(\w+)"', text)
        if not here or not text.lstrip().upper().startswith("LOCATE"):
            return None
        for other in range(index + 1, len(lines)):
            there = re.search(r'SITE\s+"(\w+)"', lines[other])
            if there and lines[other].lstrip().upper().startswith("LOCATE"):
                out = list(lines)
                out[index] = text.replace(here.group(1), there.group(1), 1)
                out[other] = lines[other].replace(there.group(1), here.group(1), 1)
                return out
        return None
    changed = OPERATORS[operator](text)
    if changed is None or changed == text:
        return None
    out = list(lines)
    out[index] = changed
    return out


# operators that fit each kind of file; draw picks one of them when none is named, and
# drop-statement is for rows written by hand
KIND_OPERATORS = {
    ".sv": ["eq-ne", "and-or", "const-inc", "invert-if"],
    ".lpf": ["io-type", "freq-half", "swap-site"],
    ".py": ["eq-ne", "and-or", "const-inc", "invert-if"],
}


def is_code(text):
    stripped = text.strip()
    return bool(stripped) and not stripped.startswith(("//", "#"))


def read_table(table):
    if not table.exists():
        return []
    with table.open() as handle:
        return list(csv.DictReader(handle))


def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    path = ROOT / args.file
    lines = path.read_text().splitlines(keepends=True)
    rng = random.Random(args.seed)
    operator = args.operator
    if operator is None:
        choices = KIND_OPERATORS.get(path.suffix)
        if not choices:
            sys.exit(f"faults: no operators for files like {args.file}")
        usable = [op for op in choices
                  if any(is_code(text) and mutate(lines, i, op) is not None
                         for i, text in enumerate(lines))]
        if not usable:
            sys.exit(f"faults: no operator applies to {args.file}")
        operator = rng.choice(usable)
    candidates = [i for i, text in enumerate(lines)
                  if is_code(text) and mutate(lines, i, operator) is not None]
    if not candidates:
        sys.exit(f"faults: no line of {args.file} takes operator {operator}")
    index = rng.choice(candidates)
    row = {"id": str(len(rows) + 1), "file": args.file, "line": str(index + 1),
           "operator": operator, "original": lines[index].strip(), "check": args.check}
    rows.append(row)
    table.parent.mkdir(parents=True, exist_ok=True)
    with table.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']}: {row['original']}")


def copy_tree(target):
    if target.exists():
        shutil.rmtree(target)
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                           capture_output=True).stdout.decode().split("\0")
    for name in files:
        if not name:
            continue
        source = ROOT / name
        if not source.is_file():
            continue
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, destination)


def run(args):
    rows = read_table(Path(args.table))
    if not rows:
        sys.exit("faults: table is empty")
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    work = Path(args.work).resolve()
    caught = missed = 0
    for row in rows:
        target = work / f"fault_{row['id']}"
        copy_tree(target)
        path = target / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"fault {row['id']}: STALE, line {row['line']} of {row['file']} has changed")
            missed += 1
            continue
        mutated = mutate(lines, index, row["operator"])
        if mutated is None:
            print(f"fault {row['id']}: STALE, operator {row['operator']} no longer applies")
            missed += 1
            continue
        path.write_text("".join(mutated))
        log = target / "fault_check.log"
        with log.open("w") as handle:
            # own process group, so a timed-out check leaves no simulator behind
            process = subprocess.Popen(row["check"], shell=True, cwd=target, stdout=handle,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            try:
                code = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                code = None
        if code is None:
            print(f"fault {row['id']}: MISSED (check timed out), {row['file']}:{row['line']} {row['operator']}")
            missed += 1
        elif code != 0:
            print(f"fault {row['id']}: caught, {row['file']}:{row['line']} {row['operator']}")
            caught += 1
        else:
            print(f"fault {row['id']}: MISSED, {row['file']}:{row['line']} {row['operator']}")
            missed += 1
    print(f"faults: {caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--file", required=True)
    p_draw.add_argument("--operator", choices=sorted(OPERATORS))
    p_draw.add_argument("--check", required=True)
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.set_defaults(func=draw)
    p_run = sub.add_parser("run")
    p_run.add_argument("--work", default=str(ROOT / "build" / "faults"))
    p_run.add_argument("--timeout", type=int, default=1500)
    p_run.add_argument("--only", nargs="*")
    p_run.set_defaults(func=run)
    for sub_parser in (p_draw, p_run):
        sub_parser.add_argument("--table", default=str(TABLE))
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
