#!/usr/bin/env python3
"""Write a copy of design.json whose sources, bench and model lie in a patched copy."""
import argparse
import json
import sys
from pathlib import Path


def moved(path, source):
    return str(Path(source) / path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the base")
    parser.add_argument("--source", required=True, help="folder that holds the patched copy")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]

    # Every named file must be in the copy, or the configuration would quietly read the base's.
    design["files"] = [moved(path, args.source) for path in design["files"]]
    design["inc"] = [moved(path, args.source) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, args.source) for path in bench[key]]
    if design.get("model"):
        design["model"] = moved(design["model"], args.source)

    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    if design.get("model"):
        named.append(design["model"])
    missing = [path for path in named if not Path(path).exists()]
    if missing:
        print("not in the patched copy: " + " ".join(missing), file=sys.stderr)
        return 1

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
