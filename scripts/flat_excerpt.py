#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^instance\s+port\s+budgeted\s+flat\s+difference\s+result\s*$")
ROW = re.compile(
    r"^(?P<instance>\S+)\s+(?P<port>\S+)\s+(?P<budgeted>-?\d+\.\d)\s+(?P<flat>-?\d+\.\d|INF)\s+"
    r"(?:(?P<difference>-?\d+\.\d)\s+)?(?P<result>ok|MISS \(untimed in flat\)|MISS)\s*$")
SUMMARY = re.compile(
    r"^FLAT (?P<mode>\w+) (?P<check>max|min): (?P<compared>\d+) ports compared, (?P<untimed>\d+) unconstrained "
    r"in the partition, (?P<misses>\d+) more than (?P<tolerance>\d+(?:\.\d+)?) ps below budget")
WORST = re.compile(
    r"^FLAT (?P<mode>\w+) (?P<check>max|min) (?P<instance>\S+): worst difference (?P<difference>-?\d+\.\d) ps "
    r"at (?P<port>\S+)$")
VERDICT = re.compile(r"^FLAT (PASS|FAIL)\b")
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
CHECK_NAMES = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_ports(path):
    if not path.is_file():
        raise ReportError(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        raise ReportError(f"{path}: no port table header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed row: {line.strip()}")
        row = match.groupdict()
        row["budgeted"] = float(row["budgeted"])
        row["flat"] = None if row["flat"] == "INF" else float(row["flat"])
        row["difference"] = None if row["difference"] is None else float(row["difference"])
        if (row["flat"] is None) != (row["difference"] is None):
            raise ReportError(f"{path}:{number}: flat slack and difference disagree: {line.strip()}")
        rows.append(row)
    if not rows:
        raise ReportError(f"{path}: the port table is empty")
    return rows


def read_log(path, mode, check):
    if not path.is_file():
        raise ReportError(f"missing log {path}")
    kept = []
    summary = None
    verdict = None
    worst = {}
    for line in path.read_text().splitlines():
        if line.startswith("FLAT") or line.startswith("worst slack"):
            kept.append(line)
        if match := SUMMARY.match(line):
            summary = match.groupdict()
        elif match := WORST.match(line):
            worst[match["instance"]] = match.groupdict()
        elif match := VERDICT.match(line):
            verdict = match[1]
    if summary is None:
        raise ReportError(f"{path}: no summary line (ports compared)")
    if verdict is None:
        raise ReportError(f"{path}: no FLAT PASS or FLAT FAIL line")
    if (summary["mode"], summary["check"]) != (mode, check):
        raise ReportError(f"{path}: the log is of {summary['mode']} {summary['check']}, not {mode} {check}")
    return kept, summary, verdict, worst


def worst_by_group(rows):
    # An untimed port ranks below every timed one.
    def rank(row):
        return float("-inf") if row["difference"] is None else row["difference"]

    table = {}
    for row in rows:
        key = (row["instance"], group_of(row["port"]))
        if key not in table or rank(row) < rank(table[key]):
            table[key] = row
    return table


def check_consistency(name, rows, summary, worst, tolerance, instances):
    found = sorted({row["instance"] for row in rows}, key=lambda text: [int(part) if part.isdigit() else part
                                                                        for part in re.split(r"(\d+)", text)])
    if len(found) != instances:
        raise ReportError(f"{name}: {len(found)} instances in the port table, expected {instances}")
    groups = {instance: {group_of(row["port"]) for row in rows if row["instance"] == instance} for instance in found}
    reference = groups[found[0]]
    for instance in found[1:]:
        if groups[instance] != reference:
            raise ReportError(f"{name}: {instance} has port groups {sorted(groups[instance])}, "
                              f"{found[0]} has {sorted(reference)}")
    if int(summary["compared"]) != len(rows):
        raise ReportError(f"{name}: the log compared {summary['compared']} ports, the table has {len(rows)}")
    if float(summary["tolerance"]) != tolerance:
        raise ReportError(f"{name}: judged against {summary['tolerance']} ps, expected {tolerance:g} ps")
    misses = sum(1 for row in rows if row["result"] != "ok")
    if int(summary["misses"]) != misses:
        raise ReportError(f"{name}: the log counts {summary['misses']} misses, the table {misses}")
    for instance in found:
        timed = [row for row in rows if row["instance"] == instance and row["difference"] is not None]
        if not timed:
            continue
        if instance not in worst:
            raise ReportError(f"{name}: no worst-difference line for {instance}")
        lowest = min(row["difference"] for row in timed)
        if abs(lowest - float(worst[instance]["difference"])) > 0.051:
            raise ReportError(f"{name}: {instance} worst difference {worst[instance]['difference']} ps in the log, "
                              f"{lowest:.1f} ps in the table")
    return found


def simple_table(headers, rows):
    widths = [max(len(headers[i]), *(len(row[i]) for row in rows)) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    lines += ["  ".join(row[i].ljust(widths[i]) for i in range(len(headers))).rstrip() for row in rows]
    lines.append(rule)
    return lines


def slack(value):
    return "untimed" if value is None else f"{value:,.1f}"


def section(name, mode, corner, check, rows, kept, verdict, instances, tolerance):
    title = f"{mode}, {corner} ({CORNER_NAMES.get(corner, corner)}), {CHECK_NAMES[check]}"
    lines = [title, "-" * len(title), ""]
    lines.append(f"Report ``ports-{name}.txt``, verdict {verdict}.")
    lines.append("")
    table = worst_by_group(rows)
    body = []
    for instance in instances:
        for (owner, _), row in sorted(table.items()):
            if owner != instance:
                continue
            difference = "untimed" if row["difference"] is None else f"{row['difference']:+,.1f}"
            result = "ok" if row["result"] == "ok" else "MISS"
            body.append([instance, row["port"], f"{row['budgeted']:,.1f}", slack(row["flat"]), difference, result])
    lines += simple_table(["Instance", "Worst port of its group", "Budgeted (ps)", "Flat (ps)", "Difference (ps)",
                           f"Against -{tolerance:g} ps"], body)
    lines += ["", "Verdict lines of the session::", ""]
    lines += [f"    {line}" for line in kept]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Excerpt the flat timing reports for a run record: worst port of each port group, and verdicts.")
    parser.add_argument("--dir", default="build/own-checks/flat", help="folder of the flat timing reports")
    parser.add_argument("--runs", default="func:SS:max func:SS:min func:FF:max func:FF:min shift:SS:max shift:SS:min shift:FF:max shift:FF:min",
                        help="runs as mode:corner:check, separated by spaces")
    parser.add_argument("--tolerance", type=float, default=25.0, help="allowed fall below the budgeted slack, ps")
    parser.add_argument("--instances", type=int, default=8, help="partition instances expected in each report")
    parser.add_argument("--output", default=None, help="excerpt to write (default DIR/excerpt.rst)")
    args = parser.parse_args()

    folder = Path(args.dir)
    output = Path(args.output) if args.output else folder / "excerpt.rst"
    runs = args.runs.split()
    if not runs:
        print("FLAT EXCERPT FAIL: no run named")
        return 1

    lines = [
        f".. Generated by scripts/flat_excerpt.py (make flat-excerpt) from the flat timing reports in {folder}. "
        "Do not edit.",
        "",
        "Flat timing excerpt",
        "===================",
        "",
        f"A partition port misses when its flat slack falls more than {args.tolerance:g} ps below its budgeted "
        "slack. Each table gives the worst port of every port group in each instance.",
        "",
    ]
    try:
        for run in runs:
            parts = run.split(":")
            if len(parts) != 3 or parts[2] not in CHECK_NAMES:
                raise ReportError(f"run {run} is not mode:corner:max or mode:corner:min")
            mode, corner, check = parts
            name = f"{mode}-{corner}-{check}"
            rows = read_ports(folder / f"ports-{name}.txt")
            kept, summary, verdict, worst = read_log(folder / f"flat-{name}.log", mode, check)
            instances = check_consistency(name, rows, summary, worst, args.tolerance, args.instances)
            lines += section(name, mode, corner, check, rows, kept, verdict, instances, args.tolerance)
    except ReportError as error:
        # An excerpt left from an earlier run would pass for this one.
        output.unlink(missing_ok=True)
        print(f"FLAT EXCERPT FAIL: {error}")
        return 1

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines))
    print(f"FLAT EXCERPT: {len(runs)} run{'s' if len(runs) > 1 else ''} written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
