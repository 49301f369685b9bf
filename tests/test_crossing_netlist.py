import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "crossing_netlist.py")
CASES = os.path.join(ROOT, "tests", "cases", "crossings")
LIST = os.path.join(CASES, "list_netlist.yaml")
DESIGN = os.path.join(CASES, "crossing_design.sv")
SYNC_BIT = os.path.join(ROOT, "rtl", "part", "sync_bit.sv")
SYNC_TOGGLE = os.path.join(ROOT, "rtl", "part", "sync_toggle.sv")


def synthesize(netlist, sources, defines=()):
    options = " ".join(f"-D {define}" for define in defines)
    subprocess.run(["yosys", "-q", "-p", f"read_slang {options} {' '.join(sources)} --top crossing_design; "
                    f"synth_ecp5 -nowidelut -top crossing_design -json {netlist}"], check=True, capture_output=True)
    return netlist


def run(netlist, crossing_list=LIST):
    return subprocess.run([sys.executable, SCRIPT, str(netlist), "--list", crossing_list], capture_output=True, text=True)


@pytest.fixture(scope="module")
def good(tmp_path_factory):
    return synthesize(tmp_path_factory.mktemp("good") / "design.json", [SYNC_BIT, SYNC_TOGGLE, DESIGN])


def test_marked_design_passes(good):
    result = run(good)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "posedge clk_core -> posedge clk_word_left    4 register(s): 4 listed captures" in result.stdout
    assert "1 listed captures, 4 taking listed launches only" in result.stdout


def test_unmarked_crossing_fails(tmp_path):
    netlist = synthesize(tmp_path / "design.json", [SYNC_BIT, SYNC_TOGGLE, DESIGN], ["PLANTED"])
    result = run(netlist)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "crossing posedge clk_core -> posedge clk_word_left: spare (spare_TRELLIS_FF_Q) takes " \
           "event_sync.pulse_TRELLIS_FF_Q, but it is no listed capture" in result.stderr


def test_synchronizer_without_its_mark_fails(tmp_path):
    with open(SYNC_BIT) as handle:
        text = handle.read()
    assert '(* crossing = "capture" *) ' in text
    copy = tmp_path / "sync_bit.sv"
    copy.write_text(text.replace('(* crossing = "capture" *) ', ""))
    result = run(synthesize(tmp_path / "design.json", [str(copy), SYNC_TOGGLE, DESIGN]))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "event_sync.sync.meta (event_sync.sync.meta_TRELLIS_FF_Q) takes event_toggle_TRELLIS_FF_Q" in result.stderr


def test_launch_mark_removed_from_netlist_fails(good, tmp_path):
    data = json.loads(good.read_text())
    cells = data["modules"]["crossing_design"]["cells"]
    removed = [name for name, cell in cells.items() if cell["attributes"].pop("crossing", None) == "launch"]
    assert len(removed) == 4
    edited = tmp_path / "design.json"
    edited.write_text(json.dumps(data))
    result = run(edited)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "takes status_launch_TRELLIS_FF_Q" in result.stderr


def test_unlisted_pair_fails(good, tmp_path):
    crossing_list = tmp_path / "list.yaml"
    with open(LIST) as handle:
        crossing_list.write_text(handle.read().replace("to: posedge clk_word_left\n    bound_ns: 8.0\n    synchronizer: \"settings",
                                                       "to: negedge clk_word_left\n    bound_ns: 8.0\n    synchronizer: \"settings"))
    result = run(good, str(crossing_list))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "unlisted crossing posedge clk_core -> posedge clk_word_left into 4 register(s)" in result.stderr
    assert "listed crossing posedge clk_core -> negedge clk_word_left not in the netlist" in result.stderr


def test_missing_or_broken_netlist_fails(good, tmp_path):
    assert run(tmp_path / "none.json").returncode == 2
    broken = tmp_path / "broken.json"
    broken.write_text(good.read_text()[:5000])
    result = run(broken)
    assert result.returncode == 2 and "cannot check" in result.stderr
    untraced = json.loads(good.read_text())
    untraced["modules"]["crossing_design"]["ports"].pop("clk_word_left")
    broken.write_text(json.dumps(untraced))
    result = run(broken)
    assert result.returncode == 2 and "has no driver" in result.stderr


def test_committed_list_has_no_synthesized_name():
    with open(os.path.join(ROOT, "flow", "crossings.yaml")) as handle:
        text = handle.read()
    assert "TRELLIS" not in text and "_LUT4" not in text


def test_routed_cells_selected_by_marks(good, tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import check_crossings
    import crossing_netlist
    crossings, _, _ = check_crossings.load_list(LIST)
    selection = check_crossings.Selection(crossings, crossing_netlist.load(str(good)))
    into_word = ("posedge clk_core", "posedge clk_word_left")
    into_core = ("posedge clk_word_left", "posedge clk_core")
    assert selection.captures(into_word, "settings_sync.meta_TRELLIS_FF_Q")
    assert not selection.captures(into_word, "settings_sync.q_TRELLIS_FF_Q")
    assert selection.captures(into_core, "status_core_TRELLIS_FF_Q")
    assert selection.marked(["status_launch"], "status_launch_TRELLIS_FF_Q", "launch")
    assert not selection.marked(["status_launch"], "status_launch_TRELLIS_FF_Q", "capture")
    assert not selection.marked(["event_toggle"], "event_toggle_TRELLIS_FF_Q", "launch")
    with pytest.raises(check_crossings.ReportError, match="not in the netlist"):
        selection.captures(into_core, "renamed_TRELLIS_FF_Q")

    data = json.loads(good.read_text())
    for cell in data["modules"]["crossing_design"]["cells"].values():
        cell["attributes"].pop("crossing", None)
    unmarked = tmp_path / "unmarked.json"
    unmarked.write_text(json.dumps(data))
    with pytest.raises(check_crossings.ReportError, match="the netlist check fails"):
        check_crossings.Selection(crossings, crossing_netlist.load(str(unmarked)))


def test_routed_check_keyed_by_marks(good, tmp_path):
    report = tmp_path / "report.json"
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--json", str(good),
                    "--report", str(report), "--detailed-timing-report", "--textcfg", str(tmp_path / "design.config"),
                    "-q"], check=True, capture_output=True)

    def routed(netlist, routed_report=report):
        return subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_crossings.py"), str(routed_report),
                               "--list", LIST, "--netlist", str(netlist)], capture_output=True, text=True)

    result = routed(good)
    assert result.returncode == 0, result.stdout + result.stderr
    counted = [line.strip() for line in result.stdout.splitlines() if "capture cells:" in line]
    assert len(counted) == 6 and all(line.endswith(" accepted, 0 not") for line in counted)
    assert "capture cells: 4 accepted, 0 not" in counted

    data = json.loads(good.read_text())
    for cell in data["modules"]["crossing_design"]["cells"].values():
        if cell["attributes"].get("crossing") == "capture":
            cell["attributes"]["crossing"] = "launch"
    relabelled = tmp_path / "relabelled.json"
    relabelled.write_text(json.dumps(data))
    result = routed(relabelled)
    assert result.returncode == 2 and "the netlist check fails" in result.stderr

    renamed = tmp_path / "renamed.json"
    renamed.write_text(report.read_text().replace("settings_sync.meta_TRELLIS_FF_Q", "settings_sync.first_TRELLIS_FF_Q"))
    result = routed(good, renamed)
    assert result.returncode == 2 and "settings_sync.first_TRELLIS_FF_Q is not in the netlist" in result.stderr
