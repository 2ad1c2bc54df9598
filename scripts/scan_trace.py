#!/usr/bin/env python3
import argparse
import json
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^}]*\}|\\\S+\s*(?:\[\d+\])?|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        parts = text.split()
        return parts[0] + ("" if len(parts) == 1 else parts[1])
    return text


def read_module(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("module ")
    end = text.index("endmodule", start)
    body = text[start:end]
    name = body.split()[1].split("(")[0]
    statements = body.split(";")[1:]

    ports = {}
    instances = {}
    assigns = {}
    for statement in statements:
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, base = port.groups()
            if msb is None:
                ports[base] = direction
            else:
                for bit in range(int(lsb), int(msb) + 1):
                    ports[f"{base}[{bit}]"] = direction
            continue
        assign = ASSIGN.match(statement)
        if assign:
            assigns[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "reg"):
            continue
        cell, instance, pin_text = match.groups()
        pins = {}
        for pin, connection in PIN.findall(pin_text):
            if not connection:
                continue
            if connection.startswith("{"):
                bits = [net_name(bit) for bit in connection[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(connection)
        instances[net_name(instance)] = (cell, pins)
    return name, ports, instances, assigns


def trace(path, blocks, width_expected):
    name, ports, instances, assigns = read_module(path)

    block_outputs = blocks
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            output = False
            if cell in block_outputs:
                output = pin.startswith("scan_out[")
            elif pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                output = True
            if output:
                drivers.setdefault(net, []).append((instance, pin))

    width = sum(1 for port in ports if port.startswith("scan_out["))
    if width != width_expected:
        raise SystemExit(f"{name}: {width} scan outputs, expected {width_expected}")

    flops = [instance for instance, (cell, _) in instances.items() if SCAN_FLOP.match(cell)]
    seen = set()
    chains = []
    errors = []
    for chain in range(width):
        net = assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
        length = 0
        own = 0
        inversions = 0
        through = []
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net.startswith("scan_in[") and ports.get(net) == "input":
                errors.append(f"chain {chain} starts at {net}")
                break
            found = drivers.get(net, [])
            if len(found) != 1:
                errors.append(f"chain {chain}: net {net} has {len(found)} drivers after {length} flops")
                break
            instance, pin = found[0]
            cell, pins = instances[instance]
            if instance in seen and cell not in block_outputs:
                errors.append(f"chain {chain}: {instance} is on more than one chain or a loop")
                break
            seen.add(instance)
            if SCAN_FLOP.match(cell):
                length += 1
                own += 1
                inversions += 1
                net = pins.get("SI", "")
            elif BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                inversions += 1
                net = pins.get("A", "")
            elif cell in block_outputs:
                index = int(pin[len("scan_out["):-1])
                inner = block_outputs[cell]["chains"][index]
                length += inner["length"]
                inversions += inner["invert"]
                through.append(f"{instance}[{index}]")
                net = pins.get(f"scan_in[{index}]", "")
            else:
                errors.append(f"chain {chain}: {instance} ({cell}) is not a buffer, inverter or scan flop")
                break
        chains.append({"chain": chain, "length": length, "own": own, "invert": inversions % 2,
                       "through": through})

    own_flops = sum(chain["own"] for chain in chains)
    if not errors and own_flops != len(flops):
        errors.append(f"{len(flops)} scan flops, {own_flops} on chains")

    # Every chain of every partition instance is passed by exactly one top chain.
    inner = sorted(f"{instance}[{index}]" for instance, (cell, _) in instances.items() if cell in block_outputs
                   for index in range(len(block_outputs[cell]["chains"])))
    passed = sorted(through for chain in chains for through in chain["through"])
    if not errors and passed != inner:
        missing = sorted(set(inner) - set(passed))
        errors.append(f"{len(passed)} partition chains passed, {len(inner)} expected, missing {missing[:4]}")
    return {"module": name, "flops": len(flops), "chains": chains, "errors": errors}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=TRACE.json of a partition")
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--balance", type=float,
                        help="percent by which the longest chain may exceed the mean of all chains")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        block, path = item.split("=", 1)
        with open(path) as handle:
            blocks[block] = json.load(handle)

    result = trace(args.netlist, blocks, args.width)
    lengths = [chain["length"] for chain in result["chains"]]
    longest = max(lengths)
    mean = sum(lengths) / len(lengths)
    excess = 100 * (longest / mean - 1)
    if args.balance is not None and excess > args.balance:
        result["errors"].append(f"longest chain {longest} flops is {excess:.1f}% over the mean of {mean:.1f}, "
                                f"limit {args.balance:g}%")
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(result['chains'])}\n")
        for chain in result["chains"]:
            handle.write(f"+length{chain['chain']}={chain['length']} +invert{chain['chain']}={chain['invert']}\n")

    for chain in result["chains"]:
        inner = chain["length"] - chain["own"]
        via = f" ({chain['own']} own, {inner} in {' '.join(chain['through'])})" if chain["through"] else ""
        print(f"traced {result['module']} chain {chain['chain']}: {chain['length']} flops{via}, "
              f"{'inverted' if chain['invert'] else 'true'}")
    print(f"traced {result['module']}: {result['flops']} scan flops of its own")
    print(f"traced {result['module']}: {len(lengths)} chains, longest {longest} flops, mean {mean:.1f}, "
          f"{excess:.1f}% over the mean, {longest} shift cycles a load")
    for error in result["errors"]:
        print(f"TRACE FAIL {error}")
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
