#!/usr/bin/env python3
"""Copy a Liberty model with one entry of one check table of one pin shifted by a fixed time."""

import argparse
import re
import sys


def templates(lines):
    found = {}
    name = None
    for line in lines:
        head = re.match(r"\s*lu_table_template\((\w+)\)", line)
        if head:
            name = head.group(1)
            found[name] = {}
            continue
        if name:
            index = re.match(r'\s*(index_\d)\s*\(\s*"([^"]+)"', line)
            if index:
                found[name][index.group(1)] = [float(value) for value in index.group(2).split(",")]
            if re.match(r"\s*\}", line):
                name = None
    return found


def position(axis, value, what):
    for number, point in enumerate(axis):
        if abs(point - value) < 1e-6:
            return number
    sys.exit("%s %g ps is not on the table's axis %s" % (what, value, axis))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="the model to copy")
    parser.add_argument("output", help="the copy to write")
    parser.add_argument("--pin", required=True, help="input pin whose check is edited")
    parser.add_argument("--check", default="setup_rising", help="timing_type of the check")
    parser.add_argument("--table", default="rise_constraint", choices=["rise_constraint", "fall_constraint"])
    parser.add_argument("--related", type=float, required=True, help="clock transition of the entry, in ps")
    parser.add_argument("--constrained", type=float, required=True, help="data transition of the entry, in ps")
    parser.add_argument("--shift", type=float, required=True, help="time added to the entry, in ps")
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    axes = templates(lines)
    pin = None
    check = None
    edited = None
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            check = None
        if pin != args.pin:
            continue
        kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if kind:
            check = kind.group(1)
        table = re.match(r"\s*%s\((\w+)\)" % args.table, line)
        if table and check == args.check:
            axis = axes.get(table.group(1))
            if not axis or "index_1" not in axis or "index_2" not in axis:
                sys.exit("template %s of pin %s has no two axes" % (table.group(1), args.pin))
            row = index + 1 + position(axis["index_1"], args.related, "clock transition")
            column = position(axis["index_2"], args.constrained, "data transition")
            start = lines[row].index('"') + 1
            end = lines[row].rindex('"')
            values = lines[row][start:end].split(",")
            before = float(values[column])
            values[column] = "%.2f" % (before + args.shift)
            lines[row] = lines[row][:start] + ",".join(values) + lines[row][end:]
            edited = (before, float(values[column]))
            break
    if edited is None:
        sys.exit("no %s table of the %s check of pin %s in %s" % (args.table, args.check, args.pin, args.model))
    open(args.output, "w").write("\n".join(lines))
    print("%s: %s %s of %s at clock %g ps and data %g ps from %.2f to %.2f ps" % (
        args.output, args.check, args.table, args.pin, args.related, args.constrained, edited[0], edited[1]))


if __name__ == "__main__":
    main()
