#!/usr/bin/env python3
"""Build and run the top-level testbench on both variants and print one result line per test.

    python3 tb/top/run_top.py [--variants a b] [--length ci|long] [--tests NAME ...] [--selftest]
                              [--replace FILE ...]

Exit status 1 on any FAIL, crash, time-out or missing result line.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "top"
TB = ROOT / "tb" / "top"

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-ZERODLY", "--x-assign", "fast", "-O3", "-CFLAGS", "-O2",
                   "--top-module", "tb_top"]


# copies of design files, by file name, that stand in for the committed ones (a planted fault)
REPLACE = {}


def design_sources(variant):
    part = ROOT / "rtl" / "part"
    sources = [part / "tpg_timing_pkg.sv"]
    sources += sorted((ROOT / "rtl" / "gen" / variant).glob("*.sv"))
    sources += sorted((ROOT / "rtl" / "mem").glob("*.sv"))
    sources += sorted(p for p in part.glob("*.sv") if p.name != "tpg_timing_pkg.sv")
    sources += sorted((ROOT / "rtl" / "shell").glob("*.sv"))
    sources += sorted((ROOT / "sim" / "ecp5").glob("*.v"))
    missing = [p for p in (part / "tpg_partition.sv", ROOT / "rtl" / "shell" / "tpg_top.sv")
               if not p.exists()]
    names = {p.name for p in sources}
    missing += [Path(name) for name in REPLACE if name not in names]
    missing += [p for p in REPLACE.values() if not p.exists()]
    return [REPLACE.get(p.name, p) for p in sources], missing


def cell_models():
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    return Path(datdir) / "ecp5"


def netlist_sources(pattern, variant):
    # gate netlist on the installed cell models; the clock and I/O primitives and the block RAM
    # are black boxes there, so the project's models stand in for them; LUT4 is among the cell
    # models, so the project's own is left out
    sources = [cell_models() / name for name in ("common_sim.vh", "ccu2c_sim.vh")]
    sources += sorted(p for p in (ROOT / "sim" / "ecp5").glob("*.v") if p.name != "LUT4.v")
    sources += [ROOT / "tb" / "netlist" / "DP16KD.v", ROOT / pattern.format(variant=variant)]
    return sources, [p for p in sources if not p.exists()]


NETLIST = []


def run(command, log, timeout, cwd=ROOT):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.monotonic() - start


def build(name, variant, build_dir, defines, parameters, jobs, timeout, stub=False):
    obj = build_dir / ("obj_" + name)
    obj.mkdir(parents=True, exist_ok=True)
    if stub:
        sources = [TB / "tb_top.sv", TB / "tb_stub_top.sv"]
    else:
        sources, missing = netlist_sources(NETLIST[0], variant) if NETLIST else design_sources(variant)
        if missing:
            return None, "missing " + ", ".join(os.path.relpath(p, ROOT) for p in missing)
        sources = sources + [TB / "tb_top.sv"]
    command = ["verilator"] + VERILATOR_FLAGS + ["-Mdir", str(obj), "-o", "tb", "-j", str(jobs)]
    command += ["-D" + item for item in defines]
    command += ["-G%s=%s" % item for item in parameters.items()]
    command += [str(p) for p in sources]
    log = build_dir / ("build_%s.log" % name)
    code, seconds = run(command, log, timeout)
    if code != 0:
        return None, "build failed (exit %s, %.0f s), see %s" % (code, seconds, log)
    return obj / "tb", "built in %.0f s" % seconds


def load_cases(names):
    # a case with a list of runs gives one test per run, named after the case and the run label;
    # a run's mappings extend the case's, other keys replace them
    cases = {}
    for name in names:
        case = yaml.safe_load((CASES / (name + ".yaml")).read_text())
        case.setdefault("name", name)
        runs = case.pop("runs", None)
        if not runs:
            cases[name] = case
            continue
        for item in runs:
            merged = dict(case)
            for key, value in item.items():
                if isinstance(value, dict) and isinstance(merged.get(key), dict):
                    merged[key] = {**merged[key], **value}
                elif key != "label":
                    merged[key] = value
            merged["name"] = "%s_%s" % (name, item["label"])
            cases[merged["name"]] = merged
    return cases


def scenario(case, variant, length, out):
    log = out.with_suffix(".scenario.log")
    out.mkdir(parents=True, exist_ok=True)
    case_path = out / "case.yaml"
    case_path.write_text(yaml.safe_dump(case, sort_keys=False))
    code, _ = run([sys.executable, str(TB / "top_scenario.py"), str(case_path), "--variant", variant,
                   "--length", length, "-o", str(out)], log, 600)
    return code == 0, log


RESULT = re.compile(r"^TEST (\S+): (PASS|FAIL)(.*)$")
LATENCY = re.compile(r"^LATENCY (-?\d+) bit times .* lane skew ([-\d.]+) ps")
EARLY = re.compile(r"^EARLY LATENCY (-?\d+) bit times from lane (\d+) .* half (\d)$")


def simulate(binary, out, name, extra, timeout, latency):
    args = [str(binary), "+dir=" + str(out), "+test=" + name]
    args += (out / "plusargs.txt").read_text().split()
    args += extra
    if latency:
        args.append("+latency=%d" % latency)
    log = out / "sim.log"
    code, seconds = run(args, log, timeout)
    text = log.read_text(errors="replace") if log.exists() else ""
    verdict = None
    measured = None
    skew = None
    for line in text.splitlines():
        match = RESULT.match(line)
        if match:
            verdict = match.group(2)
        match = LATENCY.match(line)
        if match:
            measured = int(match.group(1))
            skew = float(match.group(2))
    if code == "timeout":
        return "FAIL", "time-out after %.0f s" % seconds, measured, skew, log
    if code != 0:
        return "FAIL", "simulator exit %s" % code, measured, skew, log
    if verdict is None:
        return "FAIL", "no result line", measured, skew, log
    reason = "%.0f s" % seconds
    if verdict == "FAIL":
        errors = [line for line in text.splitlines() if "ERROR" in line][:3]
        reason += "; " + " | ".join(line.split("ERROR", 1)[1].strip() for line in errors)
    return verdict, reason, measured, skew, log


def selftest(args, build_dir):
    # the stub plays the expected frames back; each fault must make the testbench fail
    binary, note = build("stub", "a", build_dir, ["TB_STUB"], {}, args.jobs, 900, stub=True)
    if binary is None:
        print("FAIL top/selftest: " + note)
        return 1
    out = build_dir / "a" / "selftest"
    ok, log = scenario(load_cases(["basic"])["basic"], "a", "ci", out)
    if not ok:
        print("FAIL top/selftest: scenario build failed, see %s" % log)
        return 1
    faults = {0: "none", 1: "payload bit", 2: "lane skew of five bits", 3: "latency step of one word",
              4: "output CRC bit"}
    failed = 0
    for fault, what in faults.items():
        verdict, reason, measured, _, log = simulate(binary, out, "selftest_%d" % fault,
                                                     ["+stub_fault=%d" % fault], 300, 1131)
        (out / "sim.log").rename(out / ("sim_fault%d.log" % fault))
        want = "PASS" if fault == 0 else "FAIL"
        good = verdict == want
        failed += not good
        print("%s top/selftest: stub with fault '%s' gives %s (%s)"
              % ("PASS" if good else "FAIL", what, verdict, "expected" if good else "expected " + want))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--variants", nargs="+", default=["a", "b"])
    parser.add_argument("--length", choices=("ci", "long"), default="ci")
    parser.add_argument("--tests", nargs="*")
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--timeout", type=int, default=0, help="per simulation, seconds")
    parser.add_argument("--latency", type=int, default=0, help="stated latency in output bit times")
    parser.add_argument("--build", default=str(ROOT / "build" / "top"))
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage, each run writes coverage.dat in its folder")
    parser.add_argument("--netlist", help="gate netlist in place of the RTL, {variant} in the path")
    parser.add_argument("--build-timeout", type=int, default=3600, help="per build, seconds")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="copies of design files that stand in for those of the same name")
    args = parser.parse_args()
    for path in args.replace:
        REPLACE[Path(path).name] = Path(path).resolve()
    if args.netlist:
        NETLIST.append(args.netlist)
        # gcc at -O2 took over an hour on the flat netlist's largest file, so it compiles at -O0
        VERILATOR_FLAGS.extend(["-I%s" % cell_models(), "-CFLAGS", "-O0", "--output-groups", "8",
                                "-DTB_NETLIST"])
    if args.coverage:
        VERILATOR_FLAGS.append("--coverage-line")

    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    failed = 0
    if args.selftest:
        failed += selftest(args, build_dir)

    names = args.tests or sorted(p.stem for p in CASES.glob("*.yaml"))
    cases = load_cases(names)
    names = list(cases)
    timeout = args.timeout or (600 if args.length == "ci" else 3600)

    # one build per variant and set of model parameters
    builds = {}
    for variant in args.variants:
        for name, case in cases.items():
            parameters = dict(case.get("parameters", {}))
            key = (variant, json.dumps(parameters, sort_keys=True))
            builds.setdefault(key, parameters)

    def make_build(key):
        variant, text = key
        label = "%s_%d" % (variant, sorted(builds).index(key))
        return key, build(label, variant, build_dir, [], builds[key], max(2, args.jobs // len(builds)),
                          args.build_timeout)

    def make_scenario(item):
        variant, name = item
        return item, scenario(cases[name], variant, args.length, build_dir / variant / name)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        build_futures = [pool.submit(make_build, key) for key in builds]
        scenario_results = dict(pool.map(make_scenario, [(v, n) for v in args.variants for n in names]))
        binaries = dict(future.result() for future in build_futures)

    jobs = []
    for variant in args.variants:
        for name, case in cases.items():
            key = (variant, json.dumps(dict(case.get("parameters", {})), sort_keys=True))
            jobs.append((variant, name, case, key))

    def run_one(job):
        variant, name, case, key = job
        label = "top/%s/%s" % (variant, name)
        binary, note = binaries[key]
        ok, log = scenario_results[(variant, name)]
        if not ok:
            return label, "FAIL", "scenario build failed, see %s" % log, None, None, case
        if binary is None:
            return label, "FAIL", note, None, None, case
        out = build_dir / variant / name
        extra = ["+%s=%s" % item for item in case.get("plusargs", {}).items()]
        if args.coverage:
            extra.append("+verilator+coverage+file+%s" % (out / "coverage.dat"))
        verdict, reason, measured, skew, log = simulate(binary, out, label, extra, timeout, args.latency)
        rate = re.search(r"^RATE .*, ([\d.]+ events per 48 core cycles)$", Path(log).read_text(errors="replace"), re.M)
        if rate:
            reason += "; %s" % rate.group(1)
        if case.get("early_edge"):
            early = [EARLY.match(line) for line in Path(log).read_text(errors="replace").splitlines()]
            early = [match for match in early if match]
            if early:
                reason += "; early edge lane %s: %s bit times with half %s" % (
                    early[-1].group(2), early[-1].group(1), early[-1].group(3))
            else:
                verdict = "FAIL"
                reason += "; no latency from the early window edge"
        if case.get("expect") == "fail":
            # a planted difference must fail the compare on its event and nowhere else
            text = Path(log).read_text(errors="replace")
            planted = case["compare_from"] + int(case["plant"]["at"])
            differing = re.findall(r"ERROR event (\d+) differs", text)
            caught = verdict == "FAIL" and differing == [str(planted)]
            reason = "planted difference in event %d %s (events reported: %s)" % (
                planted, "caught" if caught else "not caught as expected", ", ".join(differing) or "none")
            verdict = "PASS" if caught else "FAIL"
            measured = None
        if case.get("expect_error"):
            # a planted design fault: the run must fail with the named error
            text = Path(log).read_text(errors="replace")
            caught = verdict == "FAIL" and case["expect_error"] in text
            reason = "planted fault %s (%s)" % ("caught" if caught else "not caught as expected", reason)
            verdict = "PASS" if caught else "FAIL"
            measured = None
        if case.get("listed_miss"):
            # a known fault of the design: it must still fail, and is reported as a miss with its
            # cause; with miss_error, every error line must end with that text
            errors = [line.rstrip() for line in Path(log).read_text(errors="replace").splitlines()
                      if "ERROR" in line]
            other = [line for line in errors if not line.endswith(case.get("miss_error", ""))]
            if verdict == "FAIL" and case.get("miss_error") and (other or not errors):
                reason = "fails beyond its listed miss; " + reason
            elif verdict == "FAIL":
                verdict, reason = "MISS", "listed miss, %s; %s" % (case["listed_miss"].strip(), reason)
            else:
                verdict, reason = "FAIL", "listed miss passes, take it off the list; " + reason
        return label, verdict, reason, measured, skew, case

    results = []
    misses = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for label, verdict, reason, measured, skew, case in pool.map(run_one, jobs):
            extra = "" if measured is None else ", latency %d bit times, skew %.0f ps" % (measured, skew)
            print("%s %s (%s%s)" % (verdict, label, reason, extra), flush=True)
            failed += verdict not in ("PASS", "MISS")
            misses += verdict == "MISS"
            results.append((label, measured, case))

    # latency must be identical on every run with the same register values
    groups = {}
    for label, measured, case in results:
        if case.get("expect") == "fail" or case.get("power_on") or case.get("expect_error"):
            continue
        groups.setdefault(case.get("latency_group", "ref0"), []).append((label, measured))
    for group, members in sorted(groups.items()):
        values = sorted(set(m for _, m in members if m is not None))
        missing = [label for label, m in members if m is None]
        if len(values) == 1 and not missing:
            print("PASS top/latency-%s: %d bit times on all %d runs" % (group, values[0], len(members)))
        else:
            failed += 1
            print("FAIL top/latency-%s: values %s, not measured on %s" % (group, values, missing or "none"))

    print("top: %s%s" % ("all passed" if not failed else "%d failed" % failed,
                         ", %d listed misses" % misses if misses else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
