import argparse
import pathlib
import re
import sys

SOURCE_SUFFIXES = (".sv", ".v", ".svh")
DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Give every module and package of an RTL tree a suffix.")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("root", type=pathlib.Path)
    arguments = parser.parse_args()

    files = sorted(path for path in arguments.root.rglob("*") if path.suffix in SOURCE_SUFFIXES)
    if not files:
        sys.exit(f"rename: no sources under {arguments.root}")

    texts = {path: path.read_text() for path in files}
    names = sorted({name for text in texts.values() for name in DECLARATION.findall(text)})
    if not names:
        sys.exit(f"rename: no module or package declared under {arguments.root}")

    pattern = re.compile(r"\b(" + "|".join(names) + r")\b")
    for path, text in texts.items():
        path.write_text(pattern.sub(lambda match: match.group(1) + arguments.suffix, text))

    print(f"rename: {len(names)} names in {len(files)} files take the suffix {arguments.suffix}")


if __name__ == "__main__":
    main()
