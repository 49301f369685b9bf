import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_crossings.py")
CASES = os.path.join(ROOT, "tests", "cases", "crossings")
LIST = os.path.join(CASES, "list.yaml")
SKEW_LIST = os.path.join(CASES, "list_skew.yaml")


def run(report, crossing_list=LIST, *options):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, report), "--list", crossing_list, *options],
                          capture_output=True, text=True)


def test_listed_crossings_within_bounds_pass():
    result = run("good.json")
    assert result.returncode == 0, result.stderr
    assert "synchronizer: first word_left flop" in result.stdout


@pytest.mark.parametrize("report, code, message", [
    ("unlisted.json", 1, "unlisted crossing posedge spi_sck -> posedge clk_core"),
    ("over_bound.json", 1, "crossing posedge clk_core -> posedge clk_word_left: worst path 7.500 ns exceeds"),
    ("missing_listed.json", 1, "listed crossing posedge clk_word_left -> posedge clk_core not in the report"),
    ("net_over_bound.json", 1, "net shell.sequencer.probe[0]: routed delay 3.100 ns exceeds"),
    ("net_under_min.json", 1, "net shell.sequencer.probe[0]: routed minimum delay 0.650 ns is below"),
    ("stray_capture.json", 1, "1 capture cell(s) outside the listed synchronizers: partition.level_core_TRELLIS_FF_Q"),
    ("shared_stray.json", 1, "reached from more than one launch clock into posedge clk_core are no listed capture"),
    ("missing_section.json", 2, "report has no 'critical_paths' section"),
    ("missing_net_section.json", 2, "report has no 'detailed_net_timings' section"),
])
def test_bad_reports_fail(report, code, message):
    result = run(report)
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stderr


def test_missing_report_fails():
    result = run("no_such_report.json")
    assert result.returncode == 2


def test_skew_from_routed_clock_delays():
    result = run("skew_good.json", SKEW_LIST, "--clock-delays", os.path.join(CASES, "clock_delays.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "routed clock offset +0.250 ns" in result.stdout
    assert "bound  7.313 ns (8.333 less skew word_left 1.020)" in result.stdout


@pytest.mark.parametrize("delays, code, message", [
    ("clock_delays_trimmed.json", 1, "routed clock offset +1.292 ns is outside the window"),
    ("clock_delays_external.json", 2, "feedback path 'CLKOP' is not modelled"),
    ("no_such_delays.json", 2, "cannot check"),
])
def test_bad_clock_delays_fail(delays, code, message):
    result = run("skew_good.json", SKEW_LIST, "--clock-delays", os.path.join(CASES, delays))
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stderr


def test_committed_list_loads():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_crossings
    crossings, nets, skew = check_crossings.load_list(os.path.join(ROOT, "flow", "crossings.yaml"))
    assert ("posedge clk_core", "posedge clk_word_right") in crossings
    assert all(entry["synchronizer"] and entry["captures"] for entry in crossings.values())
    assert set(skew["sides"]) == {"word_left", "word_right"}
    assert nets
    assert all("min_ns" in entry for entry in nets.values())


def test_stub_list_follows_committed_list():
    import yaml
    with open(os.path.join(ROOT, "flow", "crossings.yaml")) as handle:
        committed = yaml.safe_load(handle)
    with open(os.path.join(CASES, "stub.yaml")) as handle:
        stub = yaml.safe_load(handle)
    kept = [entry for entry in committed["crossings"]
            if (entry["from"], entry["to"]) not in {("posedge clk_core", "negedge clk_word_left"),
                                                    ("posedge clk_core", "negedge clk_word_right"),
                                                    ("negedge clk_ref", "posedge clk_core")}]
    assert stub["crossings"] == kept, "run tests/cases/crossings/make_cases.py"
    assert {key: stub[key] for key in ("clocks", "skew", "nets")} == \
        {key: committed[key] for key in ("clocks", "skew", "nets")}
