import glob
import os
import subprocess
import sys

import pytest
import yaml

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_constraints.py")
LPF = os.path.join(ROOT, "constraints", "tpg.lpf")
CASE_DIR = os.path.join(ROOT, "tests", "cases", "constraints")
CASES = sorted(glob.glob(os.path.join(CASE_DIR, "*.yaml")))

# bad copies of the document tables, with the option that reads them
DOCUMENT_CASES = {
    "pin_plan_wrong_pin.rst": ("--pins", 1, [
        "rx_p[5]: pin T4 in the table, pin plan says R6",
        "rx_p[5]: pin T4 in the table, LPF site R6"]),
    "pin_plan_wrong_standard.rst": ("--pins", 1, [
        "tx_p[3]: standard LVCMOS25 in the table, pin plan says LVDS",
        "tx_p[3]: standard LVCMOS25 in the table, LPF IO_TYPE LVDS"]),
    "pin_plan_wrong_vccio.rst": ("--pins", 1, [
        "rx_p[7]: VCCIO 3.3 V in the table, bank 6 of the pin plan is at 2.5"]),
    "pin_plan_wrong_bank_vccio.rst": ("--pins", 1, [
        "bank 3: VCCIO 3.3 V in the table, pin plan says 2.5",
        "bank 3: VCCIO 3.3 V in the table, LPF VCCIO 2.5"]),
    "pin_plan_no_termination.rst": ("--pins", 1, [
        "rx_p[9]: termination none in the table, LPF DIFFRESISTOR 100"]),
    "pin_plan_no_table.rst": ("--pins", 2, ["no simple table under 'Ports'"]),
    "specification_halved_clock.rst": ("--spec", 1, [
        "clock ref: 20 MHz in the table, pin plan says 40 MHz",
        "clock ref: 20 MHz in the table, LPF FREQUENCY 40 MHz"]),
}


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)


def test_committed_constraints_pass():
    result = run()
    assert result.returncode == 0, result.stderr


@pytest.mark.parametrize("case", CASES, ids=[os.path.basename(c)[:-5] for c in CASES])
def test_bad_constraints_fail(case, tmp_path):
    with open(case) as handle:
        spec = yaml.safe_load(handle)
    with open(LPF) as handle:
        text = handle.read()
    for edit in spec["edits"]:
        assert edit["old"] in text, f"case {case} no longer applies: {edit['old']!r} not in the LPF"
        text = text.replace(edit["old"], edit["new"].replace("\\n", "\n"), 1)
    bad = tmp_path / "bad.lpf"
    bad.write_text(text)
    result = run("--lpf", str(bad))
    assert result.returncode == spec["expect_rc"], result.stdout + result.stderr
    for message in spec["expect"]:
        assert message in result.stderr


@pytest.mark.parametrize("case", sorted(DOCUMENT_CASES))
def test_bad_document_tables_fail(case):
    option, rc, messages = DOCUMENT_CASES[case]
    result = run(option, os.path.join(CASE_DIR, case))
    assert result.returncode == rc, result.stdout + result.stderr
    for message in messages:
        assert message in result.stderr


def test_every_document_case_is_run():
    names = {os.path.basename(c) for c in glob.glob(os.path.join(CASE_DIR, "*.rst"))}
    assert names == set(DOCUMENT_CASES)


def test_missing_document_fails(tmp_path):
    result = run("--pins", str(tmp_path / "pin_plan.rst"))
    assert result.returncode == 2
    assert "cannot check" in result.stderr


def test_missing_database_fails(tmp_path):
    result = run("--db", str(tmp_path))
    assert result.returncode == 2
    assert "package database not found" in result.stderr


def test_at_least_three_faults():
    names = {os.path.basename(c) for c in CASES}
    assert {"swapped_lvds_pins.yaml", "changed_standard.yaml", "halved_clock.yaml"} <= names
