#!/usr/bin/env python3
"""Line coverage of the RTL from a merged Verilator coverage file (lcov info format).

    python3 scripts/coverage_report.py MERGED.info [--minimum 90] [--markdown OUT.md]

Prints one row per RTL file and every group of uncovered lines with its recorded reason, and
exits 1 below the minimum, on an unreadable input or when no RTL line is found.
"""
import argparse
import os
import sys
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[1]
RTL_FOLDERS = ("rtl/part", "rtl/shell", "rtl/mem", "rtl/gen")
REASONS = ROOT / "scripts" / "coverage_reasons.yaml"


def read_info(path):
    # SF opens a file record, DA gives line,hits; repeated records of one file are summed
    hits = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("SF:"):
            current = hits.setdefault(os.path.realpath(line[3:]), {})
        elif line.startswith("DA:"):
            if current is None:
                raise ValueError("%s:%d: DA before SF" % (path, number))
            fields = line[3:].split(",")
            current[int(fields[0])] = current.get(int(fields[0]), 0) + int(fields[1])
        elif line == "end_of_record":
            current = None
        elif line and not line.startswith(("TN:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:", "FN", "LN")):
            raise ValueError("%s:%d: unparsed line %r" % (path, number, line))
    return hits


def rtl_name(path):
    relative = os.path.relpath(path, os.path.realpath(ROOT))
    return relative if relative.startswith(tuple(folder + "/" for folder in RTL_FOLDERS)) else None


def groups(lines):
    # runs of uncovered points with no covered point between them
    runs, current = [], []
    for line in sorted(lines):
        if lines[line]:
            if current:
                runs.append(current)
            current = []
        else:
            current.append(line)
    if current:
        runs.append(current)
    return runs


def function_lines(source):
    # line numbers inside function ... endfunction
    inside, lines = False, set()
    for number, text in enumerate(source, 1):
        if text.strip().startswith("function "):
            inside = True
        if inside:
            lines.add(number)
        if text.strip().startswith("endfunction"):
            inside = False
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("info")
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--markdown")
    parser.add_argument("--command", default="make coverage", help="command named in the record")
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    try:
        hits = read_info(args.info)
    except (OSError, ValueError) as error:
        print("coverage: FAIL, %s" % error)
        return 1
    reasons = yaml.safe_load(REASONS.read_text()) or []

    files = {}
    for path, lines in hits.items():
        name = rtl_name(path)
        if name:
            files[name] = lines
    present = sorted(str(p.relative_to(ROOT)) for folder in RTL_FOLDERS for p in (ROOT / folder).rglob("*.sv"))
    if not files:
        print("coverage: FAIL, no line of %s in %s" % (", ".join(RTL_FOLDERS), args.info))
        return 1

    rows = []
    total_lines = total_hit = 0
    for name in present:
        lines = files.get(name, {})
        hit = sum(1 for count in lines.values() if count)
        total_lines += len(lines)
        total_hit += hit
        rows.append((name, len(lines), hit))
    percent = 100.0 * total_hit / total_lines

    uncovered = []
    excluded = []
    for name in present:
        source = (ROOT / name).read_text().splitlines()
        for run in groups(files.get(name, {})):
            lines = [source[line - 1].strip() for line in range(max(run[0] - 1, 1), run[-1] + 1)
                     if line - 1 < len(source)]
            text = " ".join(lines)
            entry = next((item for item in reasons if item["file"] == name and item["match"] in text), None)
            reason = entry["reason"] if entry else "no reason recorded"
            first = source[run[0] - 1].strip() if run[0] - 1 < len(source) else ""
            group = (name, run[0], run[-1], len(run), first, reason)
            kind = entry.get("exclude") if entry else None
            if kind == "elaboration" and first.startswith("function ") and set(run) <= function_lines(source):
                excluded.append(group + ("only elaboration runs it",))
            elif kind == "return" and all("return" in source[line - 1] for line in run):
                excluded.append(group + ("return in a case item, not counted by Verilator",))
            else:
                if kind:
                    group = (name, run[0], run[-1], len(run), first,
                             reason + " (exclusion refused: the lines do not have the form of a %s exclusion)" % kind)
                uncovered.append(group)
    raw_percent = percent
    excluded_lines = sum(item[3] for item in excluded)
    total_lines -= excluded_lines
    percent = 100.0 * total_hit / total_lines

    out = []
    out.append("# Line coverage of the RTL%s" % (" at " + args.commit if args.commit else ""))
    out.append("")
    out.append("Generated by scripts/coverage_report.py from the merged coverage of `%s`; not edited "
               "by hand." % args.command)
    out.append("")
    out.append("Lines of %s, from Verilator `--coverage-line` over every top-level scenario of both "
               "variants. The testbench and the primitive models in sim/ecp5 are left out. A line "
               "counts when Verilator gives it a coverage point, and is covered when any of its "
               "points is hit in any instance. Declarations, continuous assignments and instances "
               "have no points, so a file of those alone shows none."
               % ", ".join(RTL_FOLDERS))
    out.append("")
    out.append("| File | Lines | Covered | Percent |")
    out.append("|---|---:|---:|---:|")
    for name, count, hit in rows:
        out.append("| %s | %d | %d | %s |" % (name, count, hit, "%.1f" % (100.0 * hit / count) if count else "no points"))
    out.append("| **total** | **%d** | **%d** | **%.1f** |" % (total_lines + excluded_lines, total_hit, raw_percent))
    out.append("")
    verdict = "PASS" if percent >= args.minimum else "FAIL"
    out.append("%s: %d of %d lines covered, %.1f%% against the minimum of %.0f%%, after %d lines that no "
               "simulation can count are left out (%.1f%% with them)."
               % (verdict, total_hit, total_lines, percent, args.minimum, excluded_lines, raw_percent))
    out.append("")
    out.append("## Uncovered lines")
    out.append("")
    if uncovered:
        out.append("| File | Lines | Count | First line | Reason |")
        out.append("|---|---|---:|---|---|")
        for name, first_line, last_line, count, first, reason in uncovered:
            span = str(first_line) if first_line == last_line else "%d-%d" % (first_line, last_line)
            out.append("| %s | %s | %d | `%s` | %s |" % (name, span, count, first.replace("|", "\\|")[:70], reason))
    else:
        out.append("Every line point is covered.")
    out.append("")
    out.append("## Lines left out")
    out.append("")
    out.append("| File | Lines | Count | First line | Why | Use |")
    out.append("|---|---|---:|---|---|---|")
    for name, first_line, last_line, count, first, reason, why in excluded:
        span = str(first_line) if first_line == last_line else "%d-%d" % (first_line, last_line)
        out.append("| %s | %s | %d | `%s` | %s | %s |" % (name, span, count, first.replace("|", "\\|")[:70], why, reason))
    text = "\n".join(out) + "\n"

    if args.markdown:
        Path(args.markdown).write_text(text)
    print(text)
    unexplained = sum(1 for item in uncovered if item[5] == "no reason recorded")
    print("coverage: %s, %.1f%% of %d lines (minimum %.0f%%, %.1f%% before %d lines were left out), "
          "%d uncovered groups, %d without a reason"
          % (verdict, percent, total_lines, args.minimum, raw_percent, excluded_lines, len(uncovered), unexplained))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
