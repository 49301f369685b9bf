#!/usr/bin/env python3
"""Prove the board test kit on the RTL: vectors, top-level testbench, compare, planted captures, spy decoder.

    python3 tb/top/run_kit.py [--variants a b] [--length ci|long] [--build DIR] [--jobs N]

Exit status 1 on any FAIL, crash, time-out or missing result.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import yaml

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tb" / "top"))

from kit.streams import read_stream, write_stream  # noqa: E402
from run_top import build, run  # noqa: E402

CASES = ROOT / "tests" / "cases" / "kit"
DESCRIPTIONS = {"ci": CASES / "rtl_short.yaml", "long": CASES / "rtl_long.yaml"}
FRAME_BITS = 384
SPY_WORDS = 256
SPI_READ_PS = 2.36e6
EVENT_PS = 800000.0

# spy groups read back: one group a variant in the short form, with the lanes that variant B
# leaves without a receiver in group 5, and every group in the long form
SPY_START = {("ci", "a"): 0x100, ("ci", "b"): 0x500, ("long", "a"): 0x000, ("long", "b"): 0x000}
SPY_READS = {"ci": SPY_WORDS, "long": 6 * SPY_WORDS}
SPY_EVENT = 2

# the first captured bit at the sampler comes after the arming write is issued and before its
# answer (340 ns, 164 bit times), less up to 4 bit times of delay line and sampling
SPY_WINDOW_BITS = (-4, 164)

RESULTS = []


def result(verdict, label, text):
    RESULTS.append(verdict)
    print("%s %s (%s)" % (verdict, label, text), flush=True)


def kit(args, log):
    with open(log, "w") as handle:
        return subprocess.run([sys.executable, "-m", "kit"] + [str(item) for item in args], cwd=ROOT,
                              stdout=handle, stderr=subprocess.STDOUT).returncode


def simulate(binary, vectors, out, variant, length, extra=(), timeout=3600):
    (out / "out").mkdir(parents=True, exist_ok=True)
    manifest = yaml.safe_load((vectors / "manifest.yaml").read_text())
    reads = SPY_READS[length]
    spare = int(reads * SPI_READ_PS / EVENT_PS) + 60
    command = [str(binary), "+kit=%s" % vectors, "+dir=%s" % out, "+test=kit/%s/%s" % (variant, length), "+variant=%d" % (variant == "b"),
               "+kit_tail=%d" % int(manifest["tail_events"]), "+kit_spy_event=%d" % SPY_EVENT,
               "+kit_spy_start=%x" % SPY_START[(length, variant)], "+kit_spy_words=%d" % reads,
               "+watchdog_events=%d" % spare] + list(extra)
    log = out / "sim.log"
    code, seconds = run(command, log, timeout)
    text = log.read_text(errors="replace") if log.exists() else ""
    verdict = re.search(r"^TEST \S+: (PASS|FAIL)", text, re.M)
    errors = [line.split("ERROR", 1)[1].strip() for line in text.splitlines() if "ERROR" in line][:3]
    return code, verdict.group(1) if verdict else None, seconds, errors, log


def plant(capture, out, name, lane, change):
    # a copy of the capture with one lane's bits changed
    target = out / ("planted_" + name)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(capture / "out", target / "out")
    path = target / "out" / ("lane_%02d.bits" % lane)
    stream = read_stream(path, "out", lane)
    stream.bits = change(bytearray(stream.bits))
    write_stream(path, stream)
    return target


def frame_start(report, capture, lane, event):
    # capture bit of the first bit of an event's frame, from the lane's latency
    origin = read_stream(capture / "out" / ("lane_%02d.bits" % lane), "out", lane).time_origin
    return lane_entry(report, lane)["latency_bits"] - FRAME_BITS - origin + FRAME_BITS * event


def planted_captures(vectors, capture, out, label, events):
    report = yaml.safe_load((out / "compare.yaml").read_text())
    middle = events // 2

    def flip(bits, start=frame_start(report, capture, 3, middle) + 100):
        bits[start] ^= 1
        return bytes(bits)

    def shift(bits):
        return bytes([0] * 5) + bytes(bits)

    # the line stays at 0 for the frame period, as from a transmitter that sends nothing
    def drop(bits, start=frame_start(report, capture, 6, middle)):
        return bytes(bits[:start]) + bytes(FRAME_BITS) + bytes(bits[start + FRAME_BITS:])

    # the capture instrument loses one frame, so the rest of the lane comes 384 bits early
    def delete(bits, start=frame_start(report, capture, 10, middle)):
        return bytes(bits[:start]) + bytes(bits[start + FRAME_BITS:])

    def cut(bits, start=frame_start(report, capture, 9, middle) + 200):
        return bytes(bits[:start])

    def missing_only(r, lane, ranges):
        return (lane_count(r, lane, "missing") == sum(last - first + 1 for first, last in ranges)
                and lane_count(r, lane, "exact") == events - lane_count(r, lane, "missing")
                and lane_entry(r, lane)["missing_events"] == [{"first": first, "last": last} for first, last in ranges]
                and all(lane_count(r, j, "exact") == events for j in range(16) if j != lane)
                and r["skew_bits"] == 0 and r["latency_bits"] == r["expected_latency_bits"])

    # each with the reason that the comparer must give, read from its report
    cases = [
        ("flipped_bit", 3, flip, lambda r: lane_count(r, 3, "different") == 1
         and any(d["event"] == middle and any(f["bit"] == 100 for f in d["fields"])
                 for d in lane_entry(r, 3)["differences"])),
        ("shifted_lane", 12, shift, lambda r: r["skew_bits"] == 5
         and any("skew 5 bit times exceeds 4" in reason for reason in r["reasons"])),
        ("missing_frame", 6, drop, lambda r: missing_only(r, 6, [(middle, middle)])
         and r["reasons"] == ["lane 6: 1 missing frames (event %d)" % middle]),
        ("deleted_frame", 10, delete, lambda r: missing_only(r, 10, [(middle, middle)])
         and r["reasons"] == ["lane 10: 1 missing frames (event %d)" % middle]),
        ("truncated_file", 9, cut, lambda r: missing_only(r, 9, [(middle, events - 1)])),
    ]
    for name, lane, change, reason in cases:
        target = plant(capture, out, name, lane, change)
        report_path = target / "compare.yaml"
        code = kit(["compare", vectors, target, "--report", report_path], target / "compare.log")
        planted = yaml.safe_load(report_path.read_text()) if report_path.exists() else None
        caught = code == 1 and planted is not None and planted["verdict"] == "fail" and reason(planted)
        result("PASS" if caught else "FAIL", "%s/planted-%s" % (label, name),
               "comparer exit %s, %s" % (code, "; ".join(planted["reasons"]) if planted else "no report"))


def lane_entry(report, lane):
    return next(item for item in report["lanes"] if item["lane"] == lane)


def lane_count(report, lane, name):
    return lane_entry(report, lane)[name]


def spy_check(vectors, spy_dir, words_path, lanes, label):
    # every lane read back must occur exactly once in the stream that the vector writer wrote for
    # it, at the time of the capture
    armed = int(re.search(r"^# armed_bit_time (-?\d+)$", words_path.read_text(), re.M).group(1))
    problems = []
    placed = []
    for lane in lanes:
        sent = read_stream(vectors / "in" / ("lane_%02d.bits" % lane), "in", lane)
        path = spy_dir / ("lane_%02d.bits" % lane)
        if not path.exists():
            problems.append("lane %d: no decoded stream" % lane)
            continue
        got = read_stream(path, "in", lane).bits
        if len(got) != 4 * SPY_WORDS:
            problems.append("lane %d: %d decoded bits, expected %d" % (lane, len(got), 4 * SPY_WORDS))
            continue
        hits = []
        start = sent.bits.find(got)
        while start >= 0:
            hits.append(start)
            start = sent.bits.find(got, start + 1)
        if len(hits) != 1:
            problems.append("lane %d: %d matches in the sent stream" % (lane, len(hits)))
            continue
        lag = sent.time_origin + hits[0] - armed
        if not SPY_WINDOW_BITS[0] <= lag <= SPY_WINDOW_BITS[1]:
            problems.append("lane %d: first captured bit sent %d bit times after the arming write" % (lane, lag))
            continue
        placed.append(lag)
    text = "%d lanes of %d words, one match each, first bits sent %s bit times after the arming write" % (
        len(placed), SPY_WORDS, "%d to %d" % (min(placed), max(placed)) if placed else "-")
    return problems, text


def spy_planted(vectors, out, variant, words_path, lanes, label):
    # one bit of one word read back flipped: the check must refuse that lane
    lines = words_path.read_text().splitlines()
    data = [k for k, line in enumerate(lines) if not line.startswith("#")]
    target = out / "planted_spy"
    target.mkdir(parents=True, exist_ok=True)
    k = data[100]
    lines[k] = "%04x" % (int(lines[k], 16) ^ (1 << (4 * (lanes[1] % 4) + 2)))
    planted = target / "spy_words.txt"
    planted.write_text("\n".join(lines) + "\n")
    code = kit(["spy", "--variant", variant, planted, "-o", target / "spy"], target / "spy.log")
    problems, _ = spy_check(vectors, target / "spy", planted, lanes, label) if code == 0 else (["decoder exit %d" % code], "")
    caught = any(problem.startswith("lane %d:" % lanes[1]) for problem in problems) and len(problems) == 1
    result("PASS" if caught else "FAIL", "%s/planted-spy-word" % label,
           "check gives %s" % ("; ".join(problems) or "no difference"))


def bad_input(binary, vectors, out, variant, length):
    # an input stream with a character other than 0 and 1 must stop the testbench
    target = out / "planted_input"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(vectors, target / "vectors")
    path = target / "vectors" / "in" / "lane_03.bits"
    lines = path.read_text().splitlines()
    lines[-2] = lines[-2][:40] + "2" + lines[-2][41:]
    path.write_text("\n".join(lines) + "\n")
    code, verdict, seconds, errors, log = simulate(binary, target / "vectors", target / "capture", variant, length,
                                                   timeout=300)
    caught = code != 0 and verdict == "FAIL" and any("character '2'" in error for error in errors)
    result("PASS" if caught else "FAIL", "kit/%s/%s/planted-input-character" % (variant, length),
           "testbench exit %s, %s" % (code, " | ".join(errors) or "no error line"))


def run_variant(variant, length, build_dir, jobs):
    label = "kit/%s/%s" % (variant, length)
    out = build_dir / variant / length
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    vectors = out / "vectors"
    start = time.monotonic()

    code = kit(["vectors", "--variant", variant, DESCRIPTIONS[length], "-o", vectors], out / "vectors.log")
    if code != 0:
        result("FAIL", label, "vector writer exit %d, see %s" % (code, out / "vectors.log"))
        return
    if not (vectors / "register_writes.txt").is_file():
        result("FAIL", label, "the vector writer wrote no %s" % (vectors / "register_writes.txt"))
        return
    manifest = yaml.safe_load((vectors / "manifest.yaml").read_text())
    events = int(manifest["events"])

    binary, note = build("kit_" + variant, variant, build_dir, [], {}, jobs, 3600)
    if binary is None:
        result("FAIL", label, note)
        return
    bad_input(binary, vectors, out, variant, length)

    capture = out / "capture"
    code, verdict, seconds, errors, log = simulate(binary, vectors, capture, variant, length)
    if code != 0 or verdict != "PASS":
        result("FAIL", label + "/testbench", "exit %s, %s, %.0f s; %s; see %s"
               % (code, verdict or "no result line", seconds, " | ".join(errors), log))
        return
    result("PASS", label + "/testbench", "%.0f s, output lanes and spy words written" % seconds)

    code = kit(["compare", vectors, capture, "--report", out / "compare.yaml"], out / "compare.log")
    report = yaml.safe_load((out / "compare.yaml").read_text()) if (out / "compare.yaml").exists() else None
    if code != 0 or report is None:
        tail = (out / "compare.log").read_text(errors="replace").strip().splitlines()[-1:]
        result("FAIL", label + "/compare", "comparer exit %d: %s" % (code, " ".join(tail)))
    else:
        exact = sum(item["exact"] for item in report["lanes"])
        result("PASS", label + "/compare", "%d of %d frames exact, latency %s bit times (manifest %s), skew %s bit times"
               % (exact, 16 * events, report["latency_bits"], report["expected_latency_bits"], report["skew_bits"]))
        planted_captures(vectors, capture, out, label, events)

    words_path = capture / "spy_words.txt"
    code = kit(["spy", "--variant", variant, words_path, "-o", out / "spy"], out / "spy.log")
    first = SPY_START[(length, variant)] // SPY_WORDS
    groups = range(first, first + SPY_READS[length] // SPY_WORDS)
    lanes = [4 * group + k for group in groups for k in range(4)]
    if code != 0:
        result("FAIL", label + "/spy", "spy decoder exit %d, see %s" % (code, out / "spy.log"))
    else:
        problems, text = spy_check(vectors, out / "spy", words_path, lanes, label)
        result("FAIL" if problems else "PASS", label + "/spy", "; ".join(problems) or text)
        spy_planted(vectors, out, variant, words_path, lanes, label)
    print("%s: %.0f s" % (label, time.monotonic() - start), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--variants", nargs="+", default=["a", "b"])
    parser.add_argument("--length", choices=("ci", "long"), default="ci")
    parser.add_argument("--build", default=str(ROOT / "build" / "kit"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(args.variants)) as pool:
        list(pool.map(lambda variant: run_variant(variant, args.length, build_dir,
                                                  max(1, args.jobs // len(args.variants))), args.variants))
    failed = sum(verdict != "PASS" for verdict in RESULTS)
    print("kit: %s" % ("all %d passed" % len(RESULTS) if not failed else "%d of %d failed" % (failed, len(RESULTS))))
    return 1 if failed or not RESULTS else 0


if __name__ == "__main__":
    sys.exit(main())
