#!/usr/bin/env python3
import argparse
import re
import sys

# routing track pitch of each signal layer of the kit, in um
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def clip(a, b, low, high):
    low_end, high_end = max(min(a, b), low), min(max(a, b), high)
    return max(0.0, high_end - low_end)


def wire_in_boxes(path, boxes):
    dbu = None
    used = {name: {layer: 0.0 for layer in PITCH} for name in boxes}
    section = False
    seen_nets = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = int(words[3])
            elif words[0] == "NETS":
                section = True
                seen_nets = True
            elif words[:2] == ["END", "NETS"]:
                section = False
            elif section:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    add_net("".join(statement), dbu, boxes, used)
                    statement = []
    if dbu is None or not seen_nets:
        raise ValueError(f"{path} has no units or no NETS section")
    return used


def add_net(text, dbu, boxes, used):
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", text)[1:]:
        words = part.split()
        if not words or words[0] not in PITCH:
            continue
        layer = words[0]
        points = []
        previous = None
        for x, y in POINT.findall(part):
            x = previous[0] if x == "*" else int(x) / dbu
            y = previous[1] if y == "*" else int(y) / dbu
            points.append((x, y))
            previous = (x, y)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            for name, (bx0, by0, bx1, by1) in boxes.items():
                if x0 == x1 and bx0 <= x0 <= bx1:
                    used[name][layer] += clip(y0, y1, by0, by1)
                elif y0 == y1 and by0 <= y0 <= by1:
                    used[name][layer] += clip(x0, x1, bx0, bx1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, help="NAME=FILE of a routed DEF")
    parser.add_argument("--box", action="append", required=True, help="NAME=x0,y0,x1,y1 in um")
    args = parser.parse_args()
    boxes = {}
    for item in args.box:
        name, _, numbers = item.partition("=")
        values = [float(value) for value in numbers.split(",")]
        if len(values) != 4 or values[2] <= values[0] or values[3] <= values[1]:
            raise ValueError(f"box {item} is not NAME=x0,y0,x1,y1")
        boxes[name] = values
    print("signal wire in each box, um, and its share of the layer's tracks")
    print(f"{'layout':<14}{'box':<14}" + "".join(f"{layer:>15}" for layer in PITCH))
    for item in args.defs:
        label, _, path = item.partition("=")
        used = wire_in_boxes(path, boxes)
        for name, (x0, y0, x1, y1) in boxes.items():
            area = (x1 - x0) * (y1 - y0)
            cells = "".join(f"{used[name][layer]:>8.0f} {100 * used[name][layer] * PITCH[layer] / area:>5.1f}%"
                            for layer in PITCH)
            print(f"{label:<14}{name:<14}{cells}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL track usage: {error}")
