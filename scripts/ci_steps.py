#!/usr/bin/env python3
"""Run make targets side by side, one log each, and print one result line per target."""
import argparse
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def run_target(target, logs, timeout):
    log = logs / f"{target}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        try:
            code = subprocess.run(["make", "--no-print-directory", target], cwd=ROOT,
                                  stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return target, code, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--logs", default=str(ROOT / "build" / "ci"))
    args = parser.parse_args()

    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    targets = list(dict.fromkeys(args.targets))
    passed = failed = 0
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_target, target, logs, args.timeout) for target in targets]
        for future in futures:
            target, code, seconds, log = future.result()
            if code == 0:
                passed += 1
                print(f"PASS {target} ({seconds:.0f} s)", flush=True)
            else:
                failed += 1
                print(f"FAIL {target} (exit {code}, {seconds:.0f} s), last lines of {log}:", flush=True)
                for line in log.read_text(errors="replace").splitlines()[-30:]:
                    print(f"    {line}")
    print(f"ci: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
