import argparse
import re
import sys
from collections import defaultdict

TRUNK = r"^(clk|clk_trunk_.*_out)$"
LAYER_WIDTH = 0.032  # M6 and M7 in the ASAP7 technology LEF
PITCH = 0.064
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# DEF SHAPES
# Every wire and via pad on the checked layers as a rectangle in database units, with its net,
# and each trunk wire's length with and without its rule.
def read_lef_vias(paths, units):
    vias = defaultdict(dict)
    for path in paths:
        name = None
        layer = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "VIA":
                    name = fields[1]
                elif fields[:1] == ["END"] and name and fields[1:2] == [name]:
                    name = None
                elif name and fields[:1] == ["LAYER"]:
                    layer = fields[1]
                elif name and fields[:1] == ["RECT"]:
                    vias[name][layer] = tuple(round(float(value) * units) for value in fields[1:5])
    return vias


def read_def(path, layers, pattern, lefs):
    units = None
    widths = {}
    rules = {}
    vias = defaultdict(dict)
    shapes = []
    taper = defaultdict(float)
    ruled = defaultdict(float)
    section = None
    net = None
    net_rule = None
    via_name = None
    record = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                widths = {layer: round(LAYER_WIDTH * units) for layer in layers}
                vias.update(read_lef_vias(lefs, units))
            elif text.startswith("NONDEFAULTRULES"):
                section = "rules"
            elif text.startswith("VIAS "):
                section = "vias"
            elif text.startswith("SPECIALNETS"):
                section = "special"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "rules":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    rule = match.group(1)
                for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text):
                    rules.setdefault(rule, {})[layer] = int(width)
            elif section == "vias":
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    via_name = match.group(1)
                for layer, x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    vias[via_name][layer] = (int(x1), int(y1), int(x2), int(y2))
            elif section in ("nets", "special"):
                record += " " + text
                if not text.endswith(";"):
                    continue
                shapes_of(record, section, layers, pattern, widths, rules, vias, shapes, taper, ruled)
                record = ""
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE line")
    return units, shapes, taper, ruled


def shapes_of(record, section, layers, pattern, widths, rules, vias, shapes, taper, ruled):
    head = record.split()
    if len(head) < 2 or head[0] != "-":
        return
    name = head[1].replace("\\", "")
    trunk = section == "nets" and re.match(pattern, name) is not None
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", record)
    rule = rule.group(1) if rule else None
    for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", record)[1:]:
        fields = piece.split()
        layer = fields[0]
        tapered = "TAPER" in fields[1:3]
        points = POINT.findall(piece)
        if section == "special":
            width = int(fields[1])
        elif rule and not tapered and layer in rules.get(rule, {}):
            width = rules[rule][layer]
        else:
            width = widths.get(layer, 0)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
            else:
                x, y = int(x), int(y)
            if last is not None and layer in layers:
                half = width // 2
                box = (min(x, last[0]) - half, min(y, last[1]) - half, max(x, last[0]) + half, max(y, last[1]) + half)
                shapes.append((layer, box, name, trunk))
                if trunk:
                    length = abs(x - last[0]) + abs(y - last[1])
                    if tapered or not rule:
                        taper[(name, layer)] += length
                    else:
                        ruled[(name, layer)] += length
            last = (x, y)
        via = re.search(r"\)\s+(\S+)\s*$", piece.strip().rstrip(";").strip())
        if via and last is not None and via.group(1) in vias:
            for via_layer, (x1, y1, x2, y2) in vias[via.group(1)].items():
                if via_layer in layers:
                    shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2), name, trunk))


# NEIGHBOURS
# For each trunk wire, the nearest metal of any other net on its layer that runs beside it, and
# the length of the trunk that has another net nearer than the asked spacing.
def neighbours(shapes, spacing, pitch):
    buckets = defaultdict(list)
    for layer, box, name, trunk in shapes:
        if not trunk:
            horizontal = layer == "M6"
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            for index in range(low // pitch, high // pitch + 1):
                buckets[(layer, index)].append((box, name))
    nearest = {}
    crowded = defaultdict(float)
    reach = spacing + pitch
    for layer, box, name, trunk in shapes:
        if not trunk:
            continue
        horizontal = layer == "M6"
        along = (box[0], box[2]) if horizontal else (box[1], box[3])
        across = (box[1], box[3]) if horizontal else (box[0], box[2])
        if along[1] - along[0] <= across[1] - across[0]:
            continue
        seen = set()
        near = []
        for index in range((across[0] - reach) // pitch, (across[1] + reach) // pitch + 1):
            for other, other_name in buckets.get((layer, index), []):
                if other_name == name or (other, other_name) in seen:
                    continue
                seen.add((other, other_name))
                other_along = (other[0], other[2]) if horizontal else (other[1], other[3])
                other_across = (other[1], other[3]) if horizontal else (other[0], other[2])
                run = min(along[1], other_along[1]) - max(along[0], other_along[0])
                if run <= 0:
                    continue
                gap = max(other_across[0] - across[1], across[0] - other_across[1])
                if gap < 0:
                    continue
                key = (name, layer)
                nearest[key] = min(nearest.get(key, gap), gap)
                if gap < spacing:
                    near.append((max(along[0], other_along[0]), min(along[1], other_along[1])))
        end = None
        for start, stop in sorted(near):
            if end is None or start > end:
                crowded[(name, layer)] += stop - start
                end = stop
            elif stop > end:
                crowded[(name, layer)] += stop - end
                end = stop
    return nearest, crowded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spacing", type=float, required=True, help="the rule's spacing in microns")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the pads of its vias")
    parser.add_argument("--pattern", default=TRUNK)
    args = parser.parse_args()

    layers = ("M6", "M7")
    units, shapes, taper, ruled = read_def(args.def_file, layers, args.pattern, args.lef)
    nearest, crowded = neighbours(shapes, round(args.spacing * units), round(PITCH * units))
    names = sorted({name for name, layer in list(taper) + list(ruled)})
    if not names:
        sys.exit(f"{args.def_file}: no trunk wire on {' or '.join(layers)}")
    print(f"{'net':24s} {'layer':5s} {'ruled_um':>9s} {'taper_um':>9s} {'nearest_um':>10s} {'crowded_um':>10s}")
    failed = 0
    for name in names:
        for layer in layers:
            key = (name, layer)
            if key not in taper and key not in ruled:
                continue
            gap = nearest.get(key)
            gap_text = f"{gap / units:.3f}" if gap is not None else "none"
            print(f"{name:24s} {layer:5s} {ruled[key] / units:9.1f} {taper[key] / units:9.1f} {gap_text:>10s} {crowded[key] / units:10.1f}")
            failed += taper[key] > 0 or crowded[key] > 0
    print(f"trunk rule: {len(names)} nets, {failed} layer runs tapered or crowded")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
