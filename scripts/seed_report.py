#!/usr/bin/env python3
"""Check every seed run of make pnr-seeds and write one report; fail unless each variant meets every
clock, hold too, on the committed seed and on at least one other seed."""

import argparse
import json
import os
import re
import subprocess
import sys

import yaml

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_crossings  # noqa: E402
import check_timing  # noqa: E402

CLOCKS = ["clk_core", "clk_word_left", "clk_word_right", "spi_sck", "clk_ref"]
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD"]


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def timing_of(run, clocks):
    result, unparsed = check_timing.parse(read(os.path.join(run, "pnr.log")).splitlines())
    errors, _, missing = check_timing.check(result, unparsed, clocks)
    hold = {}
    for _, capture in result["hold"]:
        clock = capture.split(" ", 1)[-1]
        hold[clock] = hold.get(clock, 0) + 1
    return result, errors + [f"cannot check: {problem}" for problem in missing], hold


def crossings_of(run, crossing_list, cell_names=False):
    crossings, nets, skew = check_crossings.load_list(crossing_list)
    hold = check_crossings.load_hold(crossing_list)
    with open(os.path.join(run, "report.json")) as handle:
        report = json.load(handle)
    with open(os.path.join(run, "clock_delays.json")) as handle:
        delays = json.load(handle)
    netlist = None
    if not cell_names:
        try:
            netlist = check_crossings.crossing_netlist.load(os.path.join(os.path.dirname(run), "tpg_top.json"))
        except check_crossings.crossing_netlist.NetlistError as exc:
            raise check_crossings.ReportError(str(exc))
    selection = check_crossings.Selection(crossings, netlist)
    figures = {}
    errors, lines = check_crossings.check(report, crossings, nets, skew, delays, hold, selection, figures)
    skews = [line for line in lines if line.startswith("skew ")]
    return report, delays, errors, lines, skews, reported_figures(crossings, figures)


def reported_figures(crossings, figures):
    """Routed worst path and bound of each crossing that the list marks with report: <name>."""
    reported = {}
    for key, entry in crossings.items():
        name = entry.get("report")
        if not name:
            continue
        if key not in figures:
            raise check_crossings.ReportError(f"no routed figure of the reported crossing {name} "
                                              f"({key[0]} -> {key[1]}) in the crossing check")
        reported[name] = figures[key]
    return reported


def hold_margins(lines):
    """'hold posedge clk_core -> negedge clk_word_left: worst margin +4.586 ns ...' -> 'core>word_left fall +4.586'."""
    def short(event):
        edge, clock = event.split(" ")
        return clock.replace("clk_", "") + (" fall" if edge == "negedge" else "")

    margins = []
    for line in lines:
        match = re.match(r"hold (\S+ \S+) -> (\S+ \S+): worst margin (\S+) ns", line)
        if match:
            margins.append(f"{short(match.group(1))}>{short(match.group(2))} {match.group(3)}")
    return ", ".join(margins)


def evaluate(run, crossing_list, clocks, cell_names=False):
    """One run: its figures and the causes of its failure."""
    figures = {"clocks": {}, "hold": "", "utilization": {}, "crossings": "", "crossing hold": "", "skew": "",
               "references": {}, "reported": {}}
    causes = []

    status_file = os.path.join(run, "nextpnr.status")
    if not os.path.exists(status_file):
        return figures, ["not run"]
    status = read(status_file).strip()
    if status != "0":
        causes.append("nextpnr timed out" if status == "124" else f"nextpnr exit {status}")

    # bitstream and shell placement, each with its exit status beside the run
    for name, step, failed in (("pack.status", "bitstream", "ecppack failed"),
                               ("shell.status", "shell placement", "shell placement differs")):
        path = os.path.join(run, name)
        if not os.path.exists(path):
            figures[step] = "not checked"
            causes.append(f"{step} not checked")
        elif read(path).strip() != "0":
            figures[step] = "fail"
            causes.append(failed)
        else:
            figures[step] = "pass"

    try:
        result, errors, hold = timing_of(run, clocks)
        for clock, (achieved, constraint, _) in result["fmax"].items():
            figures["clocks"][clock] = (achieved, 1000.0 / constraint - 1000.0 / achieved)
        figures["hold"] = ", ".join(f"{clock} {count}" for clock, count in sorted(hold.items())) or "none reported"
        if result["hold_count"]:
            figures["hold"] = f"{result['hold_count']} violations ({figures['hold']})"
        causes += errors
    except (OSError, check_crossings.ReportError) as exc:
        causes.append(f"timing not checked: {exc}")

    try:
        report, delays, errors, lines, skews, figures["reported"] = crossings_of(run, crossing_list, cell_names)
        with open(os.path.join(run, "check_crossings.txt"), "w") as handle:
            handle.write("\n".join(lines + [f"check_crossings: {error}" for error in errors]) + "\n")
        for name in RESOURCES:
            entry = report.get("utilization", {}).get(name)
            if entry:
                figures["utilization"][name] = (entry["used"], entry["available"])
        figures["crossings"] = "pass" if not errors else f"{len(errors)} problem(s)"
        figures["crossing hold"] = hold_margins(lines)
        figures["skew"] = "; ".join(re.sub(r"^skew (\S+): routed clock offset (\S+) ns.*limit (\S+) ns.*",
                                           r"\1 \2 (limit \3)", line) for line in skews)
        for name, (delay, _, bel) in check_crossings.pll_references(delays).items():
            figures["references"][name.split(".")[-1]] = delay
        causes += [f"crossings: {error}" for error in errors]
    except (OSError, ValueError, KeyError, TypeError, check_crossings.ReportError, yaml.YAMLError) as exc:
        causes.append(f"crossings not checked: {exc}")
    return figures, causes


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return head + (" with uncommitted changes" if dirty else "")


def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="run folders, <variant>/seed<N>")
    parser.add_argument("--committed", type=int, required=True, help="the seed in flow/seed")
    parser.add_argument("--list", default=os.path.join(root, "flow", "crossings.yaml"))
    parser.add_argument("--out", required=True, help="markdown report to write")
    parser.add_argument("--command", default="make pnr-seeds")
    parser.add_argument("--cell-names", action="store_true",
                        help="match the list's patterns against the report's cell names, for runs without a netlist")
    args = parser.parse_args(argv)

    try:
        clocks = check_timing.load_clocks(args.list)
    except (OSError, check_crossings.ReportError, yaml.YAMLError) as exc:
        print(f"seed_report: cannot read {args.list}: {exc}", file=sys.stderr)
        return 2

    rows, verdicts = [], {}
    for run in args.runs:
        match = re.fullmatch(r"seed(\d+)", os.path.basename(os.path.normpath(run)))
        if not match:
            print(f"seed_report: {run} is not a seed<N> folder", file=sys.stderr)
            return 2
        variant, seed = os.path.basename(os.path.dirname(os.path.normpath(run))), int(match.group(1))
        figures, causes = evaluate(run, args.list, clocks, args.cell_names)
        rows.append((variant, seed, figures, causes))
        verdicts.setdefault(variant, {})[seed] = not causes

    # sign-off bar
    failures = []
    for variant, seeds in sorted(verdicts.items()):
        others = [seed for seed in seeds if seed != args.committed]
        if args.committed not in seeds:
            failures.append(f"variant {variant}: the committed seed {args.committed} was not run")
        elif not seeds[args.committed]:
            failures.append(f"variant {variant}: the committed seed {args.committed} fails")
        if len(others) < 3:
            failures.append(f"variant {variant}: {len(others)} other seed(s) run, 3 needed")
        if not any(seeds[seed] for seed in others):
            failures.append(f"variant {variant}: none of the other seeds {', '.join(map(str, others))} passes")

    header = ["Variant", "Seed"] + [f"{clock} MHz (slack ns)" for clock in CLOCKS] + [
        "Hold", "Logic cells", "FF", "DP16KD", "Crossings", "Routed crossing paths (ns, bound)",
        "Crossing hold margin (ns)", "Skew (routed offset, limit)",
        "Reference to PLL (ns)",
        "Shell placement", "Bitstream", "Result"]
    table = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    for variant, seed, figures, causes in rows:
        cells = [variant, f"{seed}{' (committed)' if seed == args.committed else ''}"]
        for clock in CLOCKS:
            if clock in figures["clocks"]:
                achieved, slack = figures["clocks"][clock]
                cells.append(f"{achieved:.2f} ({slack:+.3f})")
            else:
                cells.append("")
        cells.append(figures["hold"])
        for name in RESOURCES:
            used, available = figures["utilization"].get(name, (None, None))
            cells.append(f"{used:,} ({100 * used / available:.0f}%)" if used is not None else "")
        cells += [figures["crossings"],
                  ", ".join(f"{name} {delay:.3f} ({bound:.3f})" for name, (delay, bound) in figures["reported"].items()),
                  figures["crossing hold"], figures["skew"],
                  ", ".join(f"{name} {delay:.3f}" for name, delay in figures["references"].items()),
                  figures.get("shell placement", ""), figures.get("bitstream", ""),
                  "pass" if not causes else "FAIL: " + "; ".join(cause.replace("|", "/") for cause in causes[:3])
                  + (f"; {len(causes) - 3} more" if len(causes) > 3 else "")]
        table.append("| " + " | ".join(cells) + " |")

    verdict = "met" if not failures else "not met"
    text = [
        "# Place and route on four seeds",
        "",
        f"Generated by `scripts/seed_report.py` from `{args.command}` at commit {commit()}, seed "
        f"{args.committed} (flow/seed) and the others listed, crossing list `{args.list}`.",
        "",
        f"Sign-off (every clock met, no hold violation, every crossing inside its bound and no negative hold "
        f"margin across a crossing, on the committed seed and on at least one other seed of each variant): "
        f"{verdict}.",
        "",
    ] + [f"- {failure}" for failure in failures] + ([""] if failures else []) + table + [
        "",
        "Slack is the constraint period less the achieved period. nextpnr-ecp5 analyses hold within each clock "
        "edge and between related clocks, and relates no two clocks of this design. Hold across the crossings "
        "of clk_core and the word clocks is checked by the crossing check from the shortest routed path into "
        "each capture input (fast pip delays, clock-to-out and logic from the speed 8 timing database), the "
        "separation of launch and hold edges, the routed clock offset of the side and the database hold time. "
        "The crossing hold column gives the worst margin of each crossing (fall: the falling word edge "
        "captures). The routed crossing paths are the worst routed paths of the crossings that the list marks "
        "for this report, with their bounds. Every run packs its bitstream and compares its shell cells with the "
        "committed placement.",
        "",
    ]
    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text))
    except OSError as exc:
        print(f"seed_report: cannot write {args.out}: {exc}", file=sys.stderr)
        return 2

    for variant, seed, _, causes in rows:
        print(f"{variant} seed {seed}: {'pass' if not causes else 'FAIL: ' + '; '.join(causes[:3])}")
    for failure in failures:
        print(f"seed_report: {failure}", file=sys.stderr)
    print(f"seed_report: sign-off {verdict}, report in {args.out}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
