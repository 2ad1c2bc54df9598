#!/usr/bin/env python3
"""Clock gates of a netlist: no enable reaches a port in the same cycle, no gate is clocked through
another gate, and every test enable is scan_en."""

import argparse
import re
import sys

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]+\]\s*)?([^;]+);", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


class CheckError(Exception):
    pass


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(declaration, names):
    """Bit names of a port declaration."""
    found = []
    for name in names.split(","):
        name = unescape(name)
        if declaration:
            high, low = (int(x) for x in re.findall(r"-?\d+", declaration)[:2])
            step = 1 if high >= low else -1
            found.extend(f"{name}[{index}]" for index in range(low, high + step, step))
        else:
            found.append(name)
    return found


def read(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    body = None
    for match in MODULE.finditer(text):
        if match.group(1) == top:
            body = match.group(3)
    if body is None:
        raise CheckError(f"no module {top} in {path}")
    inputs = set()
    for kind, width, names in DECLARATION.findall(body):
        if kind == "input":
            inputs.update(bits(width, names))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[unescape(left)] = unescape(right)
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name = match.group(1), unescape(match.group(2))
        if cell in KEYWORDS:
            continue
        cells[name] = (cell, {pin: unescape(net) for pin, net in CONNECTION.findall(match.group(3))})
    if not cells:
        raise CheckError(f"no cells in {top} of {path}")
    return inputs, aliases, cells


def check(path, top, scan_enable, test_enable_joined):
    inputs, aliases, cells = read(path, top)
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (cell.startswith("fakeregfile") and pin.startswith("rdata")):
                driver[net] = name
    gates = {name: pins for name, (cell, pins) in cells.items() if cell.startswith("ICG")}
    if not gates:
        raise CheckError(f"no clock gates in {path}")
    faults = []
    for gate, pins in sorted(gates.items()):
        if "ENA" not in pins or "SE" not in pins:
            faults.append(f"{gate}: enable or test enable unconnected")
            continue
        if test_enable_joined:
            net = pins["SE"]
            inverted = False
            for _ in range(64):
                net = aliases.get(net, net)
                owner = driver.get(net)
                if owner is None or not re.match(r"(BUF|HB|INV)", cells[owner][0]):
                    break
                inverted ^= cells[owner][0].startswith("INV")
                net = cells[owner][1].get("A", "")
            if net != scan_enable or inverted:
                faults.append(f"{gate}: test enable from {'inverted ' if inverted else ''}{net}, "
                              f"not from {scan_enable} through buffers")
        if "CLK" not in pins:
            faults.append(f"{gate}: clock unconnected")
            continue
        net = pins["CLK"]
        for _ in range(64):
            net = aliases.get(net, net)
            owner = driver.get(net)
            if owner is None:
                break
            if cells[owner][0].startswith("ICG"):
                faults.append(f"{gate}: clock comes through the gate {owner}")
                break
            if not re.match(r"(BUF|HB|INV)", cells[owner][0]):
                break
            net = cells[owner][1].get("A", "")
        seen = set()
        queue = [pins["ENA"]]
        while queue:
            net = queue.pop()
            while net in aliases and net not in driver:
                net = aliases[net]
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                faults.append(f"{gate}: enable reaches the port {net} in the same cycle")
                break
            owner = driver.get(net)
            if owner is None:
                continue
            cell, owner_pins = cells[owner]
            if re.match(r"(S?DF|DFF|ICG|fakeregfile|TIE)", cell):
                continue
            queue.extend(value for pin, value in owner_pins.items() if pin not in OUTPUT_PINS)
    return len(gates), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--joined", action="store_true", help="every test enable must already be the scan enable")
    args = parser.parse_args()
    try:
        count, faults = check(args.netlist, args.top, args.scan_enable, args.joined)
    except CheckError as error:
        print(f"GATES FAIL: {error}")
        return 1
    for fault in faults[:50]:
        print(fault)
    if faults:
        print(f"GATES FAIL: {len(faults)} faults among {count} clock gates of {args.netlist}")
        return 1
    print(f"GATES PASS: {count} clock gates, no enable from a port in the same cycle, none behind another gate"
          + (f", every test enable on {args.scan_enable}" if args.joined else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
