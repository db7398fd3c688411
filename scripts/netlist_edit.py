#!/usr/bin/env python3
"""Copy of a flat netlist with instances renamed, or with one pin of one instance moved to another net."""
import argparse
import re
import sys


class EditError(Exception):
    pass


def instance_span(text, name):
    start = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(", text, re.M)
    if start is None:
        raise EditError(f"no instance {name}")
    return start, text.index(");", start.end())


def rename(text, old, new):
    start, _ = instance_span(text, old)
    if re.search(r"^\s*\w+\s+\\?" + re.escape(new) + r"\s+\(", text, re.M):
        raise EditError(f"an instance {new} exists already")
    head = text[start.start():start.end()]
    escaped = "\\" + new + " " if re.search(r"[^\w]", new) else new
    head = re.sub(r"\\?" + re.escape(old) + r"(?=\s)", lambda _: escaped, head, count=1)
    return text[:start.start()] + head + text[start.end():]


def move_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    body = text[start.end():end]
    found = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", body)
    if found is None:
        raise EditError(f"{instance} has no pin {pin}")
    if found.group(1).strip() == net:
        raise EditError(f"{instance}/{pin} is already on {net}")
    if not re.search(r"\b" + re.escape(net) + r"\b", text[:start.start()]):
        raise EditError(f"no net {net} declared before {instance}")
    body = body[:found.start()] + f".{pin}({net})" + body[found.end():]
    print(f"netlist edit: {instance}/{pin} moved from {found.group(1).strip()} to {net}")
    return text[:start.end()] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rename", help="lines of instance, tab, new name; a flip-flop takes the synthesized suffix")
    parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "PIN", "NET"), help="moves one pin to a wrong net")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
        if args.rename:
            pairs = [line.split("\t") for line in open(args.rename).read().splitlines() if line.strip()]
            if not pairs:
                raise EditError(f"{args.rename} names no instance")
            for old, new in pairs:
                text = rename(text, old, new + "$_DFF_P_")
                print(f"netlist edit: {old} named {new}$_DFF_P_")
        if args.move:
            text = move_pin(text, *args.move)
    except (OSError, ValueError, EditError) as error:
        print(f"FAIL netlist edit: {error}")
        return 1
    with open(args.output, "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
