#!/usr/bin/env python3
"""Copy of a netlist with one pin of one instance moved to another net, for showing that a check fails."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="the wrong net that the pin is moved to")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(args.instance) + r"\s+\(", text, re.M)
    if start is None:
        print(f"FAIL bad netlist: no instance {args.instance} in {args.netlist}")
        return 1
    end = text.index(");", start.end())
    body = text[start.end():end]
    pin = re.compile(r"\." + re.escape(args.pin) + r"\(([^()]*)\)")
    found = pin.search(body)
    if found is None:
        print(f"FAIL bad netlist: {args.instance} has no pin {args.pin}")
        return 1
    if found.group(1).strip() == args.net:
        print(f"FAIL bad netlist: {args.instance}/{args.pin} is already on {args.net}")
        return 1
    if not re.search(r"\b" + re.escape(args.net) + r"\b", text[:start.start()]):
        print(f"FAIL bad netlist: no net {args.net} declared before {args.instance}")
        return 1
    body = body[:found.start()] + f".{args.pin}({args.net})" + body[found.end():]
    with open(args.output, "w") as stream:
        stream.write(text[:start.end()] + body + text[end:])
    print(f"bad netlist: {args.instance}/{args.pin} moved from {found.group(1).strip()} to {args.net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
