#!/usr/bin/env python3
"""Share of flops behind a clock gate and the clock duty of each register group."""

import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class ReportError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Flops with their clock net, and the gated clock nets of the clock gates."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"cannot read netlist {path}: {error}")
    flops = {}
    gated_nets = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in CONNECTION.findall(body)}
        if cell.startswith("ICG"):
            if "GCLK" not in pins or "CLK" not in pins:
                raise ReportError(f"clock gate {name} without GCLK or CLK in {path}")
            gated_nets[pins["GCLK"]] = name
        elif re.match(r"(S?DF|DFF)", cell) and "CLK" in pins:
            flops[name] = pins["CLK"]
    if not flops:
        raise ReportError(f"no flops found in {path}")
    return flops, gated_nets


def read_registers(path):
    """Register bits of the synthesis record: instance to source name."""
    registers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read register record {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        source, fate, instance = fields[0], fields[1], fields[2]
        if fate in ("kept", "copied", "moved", "made", "alike"):
            registers[instance] = source
    if not registers:
        raise ReportError(f"no registers in {path}")
    return registers


def read_activity(path):
    """Toggle rate of every pin of an activity file in the sign-off command's form."""
    rates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read activity {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unreadable activity line")
        pin = match.group(1).replace("\\", "")
        rates[pin] = float(match.group(2))
    if not rates:
        raise ReportError(f"no activity lines in {path}")
    return rates


NET_ACTIVITY = re.compile(r"^\s*\{\{(.+)\} (\S+) (\S+) (\S+)\}$")


def read_net_activity(path, netlist, clock):
    """Toggle rate of each flop's clock pin from an activity file of nets, as the idle power script
    writes it, through the clock nets of the netlist that was simulated."""
    density = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read activity {path}: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or line in ("set activity {", "}"):
            continue
        match = NET_ACTIVITY.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unreadable activity line")
        density[match.group(1)] = float(match.group(2))
    if clock not in density:
        raise ReportError(f"{path}: no activity for the clock net {clock}")
    flops, _ = read_netlist(netlist)
    rates = {clock: density[clock]}
    for instance, net in flops.items():
        if net not in density:
            raise ReportError(f"{path}: no activity for {net}, the clock net of {instance} in {netlist}")
        rates[f"{instance}.CLK"] = density[net]
    return rates


def group_name(source):
    return re.sub(r"\[\d+\]", "", source)


def duty(rates, clock_rate, instance, path):
    key = f"{instance}.CLK"
    if key not in rates:
        raise ReportError(f"{path}: no activity for {key}")
    return rates[key] / clock_rate


def report(netlist, registers_path, workload, idle, clock, idle_netlist=None):
    flops, gated_nets = read_netlist(netlist)
    registers = read_registers(registers_path)
    missing = sorted(set(registers) - set(flops))
    if missing:
        raise ReportError(f"{len(missing)} registers of the record are not flops of {netlist}, such as {missing[0]}")
    activities = {}
    for label, path in (("workload", workload), ("idle", idle)):
        if path:
            if label == "idle" and idle_netlist:
                rates = read_net_activity(path, idle_netlist, clock)
            else:
                rates = read_activity(path)
            if clock not in rates:
                raise ReportError(f"{path}: no activity for the clock port {clock}")
            activities[label] = (rates, rates[clock], path)

    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "gates": set(), "duty": defaultdict(float)})
    for instance, source in registers.items():
        group = groups[group_name(source)]
        group["bits"] += 1
        gate = gated_nets.get(flops[instance])
        if gate:
            group["gated"] += 1
            group["gates"].add(gate)
        for label, (rates, clock_rate, path) in activities.items():
            group["duty"][label] += duty(rates, clock_rate, instance, path)

    rows = []
    for name, group in sorted(groups.items(), key=lambda item: (-item[1]["bits"], item[0])):
        row = {"group": name, "bits": group["bits"], "gated": group["gated"], "gates": len(group["gates"])}
        for label in activities:
            row[f"{label}_duty"] = round(group["duty"][label] / group["bits"], 4)
        rows.append(row)
    total = sum(row["bits"] for row in rows)
    gated = sum(row["gated"] for row in rows)
    summary = {"registers": total, "gated": gated, "gated_pct": round(100.0 * gated / total, 2),
               "gates": len(set(gated_nets.values()))}
    for label in activities:
        summary[f"{label}_duty"] = round(sum(row[f"{label}_duty"] * row["bits"] for row in rows) / total, 4)
    return summary, rows


def read_table(path, level):
    """Rows of the register-group table for one level: unit, groups, enable, cycle, reason."""
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read group table {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
        if fields[0] == level:
            rows.append({"unit": fields[1], "groups": fields[2].split(), "enable": fields[3],
                         "cycle": fields[4], "reason": fields[5]})
    if not rows:
        raise ReportError(f"{path}: no rows for {level}")
    return rows


def table_rst(table, groups_by_name, labels, level):
    """The group table as reStructuredText, each row summed over its groups."""
    listed = [name for row in table for name in row["groups"]]
    unknown = sorted(set(listed) - set(groups_by_name))
    twice = sorted({name for name in listed if listed.count(name) > 1})
    left = sorted(set(groups_by_name) - set(listed))
    if unknown or twice or left:
        raise ReportError(f"group table of {level}: unknown {unknown[:3]}, listed twice {twice[:3]}, "
                          f"not listed {left[:3]}")
    header = ["Unit", "Registers", "Bits", "Gated", "Enable", "Cycle"] + [f"Duty, {label}" for label in labels]
    lines = []
    for row in table:
        members = [groups_by_name[name] for name in row["groups"]]
        bits = sum(member["bits"] for member in members)
        gated = sum(member["gated"] for member in members)
        names = ", ".join(f"``{name.split('.')[-1]}``" for name in row["groups"])
        enable = row["enable"] if gated or not row["reason"] else f"{row['enable']} (ungated: {row['reason']})"
        cells = [row["unit"], names, str(bits), str(gated), enable, row["cycle"]]
        for label in labels:
            cells.append(f"{sum(member[label + '_duty'] * member['bits'] for member in members) / bits:.3f}")
        lines.append(cells)
    out = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + lines:
        out.append("   * - " + cells[0])
        out.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, before the clock tree")
    parser.add_argument("--registers", required=True, help="register record of the same synthesis")
    parser.add_argument("--workload", help="activity of the workload on the final netlist")
    parser.add_argument("--idle", help="activity of the idle bench on the final netlist")
    parser.add_argument("--idle-netlist", help="final netlist of the idle run, whose clock nets --idle names; "
                        "with it --idle is read as the idle power script's activity of nets")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--min-gated", type=float, help="fail below this share of gated flops, in percent")
    parser.add_argument("--table", help="register-group table (level, unit, registers, enable, cycle, reason)")
    parser.add_argument("--level", help="the level's rows of the table")
    parser.add_argument("--rst", help="write the level's group table here as reStructuredText")
    args = parser.parse_args()
    try:
        summary, rows = report(args.netlist, args.registers, args.workload, args.idle, args.clock,
                               args.idle_netlist)
    except ReportError as error:
        print(f"gating report: {error}", file=sys.stderr)
        return 1
    labels = [key[:-5] for key in summary if key.endswith("_duty")]
    print(f"{'group':48s} {'bits':>6s} {'gated':>6s} {'gates':>6s}" + "".join(f" {label:>9s}" for label in labels))
    for row in rows:
        print(f"{row['group']:48s} {row['bits']:6d} {row['gated']:6d} {row['gates']:6d}"
              + "".join(f" {row[label + '_duty']:9.3f}" for label in labels))
    print(f"registers {summary['registers']}, behind a gate {summary['gated']} ({summary['gated_pct']}%), "
          f"gates {summary['gates']}" + "".join(f", {label} duty {summary[label + '_duty']}" for label in labels))
    if args.table:
        if not (args.level and args.rst):
            print("gating report: --table needs --level and --rst", file=sys.stderr)
            return 1
        try:
            text = table_rst(read_table(args.table, args.level), {row["group"]: row for row in rows}, labels, args.level)
        except ReportError as error:
            print(f"gating report: {error}", file=sys.stderr)
            return 1
        with open(args.rst, "w") as handle:
            handle.write(f".. generated by scripts/gating_report.py from {args.table}; do not edit\n\n" + text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"summary": summary, "groups": rows}, handle, indent=1)
    if args.min_gated is not None and summary["gated_pct"] < args.min_gated:
        print(f"gating report: {summary['gated_pct']}% of the flops behind a gate, under {args.min_gated}%", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
