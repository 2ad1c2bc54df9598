import argparse
import re
import sys

TRUNK = r"^(clk|clk_trunk_.*_out)$"


# TOTAL CAPACITANCE
# The D_NET line holds the net's whole capacitance, coupling included, in the file's unit.
def read_spef(path, pattern):
    names = {}
    caps = {}
    unit = None
    scale = {"PF": 1000.0, "FF": 1.0}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                unit = float(fields[1]) * scale[fields[2].upper()]
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2 and re.match(pattern, fields[1].replace("\\", "")):
                    names[fields[0]] = fields[1].replace("\\", "")
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                if re.match(pattern, name):
                    caps[name] = float(fields[2])
    if unit is None:
        sys.exit(f"{path}: no *C_UNIT line")
    return {name: cap * unit for name, cap in caps.items()}


# ROUTED LENGTH
# Sum of the routed segments of each net in the NETS section, by layer, in microns.
def read_def(path, pattern):
    lengths = {}
    units = None
    net = None
    section = False
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("NETS "):
                section = True
            elif text.startswith("END NETS"):
                section = False
            elif section and text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net = name if re.match(pattern, name) else None
                if net:
                    lengths[net] = {}
            elif section and net:
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if match:
                    layer = match.group(1)
                    points = point.findall(match.group(2))
                    length = 0.0
                    last = None
                    for x, y in points:
                        if last is not None:
                            x = last[0] if x == "*" else x
                            y = last[1] if y == "*" else y
                            length += abs(float(x) - float(last[0])) + abs(float(y) - float(last[1]))
                        last = (x, y)
                    lengths[net][layer] = lengths[net].get(layer, 0.0) + length
                if text.endswith(";"):
                    net = None
    if units is None:
        sys.exit(f"{path}: no UNITS DISTANCE line")
    return {name: {layer: value / units for layer, value in layers.items()} for name, layers in lengths.items()}


def read_reference(path):
    reference = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] != "net" and not line.startswith("#"):
                reference[fields[0]] = float(fields[4])
    return reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pattern", default=TRUNK)
    parser.add_argument("--reference", help="table of an earlier layout; each net may carry no more per micron")
    parser.add_argument("--source", default="", help="line that names the layout, written at the top")
    parser.add_argument("--output")
    args = parser.parse_args()

    caps = read_spef(args.spef, args.pattern)
    lengths = read_def(args.def_file, args.pattern)
    reference = read_reference(args.reference) if args.reference else {}
    if not caps:
        sys.exit(f"{args.spef}: no net matches {args.pattern}")

    lines = []
    if args.source:
        lines.append(f"# {args.source}")
    lines.append(f"{'net':24s} {'length_um':>10s} {'cap_ff':>8s} {'layers':24s} {'ff_per_um':>9s} {'reference':>9s}  verdict")
    failed = 0
    for name in sorted(caps):
        layers = lengths.get(name)
        if not layers or sum(layers.values()) <= 0:
            lines.append(f"{name:24s} no routed wire in the DEF")
            failed += 1
            continue
        length = sum(layers.values())
        per_micron = caps[name] / length
        spread = ",".join(f"{layer}:{value:.0f}" for layer, value in sorted(layers.items()) if value >= 1.0)
        verdict = ""
        limit = ""
        if args.reference:
            if name not in reference:
                verdict = "FAIL no reference"
                failed += 1
            else:
                limit = f"{reference[name]:.4f}"
                verdict = "pass" if per_micron <= reference[name] else "FAIL"
                failed += verdict != "pass"
        lines.append(f"{name:24s} {length:10.1f} {caps[name]:8.2f} {spread:24s} {per_micron:9.4f} {limit:>9s}  {verdict}")
    missing = sorted(set(reference) - set(caps))
    for name in missing:
        lines.append(f"{name:24s} in the reference but not in this layout")
        failed += 1

    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if args.reference:
        print(f"trunk capacitance per micron: {len(caps)} nets, {failed} over the reference or unmatched")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
