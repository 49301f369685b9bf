import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_shell_placement.py")
GENERATOR = os.path.join(ROOT, "flow", "shell_placement.py")
FLOORPLAN = os.path.join(ROOT, "flow", "make_floorplan.py")
CASES = os.path.join(ROOT, "tests", "cases", "shell_placement")

sys.path.insert(0, os.path.join(ROOT, "flow"))
from shell_placement import LOCKED_ROUTES  # noqa: E402


def check(*names, placement=None):
    command = [sys.executable, CHECK] + [os.path.join(CASES, name) for name in names]
    if placement:
        command += ["--placement", placement]
    return subprocess.run(command, capture_output=True, text=True)


@pytest.mark.parametrize("case", ["other_variant.json", "locked_strength.json"])
def test_same_shell_in_both_variants_passes(case):
    result = check("reference.json", case)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS, 11 shell cells on the same sites and 5 routes" in result.stdout


@pytest.mark.parametrize("case, message", [
    ("moved_cell.json", "shell.rx_lane[0].gearing.adapter.tap_LUT4_Z: X3/Y50/SLICEA.K0 in"),
    ("moved_carry.json", "count_CCU2C_S0$CCU2_COMB0@-1: X2/Y52/SLICEA.K1 in"),
    ("missing_cell.json", "shell.spy_left.storage.block_storage.storage.0.0: X4/Y70/EBR0 in"),
    ("moved_route.json", "net ref_clk$TRELLIS_IO_IN is routed differently"),
])
def test_moved_or_missing_shell_cell_fails(case, message):
    result = check("reference.json", case)
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout


def test_unplaced_shell_cell_cannot_be_checked():
    result = check("reference.json", "unplaced_cell.json")
    assert result.returncode == 2
    assert "has no bel" in result.stderr


def test_single_netlist_cannot_be_checked():
    result = check("reference.json")
    assert result.returncode == 2


def test_generated_placement_matches_its_source(tmp_path):
    placement = tmp_path / "shell_placement.json"
    result = subprocess.run([sys.executable, GENERATOR, os.path.join(CASES, "reference.json"),
                             "--output", str(placement)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    record = json.loads(placement.read_text())
    assert record["generated"].startswith("by flow/shell_placement.py")
    assert "$PACKER_GND" not in record["cells"]
    assert sorted(record["routes"]) == sorted(LOCKED_ROUTES)
    assert record["flip_flop_inputs"] == {"shell.rx_lane[0].gearing.adapter.tap_TRELLIS_FF_Q": "DI"}
    assert check("other_variant.json", placement=str(placement)).returncode == 0
    assert check("moved_cell.json", placement=str(placement)).returncode == 1
    assert check("moved_route.json", placement=str(placement)).returncode == 1


def test_flip_flop_with_two_data_inputs_is_refused(tmp_path):
    result = subprocess.run([sys.executable, GENERATOR, os.path.join(CASES, "both_inputs.json"),
                             "--output", str(tmp_path / "shell_placement.json")], capture_output=True, text=True)
    assert result.returncode == 2
    assert "uses both DI and M" in result.stderr


def test_committed_placement_is_complete():
    with open(os.path.join(ROOT, "flow", "shell_placement.json")) as handle:
        record = json.load(handle)
    assert record["generated"].startswith("by flow/shell_placement.py")
    assert len(record["cells"]) > 2000
    assert sorted(record["routes"]) == sorted(LOCKED_ROUTES)
    assert set(record["flip_flop_inputs"].values()) == {"DI", "M"}
    assert any(key.startswith("shell.clocks.pll_right") for key in record["cells"])


def test_committed_floorplan_is_up_to_date(tmp_path):
    output = tmp_path / "floorplan.json"
    result = subprocess.run([sys.executable, FLOORPLAN, "--output", str(output)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    with open(os.path.join(ROOT, "flow", "floorplan.json")) as handle:
        assert json.load(handle) == json.loads(output.read_text())
