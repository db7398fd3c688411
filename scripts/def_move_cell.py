#!/usr/bin/env python3
"""Copy of a DEF with one component moved in x, for showing that a frozen-layout check fails."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--component", required=True)
    parser.add_argument("--dx", type=int, required=True, help="DEF units")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.component) + r"\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*)(-?\d+)")
    moved = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            match = pattern.match(line)
            if match:
                line = f"{match.group(1)}{int(match.group(2)) + args.dx}{line[match.end():]}"
                moved += 1
            target.write(line)
    if moved != 1:
        print(f"FAIL def move: {moved} components named {args.component}")
        return 1
    print(f"def move: {args.component} moved by {args.dx} in x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
