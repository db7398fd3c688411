#!/usr/bin/env python3
"""Copy a Liberty model with the late clock-to-output of one pin made longer, or with its cell renamed."""

import argparse
import re
import sys


def lengthen(lines, pin, longer):
    """Add longer ps to every value of the late cell_rise and cell_fall tables of the pin."""
    current = None
    group = None
    depth = 0
    edited = []
    for index, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            current = found.group(1)
        if current != pin:
            continue
        if group is None and re.match(r"\s*timing\(\)\s*\{", line):
            group = index
            depth = 0
        if group is None:
            continue
        depth += line.count("{") - line.count("}")
        if depth == 0:
            # the group is early when it holds an sdf_cond
            if not any("sdf_cond" in text for text in lines[group:index]):
                edited += [row for row in range(group, index) if re.match(r"\s*cell_(rise|fall)\(", lines[row])]
            group = None
    for head in edited:
        row = head + 1
        while True:
            start = lines[row].index('"') + 1
            end = lines[row].rindex('"')
            values = [float(value) + longer for value in lines[row][start:end].split(",")]
            lines[row] = lines[row][:start] + ",".join("%.2f" % value for value in values) + lines[row][end:]
            if lines[row].rstrip().endswith(");"):
                break
            row += 1
    return len(edited)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="the model to copy")
    parser.add_argument("output", help="the copy to write")
    parser.add_argument("--pin", help="output pin whose late clock-to-output is made longer")
    parser.add_argument("--longer", type=float, help="time added to every value of its tables, in ps")
    parser.add_argument("--cell", help="new name of the model's cell")
    args = parser.parse_args()
    if (args.pin is None) != (args.longer is None) or (args.pin is None) == (args.cell is None):
        parser.error("give either --pin with --longer, or --cell")

    lines = open(args.model).read().split("\n")
    if args.pin is not None:
        tables = lengthen(lines, args.pin, args.longer)
        if tables != 2:
            sys.exit("%d late clock-to-output tables of pin %s in %s, not 2" % (tables, args.pin, args.model))
        done = "late cell_rise and cell_fall of %s %+.1f ps" % (args.pin, args.longer)
    else:
        cells = [index for index, line in enumerate(lines) if re.match(r'\s*cell\s*\("[^"]+"\)\s*\{', line)]
        if len(cells) != 1:
            sys.exit("%d cell groups in %s, not 1" % (len(cells), args.model))
        old = re.search(r'"([^"]+)"', lines[cells[0]]).group(1)
        lines[cells[0]] = lines[cells[0]].replace('"%s"' % old, '"%s"' % args.cell, 1)
        done = "cell %s renamed %s" % (old, args.cell)
    open(args.output, "w").write("\n".join(lines))
    print("%s: %s" % (args.output, done))


if __name__ == "__main__":
    main()
