import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "drc_full.py"
BUILDER = Path(__file__).resolve().parent / "boxes_gds.py"
CASES = ROOT / "tests" / "cases" / "drc_full"


def gds(case, folder):
    path = folder / f"{case}.gds"
    subprocess.run(["klayout", "-b", "-r", str(BUILDER), "-rd", f"boxes={CASES / (case + '.boxes')}",
                    "-rd", f"out={path}"], check=True, capture_output=True)
    return path


def run(path, folder, *extra, split="section"):
    # One deck a section starts far faster on these small cases; one test runs a deck a rule.
    out = folder / "out"
    result = subprocess.run([sys.executable, str(SCRIPT), "--gds", str(path), "--out", str(out),
                             "--threads", "2", "--jobs", "8", "--split", split, *extra],
                            capture_output=True, text=True)
    return result, out


def test_clean_shapes_pass(tmp_path):
    result, out = run(gds("clean", tmp_path), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "deck: 148 rules run, 0 markers judged" in result.stdout
    assert "short: 16 rules run, 0 markers judged" in result.stdout
    assert "  V7.M8.AUX.2 in VIA_*: 21, first at (1.250, 0.020) in VIA_via7_8_case;" in result.stdout
    assert "drc_full: PASS, 0 markers" in result.stdout
    assert (out / "summary.txt").read_text() == result.stdout


@pytest.mark.parametrize("split", ["section", "rule"])
def test_strap_end_short_of_the_rule_fails(tmp_path, split):
    result, _ = run(gds("v7_strap_end", tmp_path), tmp_path, split=split)
    assert result.returncode == 1
    assert "deck: 148 rules run, 1 markers judged" in result.stdout
    assert "  V7.M7.EN.1: 1 at (1.250, 1.580) in VIA_via7_8_case" in result.stdout
    assert "drc_full: FAIL, 1 markers" in result.stdout


@pytest.mark.parametrize("case, line", [
    ("m3_pad_side", "  M3.S.2: 1 at (-0.011, 0.017) in CASE"),
    ("m3_tip_below_pad", "  M3.S.2: 1 at (0.045, -0.011) in CASE"),
    ("m2_tip_to_side", "  M2.S.2: 1 at (0.210, 0.009) in CASE"),
    ("m8_tip_to_side", "  M8.S.2: 1 at (0.530, 1.620) in CASE"),
])
def test_short_edge_gaps_fail(tmp_path, case, line):
    result, _ = run(gds(case, tmp_path), tmp_path)
    assert result.returncode == 1
    assert line in result.stdout
    assert "short: 16 rules run, 1 markers judged" in result.stdout


def test_flow_deck_misses_the_short_edge_gaps(tmp_path):
    # The reason for the second deck: the flow's own rules leave the M3 pad's gap unmarked.
    result, _ = run(gds("m3_pad_side", tmp_path), tmp_path)
    assert "deck: 148 rules run, 0 markers judged" in result.stdout


def test_listed_miss_covers_only_its_cells(tmp_path):
    listed = tmp_path / "listed.tsv"
    listed.write_text("V7.M8.AUX.2\tOTHER_*\ta row for other cells\n")
    result, _ = run(gds("clean", tmp_path), tmp_path, "--listed", str(listed))
    assert result.returncode == 1
    assert "  V7.M8.AUX.2: 21 at (1.250, 0.020) in VIA_via7_8_case" in result.stdout
    assert "  V7.M8.AUX.2 in OTHER_*: none here" in result.stdout


def test_unreadable_listed_misses_fail(tmp_path):
    listed = tmp_path / "listed.tsv"
    listed.write_text("V7.M8.AUX.2 without a reason\n")
    result, _ = run(gds("clean", tmp_path), tmp_path, "--listed", str(listed))
    assert result.returncode == 1
    assert "the listed misses can't be read" in result.stdout


def test_missing_gds_fails(tmp_path):
    result, _ = run(tmp_path / "absent.gds", tmp_path)
    assert result.returncode == 1
    assert "no GDS" in result.stdout


def test_unreadable_deck_fails(tmp_path):
    deck = tmp_path / "deck.lydrc"
    deck.write_text("no sections here\n")
    result, _ = run(gds("clean", tmp_path), tmp_path, "--deck", str(deck))
    assert result.returncode == 1
    assert "the flow's deck can't be read" in result.stdout


def test_failed_run_fails(tmp_path):
    result, _ = run(gds("clean", tmp_path), tmp_path, "--short-deck", str(tmp_path / "absent.drc"))
    assert result.returncode == 1
    assert "can't judge: short: the run ended with exit code" in result.stdout


def test_unnamed_deck_rule_listed_in_kit_cells(tmp_path):
    result, _ = run(gds("m1_corner_in_cell", tmp_path), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "deck: 148 rules run, 0 markers judged" in result.stdout
    assert "  <blank> in *_ASAP7_75t_*: 2, first at (0.027, 0.036) in TEST_ASAP7_75t_L;" in result.stdout


def test_unnamed_deck_rule_judged_elsewhere(tmp_path):
    result, _ = run(gds("m1_corner_flat", tmp_path), tmp_path)
    assert result.returncode == 1
    assert "  <blank>: 2 at (0.027, 0.036) in CASE" in result.stdout


def test_left_out_decks_fail_and_are_named(tmp_path):
    result, _ = run(gds("clean", tmp_path), tmp_path, "--leave-out", "deck-V1-1", split="rule")
    assert result.returncode == 1
    assert "can't judge: deck-V1-1: left out, so not judged: V1.W.1" in result.stdout


def test_unknown_deck_to_leave_out_fails(tmp_path):
    result, _ = run(gds("clean", tmp_path), tmp_path, "--leave-out", "deck-Z9-1")
    assert result.returncode == 1
    assert "no deck of these names to leave out: deck-Z9-1" in result.stdout


def test_judge_only_reads_the_reports_again(tmp_path):
    path = gds("clean", tmp_path)
    first, out = run(path, tmp_path)
    assert first.returncode == 0, first.stdout
    listed = tmp_path / "listed.tsv"
    listed.write_text("M3.S.1\tCASE\tan unused row\n")
    again, _ = run(path, tmp_path, "--judge-only", "--listed", str(listed))
    assert again.returncode == 1
    assert "  V7.M8.AUX.2: 21 at (1.250, 0.020) in VIA_via7_8_case" in again.stdout
    other, _ = run(path, tmp_path, "--judge-only", split="rule")
    assert other.returncode == 1
    assert "the deck in" in other.stdout and "is not the one this run would write" in other.stdout


@pytest.mark.parametrize("tile", ["1", "0"])
def test_v1_enclosure_in_tiles_and_in_the_deck_mode(tmp_path, tile):
    # V1's enclosure statements run flat in tiles (here of 1 um, over a case 5.2 um wide) or, with
    # --tile 0, in the deck's own hierarchical mode: both find the same 20 cuts.
    result, _ = run(gds("v1_enclosure_tiles", tmp_path), tmp_path, "--tile", tile, "--tile-threads", "2",
                    split="rule")
    assert result.returncode == 1
    tiled = "run flat in tiles of 1 um, markers in the top cell: deck-V1-7, deck-V1-8, deck-V1-11"
    assert (tiled in result.stdout) == (tile == "1")
    assert "deck: 148 rules run, 20 markers judged" in result.stdout
    assert "  V1.M1.EN.1: 20 at " in result.stdout
    assert "drc_full: FAIL, 20 markers" in result.stdout


def test_deck_without_its_hierarchical_mode_line_fails(tmp_path):
    flow = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "drc" / "asap7.lydrc"
    with open(flow, newline="") as source:
        lines = source.read().splitlines(keepends=True)
    deck = tmp_path / "deck.lydrc"
    with open(deck, "w", newline="") as out:
        out.write("".join(line for line in lines if line.strip() != "deep"))
    result, _ = run(gds("clean", tmp_path), tmp_path, "--deck", str(deck), split="rule")
    assert result.returncode == 1
    assert "has 0 'deep' lines and 1 threads lines, not one of each" in result.stdout
