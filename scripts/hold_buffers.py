import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "inout", "wire"}
RELATIONS = ["same leaf", "same gate", "both free", "two gates", "gate and free"]


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if not net:
                    continue
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def driver(self, net):
        return self.drivers.get(net, (None, None))

    # CLOCK OF A REGISTER
    # The leaf net at its clock pin, and the clock gate above it, if any, through buffers and inverters.
    def clock_of(self, instance):
        leaf = self.pins[instance].get("CLK")
        net = leaf
        for _ in range(64):
            source, _pin = self.driver(net)
            if source is None:
                return leaf, None
            cell = self.cells[source]
            if cell.startswith("ICG"):
                return leaf, source
            if "BUF" not in cell and "INV" not in cell:
                return leaf, None
            net = self.pins[source].get("A")
        return leaf, None


def is_hold_buffer(name, pattern):
    return name is not None and pattern.fullmatch(name) is not None


def endpoint_kinds(netlist, pattern):
    chains = collections.Counter()
    buffers = collections.Counter()
    for name in netlist.cells:
        if not is_hold_buffer(name, pattern):
            continue
        source, _pin = netlist.driver(netlist.pins[name].get("A"))
        if is_hold_buffer(source, pattern):
            continue
        size = 0
        kinds = set()
        pending = [name]
        while pending:
            current = pending.pop()
            size += 1
            for load, pin in netlist.loads.get(netlist.pins[current].get("Y"), []):
                if is_hold_buffer(load, pattern):
                    pending.append(load)
                elif pin in ("SI", "D"):
                    kinds.add(pin)
                else:
                    kinds.add("other")
        key = " and ".join(sorted(kinds)) or "ports only"
        chains[key] += 1
        buffers[key] += size
    return chains, buffers


def scan_hops(netlist, pattern):
    hops = collections.Counter()
    buffered = collections.Counter()
    buffers = collections.Counter()
    for name, cell in netlist.cells.items():
        if not cell.startswith("SDF") or "SI" not in netlist.pins[name]:
            continue
        net = netlist.pins[name]["SI"]
        count = 0
        source, pin = netlist.driver(net)
        while is_hold_buffer(source, pattern):
            count += 1
            source, pin = netlist.driver(netlist.pins[source].get("A"))
        if source is None or not netlist.cells[source].startswith("SDF") or pin not in ("Q", "QN"):
            continue
        launch_leaf, launch_gate = netlist.clock_of(source)
        capture_leaf, capture_gate = netlist.clock_of(name)
        if launch_leaf == capture_leaf:
            relation = "same leaf"
        elif launch_gate == capture_gate:
            relation = "same gate" if launch_gate else "both free"
        elif launch_gate and capture_gate:
            relation = "two gates"
        else:
            relation = "gate and free"
        hops[relation] += 1
        buffered[relation] += count > 0
        buffers[relation] += count
    return hops, buffered, buffers


def main():
    parser = argparse.ArgumentParser(description="Count a routed netlist's hold buffers by what they delay.")
    parser.add_argument("netlist")
    parser.add_argument("--pattern", default=r"(eco_|repair_)?hold\d+",
                        help="instance names of the hold buffers: the repair's after the tree and after routing")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())
    pattern = re.compile(arguments.pattern)
    total = sum(is_hold_buffer(name, pattern) for name in netlist.cells)
    flops = sum(cell.startswith("SDF") for cell in netlist.cells.values())
    if not netlist.cells or not flops:
        sys.exit(f"hold buffers: no cells or no scan flops read from {arguments.netlist}")

    spares = sum(name.lstrip("\\").startswith("spare_") for name in netlist.cells)
    print(f"{arguments.netlist}: {len(netlist.cells) - spares} instances and {spares} spare cells apart, "
          f"{flops} scan flops, {total} hold buffers")
    print()
    chains, buffers = endpoint_kinds(netlist, pattern)
    print(f"{'loads of the chain':24s}{'chains':>8s}{'buffers':>9s}")
    for key, count in buffers.most_common():
        print(f"{key:24s}{chains[key]:8d}{count:9d}")
    print()
    hops, buffered, hop_buffers = scan_hops(netlist, pattern)
    print(f"{'scan hop, clocks':24s}{'hops':>8s}{'buffered':>10s}{'buffers':>9s}")
    for relation in RELATIONS:
        print(f"{relation:24s}{hops[relation]:8d}{buffered[relation]:10d}{hop_buffers[relation]:9d}")
    if sum(hops.values()) == 0:
        sys.exit("hold buffers: no scan hop from one flop to the next was found")


if __name__ == "__main__":
    main()
