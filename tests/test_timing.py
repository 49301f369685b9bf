import os
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_timing.py")
CASES = os.path.join(ROOT, "tests", "cases", "timing")
ROUTED = os.path.join(CASES, "routed.log")
HOLD_CLOCKS = os.path.join(CASES, "hold_case.yaml")


def run(log, *options):
    return subprocess.run([sys.executable, SCRIPT, str(log), *options], capture_output=True, text=True)


def variant(tmp_path, edit):
    with open(ROUTED) as handle:
        lines = handle.read().splitlines()
    path = tmp_path / "pnr.log"
    path.write_text("\n".join(edit(lines)) + "\n")
    return path


def replace(old, new):
    def edit(lines):
        assert any(old in line for line in lines), old
        return [line.replace(old, new) for line in lines]
    return edit


def drop(text):
    def edit(lines):
        assert any(text in line for line in lines), text
        return [line for line in lines if text not in line]
    return edit


def test_routed_log_passes():
    result = run(ROUTED)
    assert result.returncode == 0, result.stdout + result.stderr
    for clock in ("clk_core", "clk_word_left", "clk_word_right", "spi_sck", "clk_ref"):
        assert clock in result.stdout
    assert "clk_word_right    120.71 MHz  120.02 MHz     0.048 ns  none reported" in result.stdout


@pytest.mark.parametrize("edit, code, message", [
    (replace("126.76 MHz (PASS at 120.02", "118.20 MHz (FAIL at 120.02"), 1,
     "clock clk_word_left: 118.20 MHz achieved against 120.02 MHz"),
    (replace("'$glbnet$clk_core': 76.10 MHz (PASS at 60.00", "'$glbnet$clk_core': 76.10 MHz (PASS at 12.00"), 1,
     "clock clk_core is constrained to 12.00 MHz, below its 60.00 MHz"),
    (drop("spi_sck"), 1, "clock spi_sck is listed at 25.00 MHz but not in the final report"),
    (drop("Max frequency for clock '$glbnet$spi_sck"), 2,
     "clock spi_sck has a critical path report but no 'Max frequency' line"),
    (drop("Max frequency for clock"), 2, "no 'Max frequency for clock' line after routing"),
    (drop("Critical path report for clock"), 2, "no 'Critical path report for clock' section after routing"),
    (drop("Router1 time"), 2, "no 'Router time' line"),
    (drop("Program finished normally"), 2, "the log ends before 'Program finished normally.'"),
    (lambda lines: lines[:lines.index("Info: Slack histogram:")], 2, "the log ends before"),
    (lambda lines: lines[:-1] + ["0 warnings, 1 error", "", lines[-1]], 1, "nextpnr counted 1 error(s)"),
    (lambda lines: lines[:-1] + ["Warning: something after the report", lines[-1]], 2,
     "line(s) of the final report not understood"),
    (lambda lines: lines[:-1] + [lines[-1], "Info: a line after the end"], 2,
     "line(s) of the final report not understood"),
])
def test_bad_logs_fail(tmp_path, edit, code, message):
    result = run(variant(tmp_path, edit))
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stderr


def test_hold_violation_in_log_fails(tmp_path):
    def edit(lines):
        at = lines.index("Info: Max frequency for clock '$glbnet$spi_sck$TRELLIS_IO_IN': 125.22 MHz (PASS at 25.00 MHz)")
        return lines[:at] + [
            "Info: 2 Hold/min time violations (showing 10 worst paths):",
            "",
            "ERROR: Hold/min time violation for clock 'posedge $glbnet$clk_core':",
            "Info:       type curr  total name",
            "Info:   clk-to-q  0.33  0.33 Source a.Q",
            "Info:    routing  0.05  0.38 Net n (1,1) -> (1,1)",
            "Info:                          Sink b.M",
            "Info:       hold -0.43 -0.05 Source b.M",
            "Info: 0.10 ns logic, 0.05 ns routing",
            "",
        ] + lines[at:]
    result = run(variant(tmp_path, edit))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "2 hold violation(s) reported, the worst 1: posedge clk_core -> posedge clk_core" in result.stderr
    assert "clk_core           76.10 MHz   60.00 MHz     3.526 ns  1 violation(s)" in result.stdout


def test_recorded_hold_case_fails():
    result = run(os.path.join(CASES, "hold.log"), "--list", HOLD_CLOCKS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "1 hold violation(s) reported, the worst 1: posedge late_clock -> posedge clk" in result.stderr


def test_missing_log_fails():
    assert run(os.path.join(CASES, "no_such.log")).returncode == 2


# the hold case through the tools, about three seconds
def test_hold_case_through_nextpnr(tmp_path):
    for tool in ("yosys", "nextpnr-ecp5"):
        assert shutil.which(tool), f"{tool} not found"
    netlist, log = tmp_path / "hold_case.json", tmp_path / "pnr.log"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {CASES}/hold_case.v; synth_ecp5 -top hold_case -json {netlist}"],
                   check=True, capture_output=True)
    routed = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(netlist),
                             "--lpf", os.path.join(CASES, "hold_case.lpf"), "--seed", "1", "-l", str(log)],
                            capture_output=True, text=True)
    text = log.read_text()
    assert "Info: 1 Hold/min time violations (showing 10 worst paths):" in text
    assert "ERROR: Hold/min time violation for path 'posedge late_clock' -> 'posedge clk$TRELLIS_IO_IN':" in text
    assert routed.returncode != 0
    result = run(log, "--list", HOLD_CLOCKS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "hold violation(s) reported" in result.stderr
