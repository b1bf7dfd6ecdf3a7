#!/usr/bin/env python3
"""The project's own checks against signoff/pending: each check that failed needs its row
there, under a key without a colon, and a row whose check passed must go."""
import argparse
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines() if path.is_file() else []:
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", type=Path, help="folder with one KEY.status file (an exit code) a check")
    parser.add_argument("keys", nargs="+", help="the checks that must have run")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    faults = 0
    print(f"{'check':<22} {'exit':>4}  result")
    for key in args.keys:
        status = args.results / f"{key}.status"
        code = status.read_text().strip() if status.is_file() else ""
        if not code.lstrip("-").isdigit():
            result = "FAIL: did not run"
            faults += 1
        elif int(code) == 0:
            if key in rows:
                result = "FAIL: passed, so its pending row must go"
                faults += 1
            else:
                result = "pass"
        elif key in rows:
            result = f"open: {rows[key]}"
        else:
            result = "FAIL: failed, and signoff/pending has no row for it"
            faults += 1
        print(f"{key:<22} {code or '-':>4}  {result}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
