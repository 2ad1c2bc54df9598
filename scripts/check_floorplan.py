#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
# The partition's core is sized for 54% at the floorplan, one grid step under it after snapping.
# Clock gates took the enable multiplexers out of the netlist, which now fills 46 to 48% of the
# same core. Placement adds buffers, and past 65% ASAP7 blocks lose time in legalization. The
# top's rows keep a third free for the clock tree and the hold buffers that follow placement.
PARTITION_UTILIZATION = 0.54
PARTITION_UTILIZATION_BAND = (0.45, 0.65)
TOP_ROW_UTILIZATION_MAX = 0.67
CHANNEL_MAX_UM = 12.0
MAX_ROUTING_LAYER = {"top": "M7", "partition": "M6"}
# Spare cells stay a few percent of a level's cells, since the top's spine is crowded.
SPARE_SHARE_MAX = 0.05
TOP_CHAINS = 4
PARTITION_CHAINS = 4
BANKS = 8

TOP_PIN_EDGES = [
    ("frag_", "west"), ("ret_", "west"), ("scan_", "west"), ("clk", "west"), ("rst_n", "west"),
    ("wb_", "east"), ("load_", "east"), ("tex_in_", "south"), ("tex_out_", "north"),
]

ORIENT_ALIASES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270",
                  "FE": "MX90", "FW": "MY90"}


class InputError(Exception):
    pass


# INPUTS
def read_config(path):
    if not path.is_file():
        raise InputError(f"flow settings {path} not found")
    settings = {}
    pattern = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    if name not in settings or not settings[name]:
        raise InputError(f"the flow settings lack {name}")
    return settings[name]


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"LEF {path} not found")
        site, master, pin = None, None, None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if master is None and words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif master is None and site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif master is None and site and words[:2] == ["END", site]:
                site = None
            elif words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
            elif master is None:
                continue
            elif pin is None and words[0] == "CLASS":
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif pin is None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[:2] == ["END", pin["name"]]:
                master["pins"][pin["name"]] = pin
                pin = None
            elif pin is None and words[:2] == ["END", master["name"]]:
                masters[master["name"]] = master
                master = None
    return masters, sites


def read_def(path):
    if not path.is_file():
        raise InputError(f"DEF {path} not found")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "components": {}, "pins": {},
              "rows": [], "nets": {}, "wire_layers": set()}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layout["components"][unescape(name)] = {
            "master": master,
            "placed": place is not None,
            "fixed": place is not None and place.group(1) == "FIXED",
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orient": ORIENT_ALIASES.get(place.group(4), place.group(4)) if place else "",
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no PINS")
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = unescape(block.split()[0])
        use = re.search(r"\+ USE (\S+)", block)
        direction = re.search(r"\+ DIRECTION (\S+)", block)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "x": None, "y": None,
               "direction": direction.group(1).lower() if direction else ""}
        if layer and place:
            pin["layer"] = layer.group(1)
            pin["x"] = int(place.group(2)) / scale
            pin["y"] = int(place.group(3)) / scale
        layout["pins"][name] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path} has no NETS")
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = unescape(head.split()[0])
        layout["nets"][name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", "+ ROUTED" + routing) if routing else [])
    return layout


def unescape(name):
    return name.replace("\\", "")


# GEOMETRY
def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None or master["size"] is None:
        raise InputError(f"no LEF size for {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else "inside"


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


# CHECKS
class Report:
    def __init__(self):
        self.misses = 0

    def target(self, name, goal, measured, ok):
        print(f"{'ok  ' if ok else 'MISS'} {name:<34} target {goal:<30} measured {measured}")
        if not ok:
            self.misses += 1


def is_standard_cell(master):
    return master is not None and (master["class"].startswith("CORE") or master["class"].startswith("ENDCAP"))


def check_common(report, level, layout, masters, settings):
    unplaced = [n for n, c in layout["components"].items() if not c["placed"]]
    report.target("every instance placed", "0 unplaced", len(unplaced), not unplaced)

    missing = sorted({c["master"] for c in layout["components"].values() if c["master"] not in masters})
    if missing:
        raise InputError(f"no LEF for {', '.join(missing[:5])}")

    layer = setting(settings, "MAX_ROUTING_LAYER")
    report.target("MAX_ROUTING_LAYER", MAX_ROUTING_LAYER[level], layer, layer == MAX_ROUTING_LAYER[level])
    limit = layer_number(MAX_ROUTING_LAYER[level])
    high_pins = [n for n, p in layout["pins"].items()
                 if p["use"] not in ("POWER", "GROUND") and layer_number(p["layer"]) > limit]
    high_wires = sorted(w for w in layout["wire_layers"] if layer_number(w) > limit)
    report.target("signal pins and wires up to it", f"none above {MAX_ROUTING_LAYER[level]}",
                  f"{len(high_pins)} pins, wires on {high_wires or 'no higher layer'}",
                  not high_pins and not high_wires)

    unplaced_pins = [n for n, p in layout["pins"].items() if p["use"] not in ("POWER", "GROUND") and p["x"] is None]
    report.target("every signal pin placed", "0 unplaced", len(unplaced_pins), not unplaced_pins)


def check_halos(report, layout, masters, settings, blocks):
    halo_x = float(setting(settings, "MACRO_ROWS_HALO_X"))
    halo_y = float(setting(settings, "MACRO_ROWS_HALO_Y"))
    zones = [grow(box_of(layout["components"][name], masters), halo_x, halo_y) for name in blocks]
    intruders = []
    for name, component in layout["components"].items():
        if is_standard_cell(masters[component["master"]]) and component["placed"]:
            box = box_of(component, masters)
            if any(overlaps(box, zone) for zone in zones):
                intruders.append(name)
    report.target("cells outside macros and halos", f"0 within {halo_x} x {halo_y} um", len(intruders), not intruders)


# SPARE CELLS
SPARE_GROUP = re.compile(r"^(spare_\d+)_")
TIES = {"TIEHIx1_ASAP7_75t_L": "H", "TIELOx1_ASAP7_75t_L": "L"}


def spare_groups(layout):
    groups = {}
    for name in layout["components"]:
        match = SPARE_GROUP.match(name)
        if name.startswith("spare_") and not match:
            raise InputError(f"spare cell {name} names no group")
        if match:
            groups.setdefault(match.group(1), []).append(name)
    return groups


def spare_faults(layout, masters):
    """Each spare cell's faults: not FIXED, not LVT, a register, an input on no tie cell of its
    own group, or an output that drives anything. Returns {instance: [fault, ...]}."""
    pins = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            pins.setdefault(owner, {})[pin] = net
    faults = {}
    for group, names in spare_groups(layout).items():
        tie_nets = {pins.get(name, {}).get(TIES[layout["components"][name]["master"]])
                    for name in names if layout["components"][name]["master"] in TIES}
        tie_nets.discard(None)
        for name in names:
            component = layout["components"][name]
            master = masters.get(component["master"])
            if master is None:
                raise InputError(f"no LEF for {component['master']}")
            found = []
            if not component["fixed"]:
                found.append("not FIXED")
            if not component["master"].endswith("_ASAP7_75t_L"):
                found.append("not LVT")
            if re.match(r"(S?DF|DHL|DLL|ICG)", component["master"]):
                found.append("a register or gate")
            for pin_name, pin in master["pins"].items():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                net = pins.get(name, {}).get(pin_name)
                if pin["direction"] == "INPUT" and net not in tie_nets:
                    found.append(f"{pin_name} on {net or 'no net'}, not a tie cell of {group}")
                if pin["direction"] == "OUTPUT" and net is not None:
                    loads = [(o, p) for o, p in layout["nets"][net] if (o, p) != (name, pin_name)]
                    if component["master"] not in TIES:
                        if loads:
                            found.append(f"{pin_name} drives {len(loads)} pins")
                    elif any(not SPARE_GROUP.match(o) or SPARE_GROUP.match(o).group(1) != group for o, _ in loads):
                        found.append(f"{pin_name} ties cells outside {group}")
            if found:
                faults[name] = found
    return faults


def spare_grid_misses(layout, masters, sites, pitch):
    """Groups whose centre lies more than a quarter pitch from a point of the grid, and grid
    points over rows with no group within that reach."""
    rows = layout["rows"]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] + sites[r[0]][1] for r in rows))
    columns = int((core[2] - core[0]) // pitch)
    lines = int((core[3] - core[1]) // pitch)
    x0 = core[0] + ((core[2] - core[0]) - (columns - 1) * pitch) / 2
    y0 = core[1] + ((core[3] - core[1]) - (lines - 1) * pitch) / 2
    reach = pitch / 4 + 0.06
    centres = {}
    for group, names in spare_groups(layout).items():
        boxes = [box_of(layout["components"][name], masters) for name in names]
        centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    points = [(x0 + i * pitch, y0 + j * pitch) for j in range(lines) for i in range(columns)]
    off = [g for g, (x, y) in centres.items()
           if not any(abs(x - px) <= reach and abs(y - py) <= reach for px, py in points)]
    empty = []
    for px, py in points:
        if not any(r[1] <= px < r[1] + r[3] and r[2] <= py < r[2] + sites[r[0]][1] for r in rows):
            continue
        if not any(abs(x - px) <= reach and abs(y - py) <= reach for x, y in centres.values()):
            empty.append((round(px, 2), round(py, 2)))
    return off, empty


def check_spares(report, layout, masters, sites, settings):
    groups = spare_groups(layout)
    mixes = {tuple(sorted(layout["components"][n]["master"] for n in names)) for names in groups.values()}
    spares = sum(len(names) for names in groups.values())
    cells = sum(1 for name, c in layout["components"].items()
                if is_standard_cell(masters[c["master"]]) and not name.startswith("spare_")
                and not re.match(r"(TAPCELL|FILLER|DECAP)", c["master"]))
    share = spares / cells if cells else 1.0
    report.target("spare groups, one kind", "at least one, one mix", f"{len(groups)} groups, {len(mixes)} mixes",
                  len(groups) > 0 and len(mixes) == 1)
    report.target("spare cells, apart from the cells", f"<= {SPARE_SHARE_MAX:.0%} of {cells}",
                  f"{spares} ({share:.1%})", share <= SPARE_SHARE_MAX)
    faults = spare_faults(layout, masters)
    shown = [f"{name}: {', '.join(found)}" for name, found in sorted(faults.items())[:3]]
    report.target("spares fixed, LVT, tied, unloaded", "0 faults", f"{len(faults)} {shown}", not faults)
    off, empty = spare_grid_misses(layout, masters, sites, float(setting(settings, "SPARE_PITCH")))
    report.target("spare groups on the grid", "every group at a point, every row point used",
                  f"{len(off)} off {off[:3]}, {len(empty)} points empty {empty[:3]}", not off and not empty)


def trace_chains(layout, masters, inputs):
    """Follows each scan input, or a partition's scan output given as instance/pin, through scan
    flops to a scan output or a partition's scan input. Returns {input: (flops, end)}."""
    loads, drivers = {}, {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = layout["components"].get(owner)
            if component is None:
                continue
            lef_pin = masters[component["master"]]["pins"].get(pin)
            if lef_pin is None:
                continue
            if lef_pin["direction"] == "OUTPUT":
                drivers.setdefault(owner, {})[pin] = net
            else:
                loads.setdefault(net, []).append((owner, pin))

    def output_net(owner):
        outputs = drivers.get(owner, {})
        return next(iter(outputs.values())) if len(outputs) == 1 else None

    def is_pass_through(owner):
        master = masters[layout["components"][owner]["master"]]
        signal = [p for p in master["pins"].values() if p["use"] not in ("POWER", "GROUND")]
        return (master["class"].startswith("CORE") and len(signal) == 2
                and sorted(p["direction"] for p in signal) == ["INPUT", "OUTPUT"])

    def next_in_chain(net):
        """The scan input, block pin or scan output that a net reaches through buffers."""
        queue, seen = [net], set()
        while queue:
            current = queue.pop(0)
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                if owner == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if owner == "PIN":
                    continue
                if pin == "SI":
                    return ("flop", owner)
                if masters[layout["components"][owner]["master"]]["class"] == "BLOCK" and pin.startswith("scan_in"):
                    return ("block", f"{owner}/{pin}")
                if is_pass_through(owner):
                    queue.append(output_net(owner))
        return (None, None)

    starts, start_net = set(inputs), {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            name = pin if owner == "PIN" else f"{owner}/{pin}"
            if name in starts:
                start_net[name] = net
    chains = {}
    for start in inputs:
        net, flops, end = start_net.get(start), [], None
        while end is None and len(flops) <= len(layout["components"]):
            kind, found = next_in_chain(net)
            if kind == "flop":
                flops.append(found)
                net = output_net(found)
            else:
                end = found
                break
        chains[start] = (flops, end)
    return chains


def check_scan(report, layout, masters, own_chains, bank_chains):
    inputs = sorted((p for p in layout["pins"] if p.startswith("scan_in[")), key=lambda p: int(p[8:-1]))
    expected = own_chains + bank_chains
    report.target("scan inputs", expected, len(inputs), len(inputs) == expected)
    chains = trace_chains(layout, masters, inputs[:own_chains])
    scan_flops = {n for n, c in layout["components"].items() if c["master"].startswith("SDF")}
    stitched = [c for c in chains.values() if c[1] is not None and c[1].startswith("scan_out")]
    report.target("own chains stitched to ports", own_chains, len(stitched), len(stitched) == own_chains)
    matched = all(end == f"scan_out[{start[8:-1]}]" for start, (_, end) in chains.items())
    report.target("chains end on their own scan_out", "scan_in[k] to scan_out[k]", "yes" if matched else "no", matched)
    lengths = sorted(len(flops) for flops, _ in chains.values())
    through = {}
    if bank_chains:
        # scan_in[own + 4k + j] feeds top flops in front of u_bank k's scan_in[j], whose scan_out[j]
        # comes back on scan_out[own + 4k + j].
        through = trace_chains(layout, masters, inputs[own_chains:])
        planned = {f"scan_in[{own_chains + index}]": f"u_bank{index // PARTITION_CHAINS}/scan_in[{index % PARTITION_CHAINS}]"
                   for index in range(bank_chains)}
        entered = [start for start, (_, end) in through.items() if end == planned[start]]
        report.target("partition chains enter their banks", f"{bank_chains} (scan_in[{own_chains}+4k+j])",
                      len(entered), len(entered) == bank_chains)
        outputs = [f"u_bank{index // PARTITION_CHAINS}/scan_out[{index % PARTITION_CHAINS}]" for index in range(bank_chains)]
        returns = trace_chains(layout, masters, outputs)
        returned = [start for index, start in enumerate(outputs)
                    if returns[start] == ([], f"scan_out[{own_chains + index}]")]
        report.target("partition chains return to ports", f"{bank_chains} (scan_out[{own_chains}+4k+j])",
                      len(returned), len(returned) == bank_chains)
        prefixes = sorted(len(flops) for flops, _ in through.values())
        report.target("top flops before partition chains", "at least 1 on each", f"{prefixes[0]} to {prefixes[-1]}",
                      prefixes[0] > 0)
    counted = [f for flops, _ in list(chains.values()) + list(through.values()) for f in flops]
    report.target("scan flops in exactly one chain", len(scan_flops),
                  f"{len(set(counted))} of {len(counted)} (own chains {lengths[0]} to {lengths[-1]})",
                  set(counted) == scan_flops and len(counted) == len(scan_flops))


def check_top(report, layout, masters, sites, settings):
    components = layout["components"]
    banks = {}
    for index in range(BANKS):
        name = f"u_bank{index}"
        if name not in components:
            raise InputError(f"{name} is not in the DEF")
        banks[index] = box_of(components[name], masters)

    wrong = [f"u_bank{i} {components[f'u_bank{i}']['orient']}" for i in range(BANKS)
             if components[f"u_bank{i}"]["orient"] != ("R0" if i < 4 else "MX")]
    report.target("partition orientation", "u_bank0-3 R0, u_bank4-7 MX", ", ".join(wrong) or "as planned", not wrong)

    stacked = all(abs(banks[i][0] - banks[i + 4][0]) < 1e-3 and banks[i][1] > banks[i + 4][3] for i in range(4))
    ordered = all(banks[i][2] < banks[i + 1][0] for i in range(3))
    report.target("bank k above bank k+4, 0 to 3 west to east", "yes", "yes" if stacked and ordered else "no",
                  stacked and ordered)

    channel_setting = float(setting(settings, "PARTITION_CHANNEL"))
    channels = [banks[i + 1][0] - banks[i][2] for i in range(3)] + [banks[i + 5][0] - banks[i + 4][2] for i in range(3)]
    report.target("PARTITION_CHANNEL", f"<= {CHANNEL_MAX_UM} um", channel_setting, channel_setting <= CHANNEL_MAX_UM)
    report.target("channels between partitions", f"<= {CHANNEL_MAX_UM} um",
                  f"{min(channels):.3f} to {max(channels):.3f} um", max(channels) <= CHANNEL_MAX_UM)

    spine_bottom = max(banks[i][3] for i in range(4, 8))
    spine_top = min(banks[i][1] for i in range(4))
    west_end = min(box[0] for box in banks.values())
    east_end = max(box[2] for box in banks.values())
    report.target("spine height", f"about {setting(settings, 'SPINE_HEIGHT')} um", f"{spine_top - spine_bottom:.3f} um",
                  abs(spine_top - spine_bottom - float(settings["SPINE_HEIGHT"])) < 1.0)

    check_halos(report, layout, masters, settings, [f"u_bank{i}" for i in range(BANKS)])
    outside = []
    for name, component in components.items():
        if not is_standard_cell(masters[component["master"]]):
            continue
        box = box_of(component, masters)
        if not (box[1] >= spine_bottom - 1e-6 and box[3] <= spine_top + 1e-6) \
                and not (box[2] <= west_end + 1e-6 or box[0] >= east_end - 1e-6):
            outside.append(name)
    report.target("cells only in spine and end regions", "0 elsewhere", len(outside), not outside)

    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in components.values() if is_standard_cell(masters[c["master"]]))
    row_area = sum(width * sites[site][1] for site, _, _, width in layout["rows"])
    if not row_area:
        raise InputError("the DEF has no rows")
    report.target("row utilization", f"<= {TOP_ROW_UTILIZATION_MAX:.0%}", f"{cell_area / row_area:.1%}",
                  cell_area / row_area <= TOP_ROW_UTILIZATION_MAX)

    die = layout["die"]
    misplaced = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        planned = next((edge for prefix, edge in TOP_PIN_EDGES if name.startswith(prefix)), None)
        if planned is None or edge_of(pin, die) != planned:
            misplaced.append(name)
    report.target("pin sides", "as planned", f"{len(misplaced)} off {misplaced[:3]}", not misplaced)

    for bus, bank, edge in (("tex_in_", 5, "south"), ("tex_out_", 1, "north")):
        xs = [p["x"] for n, p in layout["pins"].items() if n.startswith(bus) and p["x"] is not None]
        inside = bool(xs) and banks[bank][0] <= min(xs) and max(xs) <= banks[bank][2]
        span = f"{min(xs):.1f} to {max(xs):.1f} um" if xs else "no pins"
        report.target(f"{bus} pins over u_bank{bank}", f"within {banks[bank][0]:.1f} to {banks[bank][2]:.1f}", span, inside)

    check_texture(report, layout, masters, banks, spine_bottom, spine_top)
    check_scan(report, layout, masters, TOP_CHAINS, BANKS * 4)


def check_texture(report, layout, masters, banks, spine_bottom, spine_top):
    middle = (spine_bottom + spine_top) / 2
    stages = {1: set(), 2: set()}
    loads, driver_of = {}, {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            component = layout["components"][owner]
            lef_pin = masters[component["master"]]["pins"].get(pin, {})
            if lef_pin.get("direction") == "OUTPUT":
                driver_of[net] = owner
            elif lef_pin.get("direction") == "INPUT":
                loads.setdefault(net, []).append((owner, pin))
    output_of = {owner: net for net, owner in driver_of.items()}
    input_of = {}
    for net, entries in loads.items():
        for owner, pin in entries:
            input_of.setdefault(owner, []).append(net)

    def is_flop(owner):
        return re.match(r"(SDF|DFF)", layout["components"][owner]["master"]) is not None

    def is_pass(owner):
        master = masters[layout["components"][owner]["master"]]
        return re.match(r"(BUF|HB|INV)", master["name"]) is not None

    for net, connections in layout["nets"].items():
        ports = [pin for owner, pin in connections if owner == "PIN"]
        if any(p.startswith("tex_in_") for p in ports):
            # Stage 1 data sits behind one data select of the valid.
            hops = 1 if any(p.startswith("tex_in_data") for p in ports) else 0
            queue = [(net, hops)]
            while queue:
                current, left = queue.pop()
                for owner, pin in loads.get(current, []):
                    if is_flop(owner):
                        if pin == "D":
                            stages[1].add(owner)
                    elif owner in output_of and (is_pass(owner) or left > 0):
                        queue.append((output_of[owner], left if is_pass(owner) else left - 1))
        if any(p.startswith("tex_out_") for p in ports):
            current = net
            while current in driver_of:
                owner = driver_of[current]
                if is_flop(owner):
                    stages[2].add(owner)
                    break
                if not is_pass(owner) or len(input_of.get(owner, [])) != 1:
                    break
                current = input_of[owner][0]

    for stage, bank, low, high, half in ((1, 5, spine_bottom, middle, "south"), (2, 1, middle, spine_top, "north")):
        boxes = [box_of(layout["components"][n], masters) for n in stages[stage]]
        inside = [b for b in boxes if banks[bank][0] <= b[0] and b[2] <= banks[bank][2] and low <= b[1] and b[3] <= high]
        span = (f"{len(inside)} of {len(boxes)}, x {min(b[0] for b in boxes):.1f} to {max(b[2] for b in boxes):.1f}"
                if boxes else "none found")
        report.target(f"texture stage {stage} under u_bank{bank}", f"257 in the spine's {half} half", span,
                      len(boxes) == 257 and len(inside) == 257)


def check_partition(report, layout, masters, sites, settings):
    components = layout["components"]
    blocks = [n for n, c in components.items() if masters[c["master"]]["class"] == "BLOCK"]
    data = sorted(n for n in blocks if components[n]["master"] == "fakeregfile_128x64")
    log = [n for n in blocks if components[n]["master"] == "fakeregfile_64x64"]
    report.target("SRAMs", "two 128x64 data, one 64x64 log", f"{len(data)} data, {len(log)} log",
                  len(data) == 2 and len(log) == 1)

    # The fakeregfile pins lie on the macro's west edge in R0, so MY and R180 turn them east.
    def pin_side(name):
        return "east" if components[name]["orient"] in ("MY", "R180") else "west"

    if len(data) == 2:
        west, east = sorted(data, key=lambda n: components[n]["x"])
        facing = pin_side(west) == "east" and pin_side(east) == "west"
        report.target("data SRAMs face each other, pins inward", f"{west} east, {east} west",
                      f"{pin_side(west)}, {pin_side(east)}", facing)
    if log and data:
        west = min(data, key=lambda n: components[n]["x"])
        beside = pin_side(log[0]) == pin_side(west)
        report.target("log SRAM pin edge", f"as {west}", pin_side(log[0]), beside)

    utilization_setting = float(setting(settings, "BANK_UTILIZATION"))
    report.target("BANK_UTILIZATION", PARTITION_UTILIZATION, utilization_setting,
                  abs(utilization_setting - PARTITION_UTILIZATION) < 1e-6)
    rows = layout["rows"]
    if not rows:
        raise InputError("the DEF has no rows")
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[1] + r[3] for r in rows), max(r[2] + sites[r[0]][1] for r in rows))
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in components.values())
    utilization = area / ((core[2] - core[0]) * (core[3] - core[1]))
    low, high = PARTITION_UTILIZATION_BAND
    report.target("utilization (cells and SRAMs)", f"{low:.0%} to {high:.0%}", f"{utilization:.1%}",
                  low <= utilization <= high)

    check_halos(report, layout, masters, settings, blocks)

    die = layout["die"]
    misplaced = [n for n, p in layout["pins"].items()
                 if p["use"] not in ("POWER", "GROUND") and (edge_of(p, die) != "south" or p["layer"] != "M5")]
    report.target("pin sides", "all signal pins south on M5", f"{len(misplaced)} off {misplaced[:3]}", not misplaced)
    clock = layout["pins"].get("clk")
    middle = (die[0] + die[2]) / 2
    centred = clock is not None and clock["x"] is not None and abs(clock["x"] - middle) < 0.05 * (die[2] - die[0])
    report.target("clock pin at the middle", f"within 5% of x = {middle:.1f}",
                  f"x = {clock['x']:.1f}" if clock and clock["x"] is not None else "missing", centred)

    check_scan(report, layout, masters, PARTITION_CHAINS, 0)


# PIN PLAN
PIN_PLAN = Path(__file__).resolve().parents[1] / "doc" / "pin_plan.rst"
PIN_PLAN_TABLES = {"top": "Top ports", "partition": "Partition pins", "rows": "Partition rows"}
PIN_COLUMNS = ("Port", "Direction", "Side", "Layer", "From (um)", "To (um)")
ROW_COLUMNS = ("Instance", "Orientation", "Pin side")
TURNED_SIDES = {
    "R0": {},
    "MX": {"south": "north", "north": "south"},
    "MY": {"west": "east", "east": "west"},
    "R180": {"south": "north", "north": "south", "west": "east", "east": "west"},
}


def placed_side(side, orient):
    if orient not in TURNED_SIDES:
        raise InputError(f"the pin plan has no rule for a partition placed {orient}")
    return TURNED_SIDES[orient].get(side, side)


def pin_groups(layout):
    """Signal pins by bus and side, a bus split where its bits leave one unbroken run."""
    die = layout["die"]
    bits = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, -1)
        side = edge_of(pin, die)
        along = pin["y"] - die[1] if side in ("west", "east") else pin["x"] - die[0]
        bits.setdefault((base, side), []).append((index, along, pin))

    groups = []
    for (base, side), entries in sorted(bits.items()):
        entries.sort(key=lambda entry: entry[0])
        runs = [[entries[0]]]
        for entry in entries[1:]:
            if entry[0] == runs[-1][-1][0] + 1:
                runs[-1].append(entry)
            else:
                runs.append([entry])
        for run in runs:
            low, high = run[0][0], run[-1][0]
            name = base if low < 0 else f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]"
            alongs = [along for _, along, _ in run]
            groups.append({
                "name": name,
                "direction": ", ".join(sorted({pin["direction"] for _, _, pin in run})),
                "side": side,
                "layer": ", ".join(sorted({pin["layer"] for _, _, pin in run}, key=layer_number)),
                "from": min(alongs),
                "to": max(alongs),
            })
    return groups


def read_pin_plan(path):
    """The simple tables of a pin plan, keyed by the title of the section above each."""
    if not path.is_file():
        raise InputError(f"pin plan {path} not found")
    lines = path.read_text().splitlines()
    tables, title, index = {}, None, 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and line.strip() and re.fullmatch(r"-{3,}", lines[index + 1]):
            title = line.strip()
        elif re.fullmatch(r"=+( +=+)+", line) and index + 1 < len(lines):
            starts = [match.start() for match in re.finditer(r"=+", line)]

            def cells(text):
                return [text[start:end].strip().replace("``", "") for start, end in zip(starts, starts[1:] + [None])]

            header = cells(lines[index + 1])
            rows = []
            index += 3
            while index < len(lines) and lines[index] != line:
                if lines[index].strip():
                    rows.append(dict(zip(header, cells(lines[index]))))
                index += 1
            tables[title] = rows
        index += 1
    return tables


def check_pin_plan(report, level, layout, path):
    tables = read_pin_plan(path)
    title = PIN_PLAN_TABLES[level]
    if not tables.get(title) or any(column not in tables[title][0] for column in PIN_COLUMNS):
        raise InputError(f"pin plan {path} has no {title} table with columns {', '.join(PIN_COLUMNS)}")
    planned = {(row["Port"], row["Side"]): row for row in tables[title]}
    placed = {(group["name"], group["side"]): group for group in pin_groups(layout)}
    off = []
    for key in sorted(planned.keys() | placed.keys()):
        row, group = planned.get(key), placed.get(key)
        if group is None:
            off.append(f"{key[0]} {key[1]}: in the plan, not placed")
            continue
        if row is None:
            off.append(f"{key[0]} {key[1]}: placed, not in the plan")
            continue
        try:
            low, high = float(row["From (um)"]), float(row["To (um)"])
        except ValueError:
            raise InputError(f"pin plan {path}: no position range for {key[0]}")
        if (row["Direction"], row["Layer"]) != (group["direction"], group["layer"]) \
                or abs(low - group["from"]) > 5e-4 or abs(high - group["to"]) > 5e-4:
            off.append(f"{key[0]} {key[1]}: {group['direction']} {group['layer']} "
                       f"{group['from']:.3f} to {group['to']:.3f} um, plan {row['Direction']} {row['Layer']} "
                       f"{low:.3f} to {high:.3f} um")
    report.target(f"{title.lower()} as in {path.name}", f"{len(planned)} buses", f"{len(off)} off", not off)
    for line in off:
        print(f"     {line}")
    if level != "top":
        return

    rows = {row.get("Instance"): row for row in tables.get(PIN_PLAN_TABLES["rows"], [])}
    own_sides = sorted({row["Side"] for row in tables.get(PIN_PLAN_TABLES["partition"], [])})
    if not own_sides:
        raise InputError(f"pin plan {path} has no {PIN_PLAN_TABLES['partition']} table")
    wrong = []
    for index in range(BANKS):
        name = f"u_bank{index}"
        component = layout["components"].get(name)
        if component is None:
            raise InputError(f"{name} is not in the DEF")
        sides = ", ".join(placed_side(side, component["orient"]) for side in own_sides)
        row = rows.get(name, {})
        if (row.get("Orientation"), row.get("Pin side")) != (component["orient"], sides):
            wrong.append(f"{name} {component['orient']} pins {sides}, plan {row.get('Orientation')} "
                         f"pins {row.get('Pin side')}")
    report.target(f"partition rows as in {path.name}", f"{BANKS} instances", f"{len(wrong)} off", not wrong)
    for line in wrong:
        print(f"     {line}")


def main():
    parser = argparse.ArgumentParser(
        description="Check a placed DEF and its flow settings against the floorplan and scan targets.")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--config", type=Path, required=True, help="the level's flow/NAME/config.mk")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="cell and macro LEFs, repeated")
    parser.add_argument("--pin-plan", type=Path, default=PIN_PLAN, help="the committed pin plan")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_file)
        print(f"{args.level}: {args.def_file}")
        check_common(report, args.level, layout, masters, settings)
        if args.level == "top":
            check_top(report, layout, masters, sites, settings)
        else:
            check_partition(report, layout, masters, sites, settings)
        check_spares(report, layout, masters, sites, settings)
        check_pin_plan(report, args.level, layout, args.pin_plan)
    except InputError as error:
        print(f"MISS input: {error}")
        return 1
    print(f"{report.misses} targets missed" if report.misses else "all targets met")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
