import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pin_plan.py"
CASES = ROOT / "tests" / "cases" / "pin_plan"

sys.path.insert(0, str(ROOT / "scripts"))
import check_floorplan  # noqa: E402


def generate(out, top_source="layout T of commit 0000000"):
    command = [sys.executable, str(SCRIPT), "--top-def", str(CASES / "top.def"), "--top-source", top_source,
               "--partition-def", str(CASES / "bank.def"), "--partition-source", "layout B of commit 0000000",
               "--out", str(out)]
    return subprocess.run(command, capture_output=True, text=True)


def misses(level, layout_file, plan):
    report = check_floorplan.Report()
    check_floorplan.check_pin_plan(report, level, check_floorplan.read_def(layout_file), plan)
    return report.misses


@pytest.fixture
def plan(tmp_path):
    out = tmp_path / "pin_plan.rst"
    result = generate(out)
    assert result.returncode == 0, result.stdout
    return out


def test_plan_names_its_source(plan):
    first = plan.read_text().splitlines()[0]
    assert "scripts/pin_plan.py" in first
    assert "bytom_rop (layout T of commit 0000000)" in first
    assert "rop_bank (layout B of commit 0000000)" in first


def test_layouts_match_their_own_plan(plan):
    assert misses("partition", CASES / "bank.def", plan) == 0
    assert misses("top", CASES / "top.def", plan) == 0


def test_buses_are_grouped(plan):
    tables = check_floorplan.read_pin_plan(plan)
    top = {row["Port"]: row for row in tables["Top ports"]}
    assert top["frag_data[2:0]"]["Side"] == "west"
    assert (top["frag_data[2:0]"]["From (um)"], top["frag_data[2:0]"]["To (um)"]) == ("26.004", "26.292")
    assert top["tex_out_data[1:0]"]["Side"] == "north"
    bank = {row["Port"]: row for row in tables["Partition pins"]}
    assert (bank["ret_data[1:0]"]["Side"], bank["ret_data[1:0]"]["Layer"]) == ("south", "M5")
    rows = {row["Instance"]: row["Pin side"] for row in tables["Partition rows"]}
    assert rows["u_bank0"] == "south" and rows["u_bank4"] == "north"


def test_moved_bus_fails(plan, capsys):
    lines = plan.read_text().splitlines()
    row = next(i for i, line in enumerate(lines) if line.startswith("``ret_data[1:0]``"))
    lines[row] = lines[row].replace("4.020", "6.020").replace("4.068", "6.068")
    plan.write_text("\n".join(lines) + "\n")
    assert misses("partition", CASES / "bank.def", plan) == 1
    assert "ret_data[1:0] south" in capsys.readouterr().out


def test_bus_on_another_side_fails(plan):
    lines = plan.read_text().splitlines()
    row = next(i for i, line in enumerate(lines) if line.startswith("``wb_valid``"))
    lines[row] = lines[row].replace(" east ", " west ")
    plan.write_text("\n".join(lines) + "\n")
    assert misses("top", CASES / "top.def", plan) == 1


def test_flipped_row_fails(plan):
    layout = check_floorplan.read_def(CASES / "top.def")
    layout["components"]["u_bank5"]["orient"] = "R0"
    report = check_floorplan.Report()
    check_floorplan.check_pin_plan(report, "top", layout, plan)
    assert report.misses == 1


def test_missing_plan_fails(tmp_path):
    with pytest.raises(check_floorplan.InputError):
        misses("partition", CASES / "bank.def", tmp_path / "absent.rst")


def test_unnamed_layout_fails(tmp_path):
    result = generate(tmp_path / "pin_plan.rst", top_source=" ")
    assert result.returncode == 1
    assert not (tmp_path / "pin_plan.rst").exists()
