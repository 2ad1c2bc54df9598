import argparse
import collections
import re
import sys
from pathlib import Path

from hold_buffers import Netlist, is_hold_buffer

STAGE_NAMES = {
    "3_place": "placement",
    "4_cts": "after the tree",
    "5_1_grt": "global route",
    "5_3_fillcell": "detailed route",
    "5_route": "post-route repair",
}
CLASSES = ["same leaf", "leaves of one gate", "leaves of one tap", "two taps", "partition port", "top port",
           "not found"]
TAP = re.compile(r"^(clk_tap_\d+|clk_texture_gates_buffer)$")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_instances(path):
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t")[:2] for line in handle if "\t" in line)


# CLOCK OF EACH SINK
# Leaf driver, gate and tap from the clock table, whose stages run from the port to the sink.
def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            names = [stage.split(":") for stage in fields[6].split()] if len(fields) > 6 else []
            gate = next((name for name, cell, _time in names if cell.startswith("ICG")), None)
            tap = next((name for name, _cell, _time in reversed(names) if TAP.match(name)), None)
            leaf = names[-1][0] if names else None
            clocks[plain(fields[0])] = (leaf, gate, tap)
    return clocks


# Worst hold path's startpoint of each endpoint, from the sign-off's table at FF.
def read_startpoints(path):
    starts = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmin"):
                continue
            fields = line.rstrip("\n").split("\t")
            starts[fields[5]] = (fields[6], float(fields[4]) * 1000.0)
    return starts


def relation(start_clock, end_clock):
    start_leaf, start_gate, start_tap = start_clock
    end_leaf, end_gate, end_tap = end_clock
    if start_leaf == end_leaf:
        return "same leaf"
    if start_gate and start_gate == end_gate:
        return "leaves of one gate"
    if start_tap == end_tap:
        return "leaves of one tap"
    return "two taps"


# LOADS OF A CHAIN
# The first register pins or ports reached from a chain of hold buffers, through logic if need be.
def chain(netlist, first, pattern):
    members = []
    ends = []
    pending = [first]
    while pending:
        current = pending.pop()
        members.append(current)
        for load, pin in netlist.loads.get(netlist.pins[current].get("Y"), []):
            if is_hold_buffer(load, pattern):
                pending.append(load)
            else:
                ends.append((load, pin))
    found = []
    frontier = ends
    for _depth in range(8):
        following = []
        for load, pin in frontier:
            cell = netlist.cells.get(load, "")
            if cell.startswith(("SDF", "DFF", "ICG", "fake")) or load not in netlist.pins:
                found.append((load, pin))
                continue
            output = next((net for name, net in netlist.pins[load].items() if name in ("Y", "CON", "SN")), None)
            following.extend(netlist.loads.get(output, []))
        if found or not following:
            break
        frontier = following
    return members, found


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by the stage that added them and by the clocks of their path.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--dir", required=True, help="folder of the instance lists and clock tables")
    parser.add_argument("--prefix", required=True, help="bank or top")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off's timing table at FF, for startpoints")
    parser.add_argument("--pattern", default=r"(eco_|repair_)?hold\d+",
                        help="instance names of the hold buffers: the repair's after the tree and after routing")
    parser.add_argument("--repair-endpoints", help="file to write the endpoints below the post-route repair's buffers to")
    arguments = parser.parse_args()

    folder = Path(arguments.dir)
    pattern = re.compile(arguments.pattern)
    with open(arguments.netlist) as handle:
        netlist = Netlist(handle.read())
    if not netlist.cells:
        sys.exit(f"hold classes: no cells read from {arguments.netlist}")

    # STAGE OF EACH BUFFER
    stage_of = {}
    counts = {}
    for stage in arguments.stages.split():
        names = read_instances(folder / f"{arguments.prefix}_cells_{stage}.tsv")
        holds = {name for name in names if pattern.fullmatch(plain(name))}
        counts[stage] = len(holds)
        for name in holds:
            stage_of.setdefault(name, stage)
    clocks = read_clocks(folder / f"{arguments.prefix}_clock_fast.tsv")
    starts = read_startpoints(arguments.signoff)

    # CLASS OF EACH CHAIN
    table = collections.Counter()
    buffer_table = collections.Counter()
    repair_cells = collections.defaultdict(list)
    for name in netlist.cells:
        if not is_hold_buffer(plain(name), pattern):
            continue
        source, _pin = netlist.driver(netlist.pins[name].get("A"))
        if source is not None and is_hold_buffer(plain(source), pattern):
            continue
        members, ends = chain(netlist, name, pattern)
        load, pin = ends[0] if ends else (None, None)
        endpoint = f"{plain(load)}/{pin}" if load else None
        kind = "scan" if pin == "SI" else "functional"
        if endpoint is None:
            group = "not found"
        elif plain(load) not in clocks:
            group = "partition port" if netlist.cells.get(load, "").startswith("rop_bank") else "not found"
        else:
            start = starts.get(endpoint, (None, None))[0]
            start_cell = start.rsplit("/", 1)[0] if start and "/" in start else start
            if start is None:
                group = "not found"
            elif "/" not in start:
                group = "top port"
            elif netlist.cells.get(start_cell, "").startswith("rop_bank"):
                group = "partition port"
            elif start_cell in clocks:
                group = relation(clocks[start_cell], clocks[plain(load)])
            else:
                group = "not found"
        for member in members:
            stage = STAGE_NAMES.get(stage_of.get(plain(member), ""), "final only")
            table[(stage, kind, group)] += 1
            buffer_table[(kind, group)] += 1
            if stage == "post-route repair" and endpoint:
                repair_cells[endpoint].append(netlist.cells[member])

    total = sum(table.values())
    spares = sum(plain(name).startswith("spare_") for name in netlist.cells)
    print(f"{arguments.level}: {total} hold buffers in {arguments.netlist}, {spares} spare cells apart")
    print("by stage (instances present in each database): " +
          ", ".join(f"{STAGE_NAMES[stage]} {counts[stage]}" for stage in arguments.stages.split()))
    stages = [STAGE_NAMES[stage] for stage in arguments.stages.split() if STAGE_NAMES[stage] != "detailed route"]
    print()
    print(f"{'clocks at the two ends':22s}{'kind':>12s}" + "".join(f"{stage:>16s}" for stage in stages) + f"{'all':>8s}")
    for group in CLASSES:
        for kind in ("scan", "functional"):
            row = [table[(stage, kind, group)] for stage in stages]
            if sum(row) == 0:
                continue
            print(f"{group:22s}{kind:>12s}" + "".join(f"{value:16d}" for value in row) + f"{sum(row):8d}")
    print(f"{'all':22s}{'':>12s}" + "".join(f"{sum(v for k, v in table.items() if k[0] == stage):16d}" for stage in stages)
          + f"{total:8d}")

    if arguments.repair_endpoints:
        with open(arguments.repair_endpoints, "w") as handle:
            for endpoint in sorted(repair_cells):
                handle.write(endpoint.replace("[", "\\[").replace("]", "\\]") + "\n")
        with open(Path(arguments.repair_endpoints).with_suffix(".cells.tsv"), "w") as handle:
            for endpoint, cells in sorted(repair_cells.items(), key=lambda item: -len(item[1])):
                handle.write(f"{endpoint}\t{len(cells)}\t" +
                             ", ".join(f"{count} {cell}" for cell, count in collections.Counter(cells).most_common()) + "\n")
    if total == 0:
        sys.exit("hold classes: no hold buffer found")


if __name__ == "__main__":
    main()
