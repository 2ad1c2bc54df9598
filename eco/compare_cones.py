#!/usr/bin/env python3
"""Compare the register next-state and output functions of two flat netlists of one design."""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

# Random patterns give no proof. A difference that fewer than about one pattern in a few hundred
# excites can be missed, so the report complements the equivalence check and never replaces it.
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


# LIBERTY
def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        inputs = set()
        functions = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            block = body[pin.end(): pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
            if direction and direction.group(1) == "input":
                inputs.add(pin.group(1))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("pin (")[0].split("pin(")[0])
            if direction and direction.group(1) == "output":
                functions[pin.group(1)] = function.group(1) if function else None
        cells[name] = (inputs, functions)
    return cells


def compile_function(text, inputs):
    tokens = set(re.findall(r"[A-Za-z_]\w*", text))
    if not tokens <= inputs:
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    return eval("lambda pins, MASK: (" + expression + ") & MASK")


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = text[text.index("module "):]
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"\n\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(part) for part in width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).update(bits)
    instances = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return inputs, outputs, instances


# EVALUATION
def leaf_value(key):
    value = 0
    seed = hashlib.sha256(key.encode()).digest()
    while value.bit_length() < PATTERNS:
        seed = hashlib.sha256(seed).digest()
        value = (value << 256) | int.from_bytes(seed, "big")
    return value & MASK


class Design:
    def __init__(self, netlist, library):
        self.inputs, self.outputs, self.instances = read_netlist(netlist)
        self.driver = {}
        self.registers = {}
        self.functions = {}
        for name, (cell, pins) in self.instances.items():
            inputs, functions = library.get(cell, (set(), {}))
            compiled = {pin: text and compile_function(text, inputs) for pin, text in functions.items()}
            self.functions[name] = compiled
            if cell.startswith(("DFF", "SDF")):
                self.registers[name] = pins.get("D")
            for pin, net in pins.items():
                if pin in functions:
                    self.driver[net] = (name, pin)
        self.values = {}
        self.cones = {}

    def leaf_key(self, net):
        if net in self.inputs:
            return "port:" + net
        if net not in self.driver:
            return "open:" + net
        name, pin = self.driver[net]
        if self.functions[name].get(pin) is None:
            return f"cell:{name}/{pin}"
        return None

    def value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                self.cones[current] = frozenset()
                stack.pop()
                continue
            name, pin = self.driver[current]
            pins = self.instances[name][1]
            inputs = [source for other, source in pins.items() if other not in self.functions[name]]
            pending = [source for source in inputs if source not in self.values and not source.startswith("1'")]
            if pending:
                stack.extend(pending)
                continue
            values = {other: self.value(source) for other, source in pins.items() if other not in self.functions[name]}
            self.values[current] = self.functions[name][pin](values, MASK)
            cone = {name}
            for source in inputs:
                cone |= self.cones.get(source, frozenset())
            self.cones[current] = frozenset(cone)
            stack.pop()
        return self.values[net]


def group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))
    base = Design(args.base, library)
    changed = Design(args.changed, library)

    missing = sorted(set(base.registers) ^ set(changed.registers))
    if missing:
        print("registers in one netlist only: " + " ".join(missing))
        return 1
    unknown = sorted({cell for cell, _ in base.instances.values() if cell not in library}
                     | {cell for cell, _ in changed.instances.values() if cell not in library})
    if unknown:
        print("cells missing from the Liberty files: " + " ".join(unknown))
        return 1

    endpoints = [("register", name, base.registers[name], changed.registers[name]) for name in sorted(base.registers)]
    endpoints += [("output", net, net, net) for net in sorted(base.outputs)]
    differing = defaultdict(list)
    for kind, name, base_net, changed_net in endpoints:
        if base.value(base_net) != changed.value(changed_net):
            differing[group(name)].append((kind, name, base_net, changed_net))

    print(f"cells: base {len(base.instances)}, changed {len(changed.instances)}")
    print(f"endpoints compared: {len(endpoints)}, patterns: {PATTERNS}")
    print(f"endpoints whose function differs: {sum(len(items) for items in differing.values())}")
    print("group  endpoints  base cone cells  changed cone cells")
    for name, items in sorted(differing.items()):
        base_cone = set().union(*(base.cones[item[2]] for item in items))
        changed_cone = set().union(*(changed.cones[item[3]] for item in items))
        indices = sorted(int(index) for item in items for index in re.findall(r"\[(\d+)\]", item[1])[-1:])
        bits = " ".join(str(index) for index in indices) or "-"
        print(f"{name}  {len(items)} ({bits})  {len(base_cone)}  {len(changed_cone)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
