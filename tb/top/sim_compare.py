#!/usr/bin/env python3
"""Run top-level scenarios up to the end of start-up in Verilator and Icarus and compare arrival and half."""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import run_top  # noqa: E402

ROOT = run_top.ROOT
MODELS = ROOT / "sim" / "ecp5"

ARRIVAL = re.compile(r"reference lane (\d+) arrival (\d+), crossing phase (\d+), XING_TRIM (\d+)$")
RESYNC = re.compile(r"resync done: STATUS ([0-9a-fA-F]{4}), half (\d), crossing phase (\d)$")
VERDICT = re.compile(r"^TEST \S+: (PASS|FAIL)")

# planted run: the vco one reference edge early, as Icarus started it while the start flag was a
# blocking assignment read by the vco process on the same edge
PLANT = ("if (edges == LOCK_CYCLES + ALIGN_EDGE)\n        running <= 1'b1;",
         "if (edges == LOCK_CYCLES + ALIGN_EDGE - 1)\n        running <= 1'b1;")


def icarus_sources(variant, models):
    # the models come first because only they carry a `timescale, and Icarus gives it to the
    # files that follow; the RTL has none
    sources, missing = run_top.design_sources(variant)
    rest = [p for p in sources if p.parent != MODELS]
    return sorted(models.glob("*.v")) + rest + [run_top.TB / "tb_top.sv"], missing


def build_icarus(variant, out, models, timeout):
    out.mkdir(parents=True, exist_ok=True)
    sources, missing = icarus_sources(variant, models)
    if missing:
        return None, "missing " + ", ".join(str(p) for p in missing)
    binary = out / "tb.vvp"
    log = out / "build.log"
    command = ["iverilog", "-g2012", "-Wtimescale", "-I" + str(run_top.TB), "-o", str(binary), "-s", "tb_top"] + [str(p) for p in sources]
    code, seconds = run_top.run(command, log, timeout)
    text = log.read_text(errors="replace")
    if code != 0:
        return None, "iverilog failed (exit %s), see %s" % (code, log)
    # a file without a time unit ahead of the models would get Icarus's 1 s default and round its
    # delays (700ps in the reset sequencer) to zero
    if "no explicit time unit" in text:
        return None, "a source has no time unit in Icarus, see %s" % log
    return binary, "built in %.0f s" % seconds


def build_planted(variant, out, jobs, timeout):
    # Verilator on a copy of the sources whose PLL model starts the vco early
    models = out / "models"
    models.mkdir(parents=True, exist_ok=True)
    for path in MODELS.glob("*.v"):
        text = path.read_text()
        if path.name == "EHXPLLL.v":
            if text.count(PLANT[0]) != 1:
                return None, "the planted vco start does not apply to %s" % path
            text = text.replace(*PLANT)
        (models / path.name).write_text(text)
    sources, missing = run_top.design_sources(variant)
    if missing:
        return None, "missing " + ", ".join(str(p) for p in missing)
    sources = [p for p in sources if p.parent != MODELS] + sorted(models.glob("*.v")) + [run_top.TB / "tb_top.sv"]
    command = ["verilator"] + run_top.VERILATOR_FLAGS + ["-Mdir", str(out / "obj"), "-o", "tb", "-j", str(jobs)]
    log = out / "build.log"
    code, seconds = run_top.run(command + [str(p) for p in sources], log, timeout)
    if code != 0:
        return None, "build failed (exit %s), see %s" % (code, log)
    return out / "obj" / "tb", "built in %.0f s" % seconds


def parse(log):
    text = log.read_text(errors="replace") if log.exists() else ""
    arrival = resync = verdict = None
    for line in text.splitlines():
        match = ARRIVAL.search(line)
        if match:
            arrival = match
        match = RESYNC.search(line)
        if match:
            resync = match
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
    if arrival is None or resync is None:
        return None, verdict
    return {"arrival": int(arrival.group(2)), "half": int(resync.group(2)),
            "phase": int(resync.group(3)), "status": resync.group(1).lower()}, verdict


def simulate(command, out, name, timeout):
    log = out / ("%s.log" % name)
    code, seconds = run_top.run(command, log, timeout)
    result, verdict = parse(log)
    if code == "timeout":
        return None, "time-out after %.0f s, see %s" % (seconds, log)
    if code != 0:
        return None, "exit %s, see %s" % (code, log)
    if result is None or verdict is None:
        return None, "no arrival, resync or result line, see %s" % log
    result["verdict"] = verdict
    result["log"] = log
    return result, "%.0f s" % seconds


def describe(result):
    return "arrival %d, half %d (crossing phase %d, STATUS %s)" % (
        result["arrival"], result["half"], result["phase"], result["status"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variants", nargs="+", default=["a", "b"])
    parser.add_argument("--tests", nargs="+", default=["basic", "word_boundary"])
    parser.add_argument("--build", default=str(ROOT / "build" / "sim_compare"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=10800, help="per simulation, seconds")
    parser.add_argument("--plant", action="store_true",
                        help="also run the first scenario in Verilator with the vco started one reference "
                             "edge early; arrival or half must differ")
    args = parser.parse_args()

    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    cases = run_top.load_cases(args.tests)
    failed = 0

    # one Verilator and one Icarus build per variant, side by side
    if any(case.get("parameters") for case in cases.values()):
        raise SystemExit("sim_compare: scenarios with model parameters are not supported")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {variant: (
            pool.submit(run_top.build, "compare_" + variant, variant, build_dir, [], {},
                        max(1, 4 // args.jobs), 3600),
            pool.submit(build_icarus, variant, build_dir / ("icarus_" + variant), MODELS, 900))
            for variant in args.variants}
        binaries = {key: tuple(f.result() if f else None for f in pair) for key, pair in futures.items()}

    jobs = []
    for variant in args.variants:
        for name, case in cases.items():
            out = build_dir / variant / name
            ok, log = run_top.scenario(case, variant, "ci", out)
            if not ok:
                print("FAIL sim-compare/%s/%s: scenario build failed, see %s" % (variant, name, log))
                failed += 1
                continue
            plusargs = (out / "plusargs.txt").read_text().split()
            plusargs += ["+%s=%s" % item for item in case.get("plusargs", {}).items()]
            plusargs += ["+dir=" + str(out), "+test=" + name, "+startup_only"]
            jobs.append((variant, name, out, plusargs))

    def run_one(job):
        variant, name, out, plusargs = job
        (verilator, verilator_note), (icarus, icarus_note) = binaries[variant]
        results = {}
        for simulator, binary, note, command in (
                ("verilator", verilator, verilator_note, [str(verilator)] + plusargs),
                ("icarus", icarus, icarus_note, ["vvp", "-n", str(icarus)] + plusargs)):
            if binary is None:
                return job, None, "%s build: %s" % (simulator, note)
            result, note = simulate(command, out, simulator, args.timeout)
            if result is None:
                return job, None, "%s: %s" % (simulator, note)
            results[simulator] = result
        return job, results, None

    plant_jobs = [job for job in jobs if job[0] == args.variants[0]][:1]

    def run_plant():
        variant, name, out, plusargs = plant_jobs[0]
        binary, note = build_planted(variant, build_dir / "plant", max(1, 4 // args.jobs), 3600)
        if binary is None:
            return None, "planted build: " + note
        return simulate([str(binary)] + plusargs, out, "verilator_plant", args.timeout)

    # each pair is reported as it ends, because an Icarus start-up takes tens of minutes
    reference = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        plant_future = pool.submit(run_plant) if args.plant and plant_jobs else None
        for future in as_completed([pool.submit(run_one, job) for job in jobs]):
            (variant, name, _, _), results, problem = future.result()
            label = "sim-compare/%s/%s" % (variant, name)
            if problem:
                print("FAIL %s: %s" % (label, problem), flush=True)
                failed += 1
                continue
            reference[(variant, name)] = results["verilator"]
            verilator, icarus = results["verilator"], results["icarus"]
            # a run that misses its own expectations fails as well, once the pair is compared
            refused = ["%s FAIL, see %s" % (simulator, result["log"]) for simulator, result in results.items()
                       if result["verdict"] != "PASS"]
            if (verilator["arrival"], verilator["half"]) != (icarus["arrival"], icarus["half"]):
                print("FAIL %s: Verilator %s, Icarus %s" % (label, describe(verilator), describe(icarus)),
                      flush=True)
                failed += 1
            elif refused:
                print("FAIL %s: %s in both, but %s" % (label, describe(verilator), "; ".join(refused)),
                      flush=True)
                failed += 1
            else:
                print("PASS %s: %s in both" % (label, describe(verilator)), flush=True)
        plant_outcome = plant_future.result() if plant_future else None

    if args.plant:
        variant, name = plant_jobs[0][:2] if plant_jobs else (args.variants[0], "-")
        label = "sim-compare/plant/%s/%s" % (variant, name)
        planted_result, note = plant_outcome if plant_outcome else (None, "no scenario to run")
        verilator = reference.get((variant, name))
        if planted_result is None or verilator is None:
            print("FAIL %s: %s" % (label, note if planted_result is None else "no Verilator result"))
            failed += 1
        elif (planted_result["arrival"], planted_result["half"]) == (verilator["arrival"], verilator["half"]):
            print("FAIL %s: the vco started one reference edge early gives no difference (%s)"
                  % (label, describe(verilator)))
            failed += 1
        else:
            print("PASS %s: the vco started one reference edge early is caught, %s against %s"
                  % (label, describe(planted_result), describe(verilator)))

    print("sim-compare: %s" % ("all passed" if not failed else "%d failed" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
