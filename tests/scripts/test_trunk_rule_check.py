import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "trunk_rule_check.py"
CASES = ROOT / "tests" / "cases" / "trunk_rule"


def run(def_name):
    command = [sys.executable, str(SCRIPT), "--def", str(CASES / def_name), "--spacing", "0.16"]
    return subprocess.run(command, capture_output=True, text=True)


def rows(output):
    table = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0].startswith("clk"):
            table[(fields[0], fields[1])] = fields[2:]
    return table


def test_rule_kept():
    result = run("kept.def")
    assert result.returncode == 0, result.stdout
    table = rows(result.stdout)
    assert table[("clk", "M6")] == ["40.0", "0.0", "0.160", "0.0"]
    assert table[("clk", "M7")][:2] == ["10.0", "0.0"]
    assert "0 layer runs tapered or crowded" in result.stdout


def test_taper_and_neighbour_fail():
    result = run("tapered.def")
    assert result.returncode == 1
    table = rows(result.stdout)
    assert table[("clk", "M6")][:2] == ["40.0", "10.0"]
    assert table[("clk_trunk_1_out", "M6")] == ["40.0", "0.0", "0.032", "20.0"]
    assert "2 layer runs tapered or crowded" in result.stdout
