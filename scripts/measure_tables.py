import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SEGMENTS = ["trunk", "tap", "branch", "tree", "clk_delay", "gate", "leaf", "wire"]
MOUTH = re.compile(r"^g_mouth\\?\[(\d)\\?\]\.u_mouth\.")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"measure tables: {path} is missing or empty")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    if not rows:
        sys.exit(f"measure tables: {path} has a header and no rows")
    return rows


def spread(values):
    return max(values) - min(values) if values else 0.0


# CLOCK SEGMENTS
# Each stage falls in one segment by its name and cell: the trunk and its taps, the branch driver
# and delay stages below a tap, the tree builder's buffers, a partition pin's delay buffers, the
# gate, and every buffer below a gate (or the last buffer of a free register, its leaf). A segment's
# delay runs from the output of the segment before to its own last output, wire included.
def segment_of(name, cell, gated):
    if name.startswith("clk_trunk_"):
        return "trunk"
    if re.fullmatch(r"clk_tap_\d+", name):
        return "tap"
    if re.fullmatch(r"clk_tap_\d+_(stage|delay)_\d+", name) or name.startswith("clk_texture_gates_buffer"):
        return "branch"
    if name.startswith("clk_delay_"):
        return "clk_delay"
    if cell.startswith("ICG"):
        return "gate"
    return "leaf" if gated else "tree"


def split(row):
    stages = [stage.rsplit(":", 2) for stage in row["stages"].split()]
    gate_index = max((index for index, (_n, cell, _t) in enumerate(stages) if cell.startswith("ICG")), default=None)
    segments = collections.OrderedDict((segment, [0.0, []]) for segment in SEGMENTS)
    previous = 0.0
    last_free_buffer = None
    if gate_index is None and row["kind"] == "flop":
        last_free_buffer = max((index for index, (name, cell, _t) in enumerate(stages)
                                if segment_of(name, cell, False) == "tree"), default=None)
    for index, (name, cell, time) in enumerate(stages):
        if not time:
            continue
        segment = segment_of(name, cell, gate_index is not None and index > gate_index)
        if index == last_free_buffer:
            segment = "leaf"
        segments[segment][0] += float(time) - previous
        segments[segment][1].append(cell)
        previous = float(time)
    segments["wire"][0] = float(row["late_ps"]) - previous
    return segments


def group_lines(label, rows):
    late = [float(row["late_ps"]) for row in rows if row["late_ps"]]
    slews = [float(row["slew_ps"]) for row in rows if row["slew_ps"]]
    parts = [split(row) for row in rows if row["late_ps"]]
    figures = []
    for segment in SEGMENTS:
        delays = [part[segment][0] for part in parts if part[segment][1] or segment == "wire"]
        if not delays:
            continue
        stage_counts = collections.Counter(len(part[segment][1]) for part in parts if part[segment][1])
        cells = collections.Counter(cell for part in parts for cell in part[segment][1])
        cell_text = ", ".join(f"{re.sub('_ASAP7_75t_', ' ', cell)} {count}" for cell, count in cells.most_common(3))
        stage_text = "/".join(str(count) for count in sorted(stage_counts))
        figures.append(f"    {segment:9s} {statistics.mean(delays):7.1f} ps  spread {spread(delays):5.1f}  "
                       f"stages {stage_text or '-':5s} {cell_text}")
    head = (f"  {label}: {len(late)} sinks, arrival mean {statistics.mean(late):.1f} ps, spread {spread(late):.1f} ps, "
            f"edge at the sinks mean {statistics.mean(slews):.1f} ps, worst {max(slews):.1f} ps")
    return [head] + figures


def clock(arguments):
    folder = Path(arguments.dir)
    for corner, label in CORNERS.items():
        bank = read_table(folder / f"bank_clock_{corner}.tsv")
        top = read_table(folder / f"top_clock_{corner}.tsv")
        bank_flops = [row for row in bank if row["kind"] == "flop"]
        bank_mean = statistics.mean(float(row["late_ps"]) for row in bank_flops if row["late_ps"])
        print(f"{label} ({corner})")
        print("\n".join(group_lines("partition, pin to flop, every flop", bank_flops)))
        gated = [row for row in bank_flops if "ICG" in row["stages"]]
        free = [row for row in bank_flops if "ICG" not in row["stages"]]
        print("\n".join(group_lines("partition, gated flops", gated)))
        print("\n".join(group_lines("partition, free flops", free)))
        pins = [row for row in top if row["kind"] == "partition"]
        for pin in sorted(pins, key=lambda row: row["sink"]):
            print("\n".join(group_lines(f"top, {pin['sink']}/clk", [pin])))
        for bank_index in range(8):
            mouth = [row for row in top if row["kind"] == "flop" and (m := MOUTH.match(row["sink"]))
                     and int(m.group(1)) == bank_index]
            if not mouth:
                continue
            pin = next(row for row in pins if row["sink"] == f"u_bank{bank_index}")
            center = float(pin["late_ps"]) + bank_mean
            offsets = [float(row["late_ps"]) - center for row in mouth]
            taps = collections.Counter(next((s.split(":")[0] for s in row["stages"].split() if re.match(r"clk_tap_\d+:", s)), "none")
                                       for row in mouth)
            print("\n".join(group_lines(f"top, g_mouth[{bank_index}] registers", mouth)))
            print(f"    against u_bank{bank_index}'s mean arrival {center:.1f} ps (pin {float(pin['late_ps']):.1f} + "
                  f"partition mean {bank_mean:.1f}): {statistics.mean(offsets):+.1f} ps mean, {min(offsets):+.1f} to "
                  f"{max(offsets):+.1f} ps; taps {dict(taps)}")
        print()


# WORST SETUP PATHS
def base(name):
    return re.sub(r"\$_[A-Z0-9_]+_(?=/|$)", "", plain(name))


def launch_and_data(row, input_delay):
    """Launch clock and data delay of a path; a port's launch is its reference register's clock."""
    if row["launch_clock_ps"]:
        return float(row["launch_clock_ps"]), float(row["data_ps"])
    launch = float(row["start_arrival_ps"]) - input_delay
    return launch, float(row["arrival_ps"]) - launch - input_delay


def setup(arguments):
    folder = Path(arguments.dir)
    new = read_table(folder / "bank_setup.tsv")
    old = {base(row["endpoint"]): row for row in read_table(folder / "bank_setup_old.tsv") if row.get("slack_ps")}
    print(f"{'endpoint':40s}{'startpoint':30s}{'slack':>7s}{'launch':>8s}{'data':>7s}{'hold':>9s}{'capture':>8s}  "
          f"{'gates (launch/capture)':30s}| 1.1: {'slack':>6s}{'launch':>8s}{'data':>7s}{'hold':>9s}{'capture':>8s}")
    moves = collections.defaultdict(list)
    for row in new:
        previous = old.get(base(row["endpoint"]))
        launch, data = launch_and_data(row, arguments.input_delay)
        gates = f"{row['launch_gate'] or 'free'}/{row['capture_gate'] or 'free'}"
        line = (f"{plain(row['endpoint'])[:39]:40s}{plain(row['startpoint'])[:29]:30s}{float(row['slack_ps']):7.1f}"
                f"{launch:8.1f}{data:7.1f}{row['hold_buffers']:>3s}/{float(row['hold_buffer_ps']):5.1f}"
                f"{float(row['capture_clock_ps']):8.1f}  {plain(gates)[:29]:30s}")
        if previous:
            old_launch, old_data = launch_and_data(previous, arguments.input_delay)
            line += (f"|      {float(previous['slack_ps']):6.1f}{old_launch:8.1f}{old_data:7.1f}"
                     f"{previous['hold_buffers']:>3s}/{float(previous['hold_buffer_ps']):5.1f}"
                     f"{float(previous['capture_clock_ps']):8.1f}")
            moves["slack"].append(float(row["slack_ps"]) - float(previous["slack_ps"]))
            moves["launch clock"].append(launch - old_launch)
            moves["capture clock"].append(float(row["capture_clock_ps"]) - float(previous["capture_clock_ps"]))
            moves["data delay"].append(data - old_data)
            moves["hold buffer delay"].append(float(row["hold_buffer_ps"]) - float(previous["hold_buffer_ps"]))
        else:
            line += "| not found in 1.1"
        print(line)
    print()
    for key, values in moves.items():
        print(f"1.2 against 1.1, {key}: mean {statistics.mean(values):+.1f} ps, from {min(values):+.1f} to "
              f"{max(values):+.1f} ps over {len(values)} endpoints")
    gated_launch = sum(1 for row in new if row["launch_gate"])
    gated_capture = sum(1 for row in new if row["capture_gate"])
    ports = sum(1 for row in new if not row["launch_clock_ps"])
    print(f"launch from an input port {ports} of {len(new)} (launch clock is the reference register's, input delay "
          f"{arguments.input_delay:.0f} ps taken off), launch behind a gate {gated_launch}, capture behind a gate {gated_capture}")


# FLOW AGAINST SIGN-OFF HOLD SLACK
def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def margin(arguments):
    folder = Path(arguments.dir)
    for entry in arguments.signoff:
        level, path = entry.split("=", 1)
        prefix = "bank" if level == "rop_bank" else "top"
        flow = {plain(row["endpoint"]): float(row["slack_ps"]) for row in read_table(folder / f"{prefix}_hold_fast.tsv")
                if row.get("slack_ps")}
        signoff = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("slack\tmin"):
                    fields = line.rstrip("\n").split("\t")
                    signoff[fields[5]] = float(fields[4]) * 1000.0
        if not signoff:
            sys.exit(f"measure tables: no hold slack in {path}")
        both = sorted(set(flow) & set(signoff))
        differences = [flow[name] - signoff[name] for name in both]
        worst_names = sorted(signoff, key=signoff.get)[:arguments.worst]
        worst = [flow[name] - signoff[name] for name in worst_names if name in flow]
        print(f"{level}: flow {len(flow)} endpoints ({prefix}_hold_fast.tsv), sign-off {len(signoff)} ({path}), both {len(both)}")
        for label, values in (("all endpoints in both", differences), (f"sign-off's worst {arguments.worst}", worst)):
            if not values:
                print(f"  {label}: none")
                continue
            print(f"  {label}: flow minus sign-off, largest {max(values):+.2f} ps, 95th percentile {percentile(values, 0.95):+.2f}, "
                  f"mean {statistics.mean(values):+.2f}, smallest {min(values):+.2f} ps")
        print(f"  worst hold slack: flow {min(flow.values()):.2f} ps, sign-off {min(signoff.values()):.2f} ps")


# HOLD REPAIR AFTER ROUTING
def repair(arguments):
    folder = Path(arguments.dir)
    cells = {}
    with open(folder / "repair_endpoints.cells.tsv") as handle:
        for line in handle:
            endpoint, count, text = line.rstrip("\n").split("\t")
            cells[endpoint] = (int(count), text)
    tables = {}
    for when in ("before", "after"):
        for row in read_table(folder / f"repair_{when}.tsv"):
            if row.get("slack_ps"):
                tables[(when, row["side"], row["corner"], plain(row["endpoint"]))] = float(row["slack_ps"])
    corners = ["slow", "typical", "fast"]
    print(f"{'endpoint':52s}{'buffers':>8s}  hold before SS/TT/FF      hold after SS/TT/FF      setup after SS  cells")
    missing_before = 0
    under_margin = 0
    for endpoint, (count, text) in sorted(cells.items(), key=lambda item: -item[1][0]):
        before = [tables.get(("before", "min", corner, endpoint)) for corner in corners]
        after = [tables.get(("after", "min", corner, endpoint)) for corner in corners]
        setup_after = tables.get(("after", "max", "slow", endpoint))
        shown = lambda values: "/".join("-" if value is None else f"{value:.1f}" for value in values)
        known = [value for value in before if value is not None]
        missing_before += bool(known) and min(known) < 0.0
        under_margin += bool(known) and min(known) < 10.0
        print(f"{endpoint[:51]:52s}{count:8d}  {shown(before):24s}  {shown(after):24s}  "
              f"{'-' if setup_after is None else f'{setup_after:.1f}':>8s}  {text}")
    total = sum(count for count, _text in cells.values())

    # By the taps at the two ends, with the slack at FF before the repair and what the repair added there.
    taps = {}
    for row in read_table(folder / "top_clock_fast.tsv"):
        found = [stage.split(":")[0] for stage in row["stages"].split()
                 if re.match(r"(clk_tap_\d+|clk_texture_gates_buffer):", stage)]
        taps[plain(row["sink"])] = found[-1] if found else "none"
    starts = {plain(row["endpoint"]): plain(row["startpoint"]) for row in read_table(folder / "repair_before.tsv")
              if row.get("startpoint") and row["side"] == "min" and row["corner"] == "fast"}
    groups = collections.defaultdict(list)
    for endpoint, (count, _text) in cells.items():
        start = starts.get(endpoint, "")
        start_tap = taps.get(start.rsplit("/", 1)[0], "port or partition") if "/" in start else "port or partition"
        end_tap = taps.get(endpoint.rsplit("/", 1)[0], "none")
        before = tables.get(("before", "min", "fast", endpoint))
        after = tables.get(("after", "min", "fast", endpoint))
        groups[(start_tap, end_tap)].append((count, before, after))
    print()
    print(f"{'launch tap':26s}{'capture tap':26s}{'endpoints':>10s}{'buffers':>9s}{'FF before':>11s}{'FF after':>10s}  (medians, ps)")
    for key, entries in sorted(groups.items(), key=lambda item: -sum(entry[0] for entry in item[1])):
        befores = [entry[1] for entry in entries if entry[1] is not None]
        afters = [entry[2] for entry in entries if entry[2] is not None]
        print(f"{key[0]:26s}{key[1]:26s}{len(entries):10d}{sum(entry[0] for entry in entries):9d}"
              f"{statistics.median(befores) if befores else float('nan'):11.1f}{statistics.median(afters) if afters else float('nan'):10.1f}")
    print()
    print(f"{len(cells)} endpoints below {total} post-route repair hold buffers; {missing_before} missed hold (below 0 ps) before the repair "
          f"at some corner, {under_margin} stood below the flow's 10 ps margin")


def main():
    parser = argparse.ArgumentParser(description="Tables of the measurement sessions.")
    parser.add_argument("table", choices=["clock", "setup", "margin", "repair"])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sta.tsv of the sign-off at FF")
    parser.add_argument("--worst", type=int, default=100)
    parser.add_argument("--input-delay", type=float, default=600.0, help="the budgets' input delay at SS, ps")
    arguments = parser.parse_args()
    {"clock": clock, "setup": setup, "margin": margin, "repair": repair}[arguments.table](arguments)


if __name__ == "__main__":
    main()
