#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with one pin's placement moved in x")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=int, required=True, help="DEF units")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    start = re.compile(r"^\s*-\s+" + re.escape(args.pin) + r"\s+\+\s+NET\b")
    placement = re.compile(r"^(\s*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*)(-?\d+)")
    section = False
    inside = False
    moved = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["PINS"]:
                section = True
            elif words == ["END", "PINS"]:
                section = False
            elif section and start.match(line):
                inside = True
            if inside:
                match = placement.match(line)
                if match:
                    line = f"{match.group(1)}{int(match.group(2)) + args.dx}{line[match.end():]}"
                    moved += 1
                if words and words[-1] == ";":
                    inside = False
            target.write(line)
    if moved != 1:
        print(f"FAIL pin move: {moved} placements of pin {args.pin}")
        return 1
    print(f"pin move: {args.pin} moved by {args.dx} in x in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
