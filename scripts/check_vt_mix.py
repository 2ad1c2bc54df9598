#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap and tap cells carry no logic, so they count in neither share. Spare cells (instances
# named spare_) are LVT and unused, so they are counted apart and would only dilute the share.
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def count(path):
    cells = 0
    slvt = 0
    spares = 0
    inside = False
    seen = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                seen = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise ValueError(f"{path}: unreadable component line: {line.strip()}")
            master = fields[2]
            flavour = FLAVOUR.search(master)
            if flavour is None or PHYSICAL.match(master):
                continue
            if fields[1].startswith("spare_"):
                spares += 1
                continue
            cells += 1
            slvt += flavour.group(1) == "SL"
    if not seen or cells == 0:
        raise ValueError(f"{path}: no standard cells found")
    return cells, slvt, spares


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the logic cells at each level and overall")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF[*COPIES]",
                        help="a level's final DEF and how many copies the chip holds")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    total_cells = 0
    total_slvt = 0
    failed = False
    for entry in args.level:
        name, _, rest = entry.partition("=")
        path, _, copies = rest.partition("*")
        copies = int(copies or 1)
        try:
            cells, slvt, spares = count(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            return 1
        share = 100.0 * slvt / cells
        ok = share <= args.limit
        failed |= not ok
        print(f"{'ok  ' if ok else 'MISS'} {name:<10} {slvt:>7} SLVT of {cells:>7} logic cells, {share:5.1f}% "
              f"(limit {args.limit:.0f}%), {spares} spare cells apart, {copies} cop{'y' if copies == 1 else 'ies'}")
        total_cells += cells * copies
        total_slvt += slvt * copies
    share = 100.0 * total_slvt / total_cells
    ok = share <= args.limit
    failed |= not ok
    print(f"{'ok  ' if ok else 'MISS'} {'overall':<10} {total_slvt:>7} SLVT of {total_cells:>7} logic cells, {share:5.1f}% "
          f"(limit {args.limit:.0f}%)")
    print("VT MIX FAIL" if failed else "VT MIX PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
