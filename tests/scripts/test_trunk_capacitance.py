import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "trunk_capacitance.py"
CASES = ROOT / "tests" / "cases" / "trunk_capacitance"


def run(def_name="layout.def", reference="reference.txt"):
    command = [sys.executable, str(SCRIPT), "--spef", str(CASES / "layout.spef"), "--def", str(CASES / def_name)]
    if reference:
        command += ["--reference", str(CASES / reference)]
    return subprocess.run(command, capture_output=True, text=True)


def test_capacitance_per_micron():
    result = run(reference=None)
    assert result.returncode == 0
    assert "clk                            50.0     8.00" in result.stdout
    assert "0.1600" in result.stdout
    assert "data_0" not in result.stdout


def test_net_over_reference_fails():
    result = run()
    assert result.returncode == 1
    lines = {line.split()[0]: line for line in result.stdout.splitlines() if line.startswith("clk")}
    assert lines["clk"].endswith("pass")
    assert lines["clk_trunk_1_out"].endswith("FAIL")
    assert "1 over the reference or unmatched" in result.stdout


def test_net_without_wire_fails():
    result = run(def_name="no_wire.def")
    assert result.returncode == 1
    assert "no routed wire in the DEF" in result.stdout
