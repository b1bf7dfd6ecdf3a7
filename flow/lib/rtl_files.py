#!/usr/bin/env python3
"""Print the RTL files that one module needs, packages first."""
import argparse
import re
import sys
from pathlib import Path

UNIT = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--stop", action="append", default=[],
                        help="a module whose file is listed but whose instances are not followed")
    args = parser.parse_args()

    texts = {}
    defined = {}
    for path in sorted(args.folder.glob("*.sv")) + sorted(args.folder.glob("*.v")):
        text = COMMENT.sub(" ", path.read_text())
        texts[path] = text
        for name in UNIT.findall(text):
            if name in defined:
                sys.exit(f"{name} is defined in {defined[name]} and {path}")
            defined[name] = path

    if args.top not in defined:
        sys.exit(f"no file in {args.folder} defines {args.top}")

    words = {path: set(re.findall(r"\b\w+\b", text)) for path, text in texts.items()}
    needed = []
    queue = [args.top]
    while queue:
        name = queue.pop(0)
        path = defined[name]
        if path in needed:
            continue
        needed.append(path)
        if name in args.stop:
            continue
        for other in sorted(words[path] & defined.keys()):
            if defined[other] not in needed and other != name:
                queue.append(other)

    packages = [p for p in needed if re.search(r"^\s*package\b", texts[p], re.M)]
    modules = [p for p in needed if p not in packages]
    for path in packages + sorted(modules):
        print(path)


if __name__ == "__main__":
    main()
