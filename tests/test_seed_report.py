import os
import shutil
import subprocess
import sys

import pytest
import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "seed_report.py")
CROSSINGS = os.path.join(ROOT, "tests", "cases", "crossings")
TIMING = os.path.join(ROOT, "tests", "cases", "timing")


@pytest.fixture
def runs(tmp_path):
    """Eight runs that pass: the variant B log with the crossing and hold case that passes."""
    with open(os.path.join(CROSSINGS, "list_hold.yaml")) as handle:
        crossing_list = yaml.safe_load(handle)
    with open(os.path.join(ROOT, "flow", "crossings.yaml")) as handle:
        crossing_list["clocks"] = yaml.safe_load(handle)["clocks"]
    (tmp_path / "list.yaml").write_text(yaml.safe_dump(crossing_list))
    folders = []
    for variant in ("a", "b"):
        for seed in (1, 2, 3, 4):
            folder = tmp_path / variant / f"seed{seed}"
            folder.mkdir(parents=True)
            shutil.copy(os.path.join(TIMING, "routed.log"), folder / "pnr.log")
            shutil.copy(os.path.join(CROSSINGS, "hold_good.json"), folder / "report.json")
            shutil.copy(os.path.join(CROSSINGS, "clock_delays_hold.json"), folder / "clock_delays.json")
            (folder / "nextpnr.status").write_text("0\n")
            (folder / "pack.status").write_text("0\n")
            (folder / "shell.status").write_text("0\n")
            folders.append(folder)
    return tmp_path, folders


def run(tmp_path, folders):
    out = tmp_path / "seeds.md"
    result = subprocess.run([sys.executable, SCRIPT, "--committed", "1", "--list", str(tmp_path / "list.yaml"),
                             "--out", str(out), "--cell-names", *map(str, folders)], capture_output=True, text=True)
    return result, out.read_text() if out.exists() else ""


def test_all_seeds_pass(runs):
    result, report = run(*runs)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "sign-off met" in result.stdout
    assert "| a | 1 (committed) | 76.10 (+3.526) |" in report
    assert sum(line.endswith("| pass |") for line in report.splitlines()) == 8
    assert "| pll 0.250 | pass | pass | pass |" in report
    assert "| core>word_left fall +4.586, core>word_left +0.239, word_left>core +0.819 |" in report


def test_short_crossing_path_fails_the_run(runs):
    tmp_path, folders = runs
    shutil.copy(os.path.join(CROSSINGS, "clock_delays_hold_short.json"), tmp_path / "b" / "seed1" / "clock_delays.json")
    result, report = run(tmp_path, folders)
    assert result.returncode == 1
    assert "variant b: the committed seed 1 fails" in result.stderr
    assert "core>word_left -0.031" in report
    assert "FAIL: crossings: hold: crossing posedge clk_core -> posedge clk_word_left: margin -0.031 ns" in report


def test_committed_seed_failing_fails(runs):
    tmp_path, folders = runs
    (tmp_path / "b" / "seed1" / "nextpnr.status").write_text("1\n")
    result, report = run(tmp_path, folders)
    assert result.returncode == 1
    assert "variant b: the committed seed 1 fails" in result.stderr
    assert "FAIL: nextpnr exit 1" in report


def test_only_committed_seed_passing_fails(runs):
    tmp_path, folders = runs
    for seed in (2, 3, 4):
        log = tmp_path / "a" / f"seed{seed}" / "pnr.log"
        log.write_text(log.read_text().replace("Info: Program finished normally.", ""))
    result, report = run(tmp_path, folders)
    assert result.returncode == 1
    assert "variant a: none of the other seeds 2, 3, 4 passes" in result.stderr
    assert "cannot check: the log ends before" in report


def test_hold_violation_fails_the_run(runs):
    tmp_path, folders = runs
    log = tmp_path / "a" / "seed2" / "pnr.log"
    lines = log.read_text().splitlines()
    at = next(i for i, line in enumerate(lines) if line.startswith("Info: Max frequency for clock"))
    lines[at:at] = ["Info: 1 Hold/min time violations (showing 10 worst paths):", "",
                    "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_core':", ""]
    log.write_text("\n".join(lines) + "\n")
    result, report = run(tmp_path, folders)
    assert result.returncode == 0, result.stderr
    assert "1 violations (clk_core 1)" in report
    assert "| a | 2 |" in report and "FAIL: 1 hold violation(s) reported" in report


def test_missing_run_fails(runs):
    tmp_path, folders = runs
    shutil.rmtree(tmp_path / "b" / "seed3")
    (tmp_path / "b" / "seed3").mkdir()
    for seed in (2, 4):
        (tmp_path / "b" / f"seed{seed}" / "nextpnr.status").write_text("124\n")
    result, report = run(tmp_path, folders)
    assert result.returncode == 1
    assert "variant b: none of the other seeds 2, 3, 4 passes" in result.stderr
    assert "FAIL: not run" in report and "FAIL: nextpnr timed out" in report


def test_unpacked_or_moved_shell_fails(runs):
    tmp_path, folders = runs
    (tmp_path / "a" / "seed2" / "pack.status").unlink()
    (tmp_path / "b" / "seed3" / "shell.status").write_text("1\n")
    result, report = run(tmp_path, folders)
    assert "a seed 2: FAIL: bitstream not checked" in result.stdout
    assert "b seed 3: FAIL: shell placement differs" in result.stdout


def mark_reported(tmp_path, source, sink, name):
    path = tmp_path / "list.yaml"
    crossing_list = yaml.safe_load(path.read_text())
    entries = [entry for entry in crossing_list["crossings"] if (entry["from"], entry["to"]) == (source, sink)]
    if entries:
        entries[0]["report"] = name
    else:
        crossing_list["crossings"].append({"from": source, "to": sink, "bound_ns": 1.0, "report": name,
                                           "method": "test", "synchronizer": "none", "launches": ["x"]})
    path.write_text(yaml.safe_dump(crossing_list))


def test_reported_crossing_in_table(runs):
    tmp_path, folders = runs
    mark_reported(tmp_path, "posedge clk_word_left", "posedge clk_core", "word_to_core")
    result, report = run(tmp_path, folders)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Routed crossing paths (ns, bound)" in report
    rows = [line for line in report.splitlines() if line.startswith("| a | 1 (committed) |")]
    assert len(rows) == 1 and "| word_to_core " in rows[0], report


def test_reported_crossing_without_figure_fails(runs):
    tmp_path, folders = runs
    mark_reported(tmp_path, "negedge clk_ref", "posedge clk_core", "ref_toggle")
    result, report = run(tmp_path, folders)
    assert result.returncode == 1
    assert "no routed figure of the reported crossing ref_toggle" in report
