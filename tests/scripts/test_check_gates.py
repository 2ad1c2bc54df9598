import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_gates.py"
CASES = ROOT / "tests" / "cases" / "gates"


def run(case, joined=True):
    command = [sys.executable, str(SCRIPT), "--netlist", str(CASES / f"{case}.v"), "--top", "tiny"]
    if joined:
        command.append("--joined")
    return subprocess.run(command, capture_output=True, text=True)


def test_registered_enable_and_buffered_test_enable_pass():
    result = run("good")
    assert result.returncode == 0
    assert "GATES PASS: 1 clock gates" in result.stdout


def test_enable_from_port_fails():
    result = run("port_enable")
    assert result.returncode == 1
    assert "enable reaches the port valid in the same cycle" in result.stdout


def test_tied_test_enable_fails():
    result = run("tied_test_enable")
    assert result.returncode == 1
    assert "not from scan_en" in result.stdout


def test_tied_test_enable_passes_before_the_floorplan_joins_it():
    assert run("tied_test_enable", joined=False).returncode == 0


def test_inverted_test_enable_fails():
    result = run("inverted_test_enable")
    assert result.returncode == 1
    assert "inverted scan_en" in result.stdout


def test_missing_module_fails():
    result = subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(CASES / "good.v"), "--top", "other"],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "no module other" in result.stdout


def test_gate_clocked_through_another_gate_fails():
    result = run("gate_behind_gate")
    assert result.returncode == 1
    assert "sram_gate: clock comes through the gate gate" in result.stdout
