#!/usr/bin/env python3
"""Design rule check of a whole die.

The sign-off command checks a large die in sample windows only, and the flow's deck, which it
runs, never measures a gap at a short edge on M1 to M3 and M8 to M9 against the rule that the
design rule manual gives for it. This check stands in for both on the layers that the layout
flow draws: it runs the flow's deck's rules of M1 to M9 and V1 to V9 over the whole GDS, then
scripts/short_edge_gaps.drc over the whole GDS. Each marker is a fault, except where a row of the
listed misses (scripts/drc_listed_misses.tsv) names its rule and a pattern of its cell: those are
counted and printed as listed misses, each with its row's reason. The check passes only with no
fault.

The deck's other rules (wells, fins, gates, active, selects, threshold layers, local
interconnect and V0) lie inside the kit's cell layouts and where cells abut; they are left out,
since in the deck's hierarchical mode its active width rule alone ran for over 20 minutes on one
partition without an end. The back-end rules are taken from the flow's deck at run time, as they
stand there. In the sections of V1 and M1 to M3, whose rules run longest, each rule's statement
goes into a deck of its own, with the deck's set-up, layers and helpers and the statements of its
section that define what it uses; every other section goes into one deck. The decks run side by
side, JOBS at a time. (In one deck a section, the V1 rules alone ran for over an hour on one
partition, two enclosure statements over the rails' 2.3 million V1 cuts taking about 30 minutes
each; one deck a rule everywhere started 153 runs, each reading the whole GDS.)

The decks of V1's three enclosure statements (V1.M1.EN.1 twice, V1.M2.AUX.2) run flat, in tiles of
TILE um that cover the whole die, each read with the deck's own border of 1 um, TILE_THREADS tiles
at a time: in the deck's hierarchical mode they had not ended after 70 to 83 minutes over the top's
25.6 million V1 cuts, while flat in tiles of 50 um with 4 threads the first took about 4 minutes
on the partition, where it took 31 in the hierarchical mode. Their markers lie in the top cell, and
a marked cut that crosses a tile's edge is counted once in each tile it lies in. --tile 0 runs
them in the deck's mode.

    drc_full.py --gds FILE.gds --out DIR [--deck DECK] [--listed FILE] [--jobs N] [--threads N]
                [--split rule|section|every] [--tile UM] [--tile-threads N] [--leave-out DECK,...]
                [--judge-only]

DIR gets a report (*.lyrdb) and a log for each run, and summary.txt with the marker count of each
rule and the first places of each, in um in the cell that holds the marker; a marker inside a
cell placed several times is counted once. A run that fails, a report that is missing or can't be read,
or a report without the rules it should hold, fails the check.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
SHORT_DECK = os.path.join(HERE, "short_edge_gaps.drc")
LISTED = os.path.join(HERE, "drc_listed_misses.tsv")
BLANK = "<blank>"
PLACES = 5

# The deck's sections, as its headers name them: set-up and layers come before CONSTRUCTION,
# front-end sections from there on, the back-end ones from M1 up to the grid checks at the end.
CONSTRUCTION = "#  construction layers"
SECTION = "###"
BACK_END = ["M1", "M2", "M3", "V1", "V2", "V3", "M4", "M5", "V4", "V5", "M6", "M7", "V6", "V7",
            "M8", "M9", "V8", "V9"]
# Sections whose rules run one deck each with --split rule.
SLOW = ["M1", "M2", "M3", "V1"]
END = "#   ONGRID"


def flow_deck():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ValueError("FLOW_HOME is not set, so the flow's deck can't be found")
    return os.path.join(home, "platforms", "asap7", "drc", "asap7.lydrc")


def split_deck(deck):
    """The deck's set-up lines, its back-end sections by name and its closing lines."""
    with open(deck, newline="") as source:
        lines = source.read().splitlines(keepends=True)
    setup_end = next((n for n, line in enumerate(lines) if line.startswith(CONSTRUCTION)), None)
    end = next((n for n, line in enumerate(lines) if line.startswith(END)), None)
    if setup_end is None or end is None or end < setup_end:
        raise ValueError(f"{deck}: no {CONSTRUCTION!r} line before an {END!r} line")
    sections = {}
    name = None
    for line in lines[setup_end:end]:
        if line.startswith(SECTION):
            name = line[len(SECTION):].strip()
            sections.setdefault(name, [])
        if name is not None:
            sections[name].append(line)
    missing = [name for name in BACK_END if name not in sections]
    if missing:
        raise ValueError(f"{deck}: no section for {', '.join(missing)}")
    closing = [line for line in lines[end:] if line.strip().startswith("</")]
    if [line.strip() for line in closing] != ["</text>", "</klayout-macro>"]:
        raise ValueError(f"{deck}: its end is not the macro's </text> and </klayout-macro>")
    return lines[:setup_end], sections, closing


def read_listed(path):
    """Rows of listed misses: (rule, cell pattern, reason)."""
    rows = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise ValueError(f"{path}:{number}: a row needs a rule, a cell pattern and a reason")
            rows.append(tuple(field.strip() for field in fields))
    return rows


def listed_row(rows, rule, cell):
    for row in rows:
        if row[0] == rule and fnmatch.fnmatchcase(cell, row[1]):
            return row
    return None


ASSIGNMENT = re.compile(r"^\s*\(?\s*([A-Za-z_]\w*)\s*(?:,\s*([A-Za-z_]\w*)\s*\))?\s*=(?!=)")
WORD = re.compile(r"[A-Za-z_]\w*")


def rule_decks(section):
    """One list of lines for each statement of a section that writes an output: the statements
    before it that define a name it uses, directly or through another, then the statement."""
    definitions = []
    decks = []
    for line in section:
        text = line.strip()
        if not text or text.startswith("#") or text.endswith(".forget"):
            continue
        if ".output(" in text:
            needed = set(WORD.findall(text.split(".output(", 1)[0]))
            chosen = []
            for names, definition in reversed(definitions):
                if names & needed:
                    chosen.append(definition)
                    needed |= set(WORD.findall(definition.split("=", 1)[1]))
            decks.append(list(reversed(chosen)) + [line])
            continue
        match = ASSIGNMENT.match(text)
        if not match:
            raise ValueError(f"a statement that neither defines a name nor writes an output: {text[:80]}")
        definitions.append(({name for name in match.groups() if name}, line))
    return decks


DEEP = "deep"
THREADS = re.compile(r"^threads\(\d+\)$")


def tiled(text, tile, threads):
    """A deck's text with its hierarchical mode turned into flat tiles of TILE um, each with the
    deck's border of 1 um, and THREADS threads."""
    lines = text.splitlines(keepends=True)
    deep = [n for n, line in enumerate(lines) if line.strip() == DEEP]
    counts = [n for n, line in enumerate(lines) if THREADS.match(line.strip())]
    if len(deep) != 1 or len(counts) != 1:
        raise ValueError(f"the deck's set-up has {len(deep)} '{DEEP}' lines and {len(counts)} threads lines, "
                         "not one of each")
    end = lines[deep[0]][len(lines[deep[0]].rstrip("\r\n")):]
    lines[deep[0]] = "".join(f"{line}{end}" for line in
                             ("flat", f"tiles({tile}.um)", "tile_borders(1.um)"))
    lines[counts[0]] = f"threads({threads}){end}"
    return "".join(lines)


def enclosure_only(section, lines):
    """True for a deck of V1 whose every statement that writes an output is an enclosure check."""
    outputs = [line for line in lines if ".output(" in line]
    return section == "V1" and bool(outputs) and all(".enclosing(" in line for line in outputs)


def run(command, log):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode


def place(text):
    """Centre of a marker's value (edge pair, polygon, box or edge), in um."""
    numbers = []
    for token in text.replace("(", " ").replace(")", " ").replace(";", " ").replace("/", " ") \
            .replace("|", " ").split():
        for part in token.split(","):
            try:
                numbers.append(float(part))
            except ValueError:
                pass
    xs = numbers[0::2]
    ys = numbers[1::2]
    if not xs or len(xs) != len(ys):
        return None
    return (sum(xs) / len(xs), sum(ys) / len(ys))


def read_report(path):
    """Rule names and, for each, the places of its markers."""
    if not os.path.exists(path):
        raise ValueError(f"{path}: no report")
    root = ET.parse(path).getroot()
    top = root.find("categories")
    if top is None:
        raise ValueError(f"{path}: no rules")
    rules = {}
    for category in top.iter("category"):
        name = category.findtext("name")
        if name is not None:
            rules.setdefault(name.strip("'").strip() or BLANK, [])
    items = root.find("items")
    for item in (items.findall("item") if items is not None else []):
        rule = item.findtext("category").strip("'").strip() or BLANK
        cell = item.findtext("cell") or ""
        values = [v.text or "" for v in item.iter("value")]
        where = place(values[0]) if values else None
        if where is None:
            raise ValueError(f"{path}: marker of {rule} with a value that can't be read: {values}")
        rules.setdefault(rule, []).append((cell,) + where)
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=None, help="the flow's deck (default: from FLOW_HOME)")
    parser.add_argument("--short-deck", default=SHORT_DECK)
    parser.add_argument("--listed", default=LISTED, help="listed misses of the flow's deck")
    parser.add_argument("--jobs", type=int, default=6, help="runs side by side")
    parser.add_argument("--split", choices=("rule", "section", "every"), default="rule",
                        help="one deck a rule in the slow sections (default), one a section everywhere, "
                             "which starts faster on small layouts, or one a rule everywhere")
    parser.add_argument("--judge-only", action="store_true",
                        help="run nothing: judge again the reports that an earlier run with the same "
                             "decks left in DIR, with the listed misses as they stand now")
    parser.add_argument("--threads", type=int, default=2, help="threads of the short-edge run")
    parser.add_argument("--leave-out", default="",
                        help="decks not to run, by name (deck-V1-7,...): each is reported as not judged, "
                             "and the check fails")
    parser.add_argument("--tile", type=int, default=50,
                        help="V1's enclosure statements run flat in tiles of this many um, each with the "
                             "deck's border of 1 um (0: in the deck's hierarchical mode, like the rest)")
    parser.add_argument("--tile-threads", type=int, default=4, help="threads of each tiled run")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        print(f"drc_full: FAIL, no GDS {args.gds}")
        return 1
    try:
        deck = args.deck or flow_deck()
        setup, sections, closing = split_deck(deck)
    except (OSError, ValueError) as error:
        print(f"drc_full: FAIL, the flow's deck can't be read: {error}")
        return 1
    try:
        listed = read_listed(args.listed)
    except (OSError, ValueError) as error:
        print(f"drc_full: FAIL, the listed misses can't be read: {error}")
        return 1
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    gds = os.path.abspath(args.gds)

    runs = []
    stale = []
    flat_decks = []
    try:
        for section in BACK_END:
            if args.split == "every" or (args.split == "rule" and section in SLOW):
                decks = rule_decks(sections[section])
            else:
                decks = [sections[section][1:]]
            for number, lines in enumerate(decks, 1):
                name = f"deck-{section}-{number}"
                script = os.path.join(out, f"{name}.lydrc")
                text = "".join(setup + [sections[section][0]] + lines + closing)
                if args.tile > 0 and enclosure_only(section, lines):
                    text = tiled(text, args.tile, args.tile_threads)
                    flat_decks.append(name)
                if args.judge_only:
                    # Only the reports of these very decks may be judged again.
                    saved = open(script, newline="").read() if os.path.exists(script) else None
                    if saved != text:
                        stale.append(f"{name}: the deck in {args.out} is not the one this run would write")
                else:
                    with open(script, "w", newline="") as deck_file:
                        deck_file.write(text)
                runs.append((name, script, ["-rd", f"in_gds={gds}",
                                            "-rd", f"report_file={out}/{name}.lyrdb"]))
    except ValueError as error:
        print(f"drc_full: FAIL, the flow's deck can't be split into its rules: {error}")
        return 1
    runs.append(("short", os.path.abspath(args.short_deck),
                 ["-rd", f"input={gds}", "-rd", f"report={out}/short.lyrdb",
                  "-rd", f"threads={args.threads}"]))
    for name, _, _ in runs:
        report = os.path.join(out, f"{name}.lyrdb")
        if args.judge_only:
            if os.path.exists(report) and os.path.getmtime(report) < os.path.getmtime(gds):
                stale.append(f"{name}: its report is older than the GDS")
        elif os.path.exists(report):
            os.remove(report)

    left_out = {name for name in args.leave_out.split(",") if name}
    unknown = left_out - {name for name, _, _ in runs}
    if unknown:
        print(f"drc_full: FAIL, no deck of these names to leave out: {', '.join(sorted(unknown))}")
        return 1

    def one(job):
        name, script, options = job
        if name in left_out:
            return None
        if args.judge_only:
            return 0
        return run([args.klayout, "-b", "-r", script] + options, os.path.join(out, f"{name}.log"))

    # The heaviest first: V1's enclosure rules over the rails' cuts, which take the longest by far,
    # then V1's other rules, then those of M1 to M3 and the short-edge run, then the rest in deck order.
    def rank(job):
        name, script, _ = job
        if name.startswith("deck-V1-") and os.path.exists(script):
            with open(script, newline="") as text:
                return 0 if ".enclosing(" in text.read().split("###   V1", 1)[-1] else 1
        if name.startswith(("deck-M1-", "deck-M2-", "deck-M3-", "short")):
            return 2
        return 3

    order = sorted(runs, key=rank)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        codes = dict(zip([job[0] for job in order], pool.map(one, order)))

    results = {"deck": {}, "short": {}}
    broken = list(stale)
    for name, script, _ in runs:
        if codes[name] is None:
            outputs = []
            if os.path.exists(script):
                with open(script, newline="") as text:
                    outputs = re.findall(r'\.output\("([^"]*)"', text.read().split(SECTION + "   ", 1)[-1])
            broken.append(f"{name}: left out, so not judged: {', '.join(o.strip() or BLANK for o in outputs)}")
            continue
        if codes[name] != 0:
            broken.append(f"{name}: the run ended with exit code {codes[name]} (log {name}.log)")
            continue
        try:
            rules = read_report(os.path.join(out, f"{name}.lyrdb"))
        except (ValueError, ET.ParseError) as error:
            broken.append(f"{name}: {error}")
            continue
        if not rules:
            broken.append(f"{name}: the report holds no rules")
            continue
        for rule, places in rules.items():
            results["short" if name == "short" else "deck"].setdefault(rule, []).extend(places)

    lines = [f"GDS {args.gds}", f"flow deck {deck}, its sections {', '.join(BACK_END)}",
             f"short-edge deck {args.short_deck}", f"listed misses {args.listed}"]
    if flat_decks:
        lines.append(f"run flat in tiles of {args.tile} um, markers in the top cell: {', '.join(flat_decks)}")
    lines.append("")
    faults = 0
    misses = {}
    for kind in ("deck", "short"):
        rules = results[kind]
        judged = {}
        for rule, places in rules.items():
            for cell, x, y in places:
                row = listed_row(listed, rule, cell) if kind == "deck" else None
                if row is None:
                    judged.setdefault(rule, []).append((cell, x, y))
                else:
                    misses.setdefault(row, []).append((cell, x, y))
        count = sum(len(places) for places in judged.values())
        faults += count
        lines.append(f"{kind}: {len(rules)} rules run, {count} markers judged")
        for rule in sorted(judged):
            places = judged[rule]
            shown = "; ".join(f"({x:.3f}, {y:.3f}) in {cell}" for cell, x, y in places[:PLACES])
            more = f" and {len(places) - PLACES} more" if len(places) > PLACES else ""
            lines.append(f"  {rule}: {len(places)} at {shown}{more}")
    lines.append(f"listed misses: {sum(len(places) for places in misses.values())} markers")
    for row in listed:
        places = misses.get(row, [])
        if places:
            cell, x, y = places[0]
            lines.append(f"  {row[0]} in {row[1]}: {len(places)}, first at ({x:.3f}, {y:.3f}) in {cell}; {row[2]}")
        else:
            lines.append(f"  {row[0]} in {row[1]}: none here")
    for problem in broken:
        lines.append(f"can't judge: {problem}")
    verdict = "PASS" if faults == 0 and not broken else "FAIL"
    lines.append("")
    lines.append(f"drc_full: {verdict}, {faults} markers" + (", some runs could not be judged" if broken else ""))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write(text)
    sys.stdout.write(text)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
