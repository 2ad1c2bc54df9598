import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_vt_mix.py"
CASES = ROOT / "tests" / "cases" / "vt_mix"


def run(*levels, limit=None):
    command = [sys.executable, str(SCRIPT)] + [f"--level={level}" for level in levels]
    if limit is not None:
        command.append(f"--limit={limit}")
    return subprocess.run(command, capture_output=True, text=True)


def test_share_over_limit_fails():
    result = run(f"heavy={CASES / 'slvt_heavy.def'}")
    assert result.returncode == 1
    assert "2 SLVT of       3 logic cells" in result.stdout
    assert "VT MIX FAIL" in result.stdout


def test_share_under_limit_passes():
    result = run(f"heavy={CASES / 'slvt_heavy.def'}", limit=70)
    assert result.returncode == 0
    assert "VT MIX PASS" in result.stdout


def test_overall_counts_copies():
    result = run(f"heavy={CASES / 'slvt_heavy.def'}*3", limit=70)
    assert "6 SLVT of       9 logic cells" in result.stdout


def test_layout_without_cells_fails():
    result = run(f"empty={CASES / 'no_cells.def'}")
    assert result.returncode == 1
    assert "no standard cells found" in result.stdout


def test_missing_layout_fails():
    result = run(f"missing={CASES / 'absent.def'}")
    assert result.returncode == 1


def test_spares_counted_apart():
    result = run(f"spares={CASES / 'spares.def'}", limit=40)
    assert result.returncode == 1
    assert "1 SLVT of       2 logic cells" in result.stdout
    assert "3 spare cells apart" in result.stdout
