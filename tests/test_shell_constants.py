import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "shell_constants")
SCRIPT = os.path.join(ROOT, "scripts", "check_shell_constants.py")
BLACKBOX = os.path.join(ROOT, "flow", "primitives_blackbox.v")


def synthesize(tmp_path, **parameters):
    netlist = tmp_path / "design.json"
    settings = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    script = (f"read_slang -v {BLACKBOX} {os.path.join(CASES, 'design.sv')} --keep-hierarchy --top tpg_top {settings}; "
              f"hierarchy -top tpg_top; synth_ecp5 -nowidelut -top tpg_top -noflatten; "
              f"delete =A:blackbox; write_json {netlist}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return netlist


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *map(str, arguments)], capture_output=True, text=True)


def test_shell_with_its_own_constant_passes(tmp_path):
    result = run(synthesize(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "none of 3 shell flip-flops takes a constant" in result.stdout


def test_planted_constant_fails(tmp_path):
    result = run(synthesize(tmp_path, PLANTED=1))
    assert result.returncode == 1
    assert "shell.meta" in result.stdout and "takes the constant '1' on DI" in result.stdout


def test_constant_through_a_shell_port_fails(tmp_path):
    result = run(synthesize(tmp_path, CONSTANT_PORT=1))
    assert result.returncode == 1
    assert "shell.q" in result.stdout


@pytest.mark.parametrize("content", ["", "{}", '{"modules": {}}'])
def test_unreadable_netlist_fails(tmp_path, content):
    netlist = tmp_path / "broken.json"
    netlist.write_text(content)
    result = run(netlist)
    assert result.returncode == 1
    assert "cannot check" in result.stdout


def test_missing_shell_fails(tmp_path):
    result = run(synthesize(tmp_path), "--prefix", "nothing.")
    assert result.returncode == 1
    assert "no flip-flop named nothing." in result.stdout
