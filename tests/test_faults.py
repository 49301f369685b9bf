import csv
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUNNER = ROOT / "scripts" / "faults.py"


def write_table(path, check, original=None):
    line = 1
    text = (ROOT / "rtl/part/tpg_timing_pkg.sv").read_text().splitlines()
    for number, content in enumerate(text, 1):
        if "SLOT_CYCLES = 48" in content:
            line = number
            original = original or content.strip()
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["id", "file", "line", "operator", "original", "check"])
        writer.writeheader()
        writer.writerow({"id": "1", "file": "rtl/part/tpg_timing_pkg.sv", "line": str(line),
                         "operator": "const-inc", "original": original, "check": check})


def run(table, work):
    return subprocess.run([sys.executable, str(RUNNER), "run", "--table", str(table), "--work", str(work)],
                          capture_output=True, text=True)


def test_caught_fault_passes(tmp_path):
    table = tmp_path / "table.csv"
    write_table(table, "grep -q 'SLOT_CYCLES = 48;' rtl/part/tpg_timing_pkg.sv && exit 0 || exit 1")
    # the check succeeds on the original, so a planted 49 must make it fail
    result = run(table, tmp_path / "work")
    assert result.returncode == 0, result.stdout
    assert "1 passed, 0 failed" in result.stdout


def test_missed_fault_fails(tmp_path):
    table = tmp_path / "table.csv"
    write_table(table, "true")
    result = run(table, tmp_path / "work")
    assert result.returncode == 1
    assert "MISSED" in result.stdout


def test_stale_row_fails(tmp_path):
    table = tmp_path / "table.csv"
    write_table(table, "false", original="localparam int SLOT_CYCLES = 47;")
    result = run(table, tmp_path / "work")
    assert result.returncode == 1
    assert "STALE" in result.stdout


def test_empty_table_fails(tmp_path):
    table = tmp_path / "table.csv"
    table.write_text("id,file,line,operator,original,check\n")
    result = run(table, tmp_path / "work")
    assert result.returncode != 0


def test_drop_statement_keeps_indent():
    sys.path.insert(0, str(ROOT / "scripts"))
    import faults
    assert faults.mutate(["    if (spi_cs_n)\n", "      shift_out <= '0;\n"], 1, "drop-statement") == \
        ["    if (spi_cs_n)\n", "      ;\n"]
    assert faults.mutate(["    if (spi_cs_n)\n"], 0, "drop-statement") is None
    assert faults.mutate(["  assign spi_miso = shift_out[15];\n"], 0, "drop-statement") is None
