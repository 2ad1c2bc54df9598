import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "scan_trace.py"
CASES = ROOT / "tests" / "cases" / "scan_balance"


def trace(netlist, width, folder, *options):
    command = [sys.executable, str(SCRIPT), str(CASES / netlist), "--width", str(width),
               "--json", str(folder / f"{netlist}.json"), "--plusargs", str(folder / f"{netlist}.args"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def trace_top(netlist, folder):
    part = trace("part.v", 2, folder)
    assert part.returncode == 0, part.stdout
    return trace(netlist, 3, folder, "--block", f"part={folder / 'part.v.json'}", "--balance", "10")


def test_balanced_chains_pass(tmp_path):
    result = trace_top("top_balanced.v", tmp_path)
    assert result.returncode == 0, result.stdout
    assert "chain 2: 2 flops (1 own, 1 in u_part0[1])" in result.stdout
    assert "3 chains, longest 2 flops, mean 2.0, 0.0% over the mean" in result.stdout
    lengths = [chain["length"] for chain in json.loads((tmp_path / "top_balanced.v.json").read_text())["chains"]]
    assert lengths == [2, 2, 2]


def test_unbalanced_chains_fail(tmp_path):
    result = trace_top("top_unbalanced.v", tmp_path)
    assert result.returncode == 1
    assert "TRACE FAIL longest chain 3 flops is 50.0% over the mean of 2.0, limit 10%" in result.stdout


def test_skipped_partition_chain_fails(tmp_path):
    result = trace_top("top_skipped.v", tmp_path)
    assert result.returncode == 1
    assert "missing ['u_part0[1]']" in result.stdout
