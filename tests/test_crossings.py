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
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, report), "--list", crossing_list, "--cell-names",
                           *options],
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
    assert all(entry["synchronizer"] and (entry.get("captures") or entry.get("launches")) for entry in crossings.values())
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
            if (entry["from"], entry["to"]) != ("negedge clk_ref", "posedge clk_core")]
    assert stub["crossings"] == kept, "run tests/cases/crossings/make_cases.py"
    assert {key: stub[key] for key in ("clocks", "skew", "nets", "hold")} == \
        {key: committed[key] for key in ("clocks", "skew", "nets", "hold")}


HOLD_LIST = os.path.join(CASES, "list_hold.yaml")


def test_hold_margins_from_traced_paths():
    result = run("hold_good.json", HOLD_LIST, "--clock-delays", os.path.join(CASES, "clock_delays_hold.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "hold posedge clk_core -> posedge clk_word_left: worst margin +0.239 ns at b.M  ok" in result.stdout
    assert "hold posedge clk_core -> negedge clk_word_left: worst margin +4.586 ns" in result.stdout
    assert "edge separation 4.167, shortest path 0.900" in result.stdout
    assert "hold posedge clk_word_left -> posedge clk_core: worst margin +0.819 ns" in result.stdout


@pytest.mark.parametrize("report, delays, code, message", [
    ("hold_good.json", "clock_delays_hold_short.json", 1,
     "crossing posedge clk_core -> posedge clk_word_left: margin -0.031 ns at b.M"),
    ("hold_good.json", "clock_delays_hold_offset.json", 1,
     "crossing posedge clk_core -> posedge clk_word_left: margin -0.061 ns at b.M"),
    ("hold_good.json", "clock_delays_hold_missed.json", 1, "b.M shortest arrival 0.850 ns at slow routing is above"),
    ("hold_good.json", "clock_delays_hold_no_pulse.json", 1,
     "listed crossing posedge clk_core -> negedge clk_word_left has no routed minimum path"),
    ("hold_good.json", "clock_delays_hold_unlisted.json", 1,
     "unlisted crossing negedge clk_word_left -> posedge clk_core"),
    ("hold_uncovered.json", "clock_delays_hold.json", 1, "have no traced path: b_setting_TRELLIS_FF_Q.DI"),
    ("hold_good.json", "clock_delays_hold_mismatch.json", 2, "routed delays summed from the pips differ"),
    ("hold_good.json", "clock_delays_hold_error.json", 2, "the hold paths were not traced"),
    ("hold_good.json", "clock_delays.json", 2, "the clock delays have no hold section"),
])
def test_bad_hold_fails(report, delays, code, message):
    result = run(report, HOLD_LIST, "--clock-delays", os.path.join(CASES, delays))
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stderr


WINDOW_LIST = os.path.join(CASES, "list_window.yaml")


def test_window_extremes_with_enabled_crossings():
    result = run("hold_window.json", WINDOW_LIST, "--clock-delays", os.path.join(CASES, "clock_delays_hold_window.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "window word_left: accepted lag 1.500 ns = probe shell.sequencer.probe[0] 0.900 + setup 0.000" in result.stdout
    assert "at the accepted lag of 1.500 ns: worst margin +7.301 ns at partition.side[0].settings_sync.meta" in result.stdout
    assert "at the accepted lead of 1.620 ns: worst margin +7.181 ns at partition.locked_sync.meta" in result.stdout
    assert "at the accepted lag of 1.500 ns: worst margin +3.336 ns at pulse_sampled" in result.stdout


@pytest.mark.parametrize("crossing_list, delays, code, message", [
    ("list_window.yaml", "clock_delays_hold_window_ungated.json", 1,
     "margin -1.152 ns at partition.locked_sync.meta_TRELLIS_FF_Q.M with the word clock at the accepted lead of 1.620 ns"),
    ("list_window_no_assertion.yaml", "clock_delays_hold_window.json", 1, "has no block crossing_nowhere"),
    ("list_window.yaml", "clock_delays_hold_window_beside.json", 1,
     "margin -1.152 ns at partition.locked_sync.meta_TRELLIS_FF_Q.M with the word clock at the accepted lead"),
    ("list_window.yaml", "clock_delays_hold_tree.json", 2, "the timing database holds clock tree figures (DCCA)"),
    ("list_window.yaml", "clock_delays_hold_no_setup.json", 2, "the clock delays give no setup times"),
])
def test_bad_window_fails(crossing_list, delays, code, message):
    result = run("hold_window.json", os.path.join(CASES, crossing_list), "--clock-delays", os.path.join(CASES, delays))
    assert result.returncode == code, result.stdout + result.stderr
    assert message in result.stderr


def test_probe_floor_from_traced_minimum():
    result = run("hold_good.json", HOLD_LIST, "--clock-delays", os.path.join(CASES, "clock_delays_hold_short.json"))
    assert "always accepted up to 0.450 ns lag" in result.stdout
    assert "net shell.sequencer.probe[0]: routed minimum delay 0.450 ns is below its minimum 0.700 ns" in result.stderr


def test_hold_separations():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_crossings
    periods = {"clk_core": check_crossings.Fraction(1000, 60), "clk_word_left": check_crossings.Fraction(1000, 120)}
    assert check_crossings.hold_separation("posedge clk_core", "posedge clk_word_left", periods) == 0.0
    assert check_crossings.hold_separation("posedge clk_word_left", "posedge clk_core", periods) == 0.0
    assert abs(check_crossings.hold_separation("posedge clk_core", "negedge clk_word_left", periods) - 4.1667) < 1e-3
    assert abs(check_crossings.hold_separation("negedge clk_word_left", "posedge clk_core", periods) - 4.1667) < 1e-3
    for launch, capture, gated in (("posedge clk_core", "posedge clk_word_left", "capture"),
                                   ("posedge clk_word_left", "posedge clk_core", "launch")):
        separation = check_crossings.hold_separation(launch, capture, periods, gated, "clk_core")
        assert abs(separation - 8.3333) < 1e-3


def test_hold_paths_traced_in_nextpnr(tmp_path):
    """The post-route hook on a small routed design: its slow-routing minimum of every capture input
    equals nextpnr's, and its fast-routing paths are no longer."""
    netlist, report, delays = tmp_path / "design.json", tmp_path / "report.json", tmp_path / "clock_delays.json"
    subprocess.run(["yosys", "-q", "-p", f"synth_ecp5 -top hold_design -json {netlist}",
                    os.path.join(CASES, "hold_design.v")], check=True, capture_output=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(netlist),
                    "--report", str(report), "--detailed-timing-report", "--textcfg", str(tmp_path / "design.config"),
                    "--post-route", os.path.join(ROOT, "flow", "clock_delays.py"), "-q"],
                   check=True, capture_output=True, env={**os.environ, "CLOCK_DELAYS": str(delays)})
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_crossings
    import json
    with open(delays) as handle:
        hold = json.load(handle)["hold"]
    with open(report) as handle:
        least, _ = check_crossings.report_minimums(json.load(handle))
    assert "error" not in hold and hold["route_mismatch_count"] == 0
    found = {(entry["cell"], entry["port"]): entry for entry in hold["endpoints"]}
    assert set(found) == {("direct_TRELLIS_FF_Q", "M"), ("falling_TRELLIS_FF_Q", "M"), ("gated_TRELLIS_FF_Q", "DI"),
                          ("back_TRELLIS_FF_Q", "M"), ("cleared_TRELLIS_FF_Q", "LSR")}
    assert found[("cleared_TRELLIS_FF_Q", "LSR")].get("asynchronous")
    assert found[("falling_TRELLIS_FF_Q", "M")]["capture"] == "negedge clk_fast"
    for key, entry in found.items():
        assert abs(entry["nextpnr_min_ns"] - least[key]) < 0.002, key
        for launch in entry["launches"].values():
            parts = check_crossings.path_parts(launch["path"])
            assert parts["clock-to-out"] == hold["figures"]["clock_to_out_ps"]
            assert abs(sum(parts.values()) / 1000 - launch["min_ns"]) < 0.002
    assert check_crossings.path_parts(found[("gated_TRELLIS_FF_Q", "DI")]["launches"]["posedge clk_slow"]["path"])["logic"] > 0
    assert found[("back_TRELLIS_FF_Q", "M")]["launches"]["posedge clk_fast"]["cells"]
