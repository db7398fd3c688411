#!/usr/bin/env python3
import argparse
import sys


EDGE_TOLERANCE = 0.0005
SIDES = (("north", "west to east"), ("south", "west to east"), ("west", "south to north"),
         ("east", "south to north"))


class LefError(Exception):
    pass


def read_pins(path):
    """size of the macro and, for each pin, its direction, use and shapes by layer"""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error}")
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and pin is None:
            if len(words) < 4 or words[2] != "BY":
                raise LefError(f"{path}:{number}: unparsed SIZE line")
            size = (words[1], words[3])
        elif words[0] == "PIN" and pin is None:
            if len(words) != 2:
                raise LefError(f"{path}:{number}: unparsed PIN line")
            pin = words[1]
            if pin in pins:
                raise LefError(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
            if not pins[pin]["shapes"]:
                raise LefError(f"{path}:{number}: pin {pin} has no shape")
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin is not None and words[0] == "PORT":
            in_port = True
        elif pin is not None and in_port and words[0] == "END":
            in_port = False
            layer = None
        elif pin is not None and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and in_port and words[0] == "RECT":
            if layer is None or len(words) < 6:
                raise LefError(f"{path}:{number}: unparsed RECT line of pin {pin}")
            try:
                box = tuple(round(float(value), 4) for value in words[1:5])
            except ValueError:
                raise LefError(f"{path}:{number}: unparsed RECT line of pin {pin}")
            pins[pin]["shapes"].append((layer, box))
    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if size is None or not pins:
        raise LefError(f"{path}: no SIZE or no pin")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


def edge_places(size, pins):
    """each pin's side, by the die edges that its shapes touch, and its place along that edge"""
    width, height = float(size[0]), float(size[1])
    places = {}
    for name, entry in pins.items():
        sides = set()
        along = {}
        for _, (x1, y1, x2, y2) in entry["shapes"]:
            x1, x2 = sorted((x1, x2))
            y1, y2 = sorted((y1, y2))
            touched = {"west": x1 <= EDGE_TOLERANCE, "east": x2 >= width - EDGE_TOLERANCE,
                       "south": y1 <= EDGE_TOLERANCE, "north": y2 >= height - EDGE_TOLERANCE}
            for side, touches in touched.items():
                if touches:
                    sides.add(side)
                    centre = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
                    along[side] = min(along.get(side, centre), centre)
        side = "+".join(sorted(sides)) if sides else "none"
        places[name] = (side, along.get(side))
    return places


def edge_order(places, names, side):
    return [name for name in sorted((name for name in names if places[name][0] == side),
                                    key=lambda name: (places[name][1], name))]


def listed(names, limit=10):
    text = " ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare_order(args, size, pins, reference_size, reference_pins):
    places = edge_places(size, pins)
    reference_places = edge_places(reference_size, reference_pins)
    faults = []
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    common = sorted(set(pins) & set(reference_pins))
    for name in common:
        entry, reference = pins[name], reference_pins[name]
        for field in ("direction", "use"):
            if entry[field] != reference[field]:
                faults.append(f"pin {name} {field} {entry[field]} against {reference[field]}")
        layers = sorted({layer for layer, _ in entry["shapes"]})
        reference_layers = sorted({layer for layer, _ in reference["shapes"]})
        if layers != reference_layers:
            faults.append(f"pin {name} on {' '.join(layers)} against {' '.join(reference_layers)}")
        if places[name][0] != reference_places[name][0]:
            faults.append(f"pin {name} on side {places[name][0]} against {reference_places[name][0]}")
    same_side = [name for name in common if places[name][0] == reference_places[name][0]]
    counts = []
    for side, direction in SIDES:
        order = edge_order(places, same_side, side)
        reference_order = edge_order(reference_places, same_side, side)
        counts.append(f"{side} {len(order)}")
        different = [index for index, (name, other) in enumerate(zip(order, reference_order)) if name != other]
        if different:
            first, last = different[0], different[-1] + 1
            faults.append(f"{side} edge order ({direction}) differs at places {first + 1} to {last} of {len(order)}: "
                          f"{listed(order[first:last])} against {listed(reference_order[first:last])}")
    interior = sum(1 for name in pins if places[name][0] == "none")
    print(f"pin order: {len(pins)} pins in {args.lef}, {len(reference_pins)} in {args.reference}; on the same side "
          f"in both: {', '.join(counts)}; {interior} touch no edge")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL pin order: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
        sys.exit(1)
    print(f"PASS pin order: {len(pins)} pins with the reference's direction, use, layers, side and order along "
          f"each edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract to judge")
    parser.add_argument("--reference", required=True, help="the abstract whose pins it must keep")
    parser.add_argument("--order", action="store_true",
                        help="compare names, direction, use, layers, sides and the order along each edge only")
    args = parser.parse_args()
    try:
        size, pins = read_pins(args.lef)
        reference_size, reference_pins = read_pins(args.reference)
    except LefError as error:
        print(f"FAIL pins: cannot run: {error}")
        sys.exit(1)
    if args.order:
        compare_order(args, size, pins, reference_size, reference_pins)
        return

    faults = []
    if size != reference_size:
        faults.append(f"size {size[0]} x {size[1]} against {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    same = 0
    for name in sorted(set(pins) & set(reference_pins)):
        if pins[name] == reference_pins[name]:
            same += 1
        else:
            faults.append(f"pin {name} differs: {pins[name]} against {reference_pins[name]}")
    print(f"pins: {len(pins)} in {args.lef}, {len(reference_pins)} in {args.reference}, {same} identical in "
          f"direction, use, layer and shape")
    for fault in faults[:20]:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL pins: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS pins: size {size[0]} x {size[1]}, {same} pins identical")


if __name__ == "__main__":
    main()
