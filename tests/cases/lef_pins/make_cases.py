#!/usr/bin/env python3
import argparse
import os

# each case with the reference it is compared with, the mode, what it holds and the line that the comparison must give
CASES = {
    "same": ("reference", "exact", "the reference's pins in another order",
             "PASS pins: size 20.0 x 10.0, 3 pins identical"),
    "moved": ("reference", "exact", "pin b 0.048 um further east", "fault: pin b differs"),
    "missing": ("reference", "exact", "no pin c", "fault: pin c is missing"),
    "layer": ("reference", "exact", "pin a on M4 in place of M5", "fault: pin a differs"),
    "truncated": ("reference", "exact", "the file ends inside pin b", "FAIL pins: cannot run: "),
    "order_outline": ("order_reference", "order", "the same pins in a 24 x 15 um outline, in the same order",
                      "PASS pin order: 12 pins with the reference's direction, use, layers, side and order"),
    "order_swapped": ("order_reference", "order", "pins n1 and n2 swapped along the north edge",
                      "fault: north edge order (west to east) differs at places 2 to 3 of 4: n2 n1 against n1 n2"),
    "order_side": ("order_reference", "order", "pin s1 on the east edge in place of the south edge, still on M5",
                   "fault: pin s1 on side east against south"),
    "order_layer": ("order_reference", "order", "pin w1 on M6 in place of M4", "fault: pin w1 on M6 against M4"),
    "order_missing": ("order_reference", "order", "no pin e1", "fault: pin e1 is missing"),
}
PINS = [("a", "INPUT", "M5", (1.0, 9.916, 1.024, 10.0)),
        ("b", "OUTPUT", "M5", (5.0, 0.0, 5.024, 0.084)),
        ("c", "INPUT", "M4", (0.0, 4.0, 0.084, 4.024))]

# pins of the order cases by side, with their place along the edge as a share of its length
ORDER_PINS = [("n0", "INPUT", "north", 0.1), ("n1", "INPUT", "north", 0.3), ("n2", "OUTPUT", "north", 0.5),
              ("n3", "OUTPUT", "north", 0.7), ("s0", "INPUT", "south", 0.2), ("s1", "OUTPUT", "south", 0.6),
              ("w0", "INPUT", "west", 0.2), ("w1", "INPUT", "west", 0.45), ("w2", "OUTPUT", "west", 0.7),
              ("e0", "OUTPUT", "east", 0.3), ("e1", "INPUT", "east", 0.6)]
SIDE_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}


def pin_lines(name, direction, use, layer, box):
    return [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
            f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:g}" for value in box) + " ;",
            "    END", f"  END {name}"]


def edge_box(side, share, width, height):
    if side in ("north", "south"):
        x = round(share * width / 0.048) * 0.048
        y1, y2 = (height - 0.084, height) if side == "north" else (0.0, 0.084)
        return (round(x - 0.012, 3), round(y1, 3), round(x + 0.012, 3), round(y2, 3))
    y = round(share * height / 0.048) * 0.048
    x1, x2 = (width - 0.084, width) if side == "east" else (0.0, 0.084)
    return (round(x1, 3), round(y - 0.012, 3), round(x2, 3), round(y + 0.012, 3))


def write_order_lef(path, case):
    width, height = (30.0, 12.0) if case == "order_reference" else (24.0, 15.0)
    pins = [list(pin) + [SIDE_LAYERS[pin[2]]] for pin in ORDER_PINS]
    places = {pin[0]: pin for pin in pins}
    if case == "order_swapped":
        places["n1"][3], places["n2"][3] = places["n2"][3], places["n1"][3]
    if case == "order_side":
        places["s1"][2:4] = ["east", 0.45]
    if case == "order_layer":
        places["w1"][4] = "M6"
    if case == "order_missing":
        pins.remove(places["e1"])
    lines = ["VERSION 5.8 ;", "MACRO block", "  CLASS BLOCK ;", f"  SIZE {width:g} BY {height:g} ;"]
    for name, direction, side, share, layer in pins:
        lines += pin_lines(name, direction, "SIGNAL", layer, edge_box(side, share, width, height))
    lines += pin_lines("vdd", "INOUT", "POWER", "M9", (2.0, 1.0, 3.6, height - 1.0))
    lines += ["END block", "END LIBRARY"]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def write_lef(path, case):
    pins = list(PINS)
    if case == "same":
        pins.reverse()
    if case == "moved":
        pins[1] = ("b", "OUTPUT", "M5", (5.048, 0.0, 5.072, 0.084))
    if case == "missing":
        pins = pins[:2]
    if case == "layer":
        pins[0] = ("a", "INPUT", "M4", pins[0][3])
    lines = ["VERSION 5.8 ;", "MACRO block", "  CLASS BLOCK ;", "  SIZE 20.0 BY 10.0 ;"]
    for name, direction, layer, box in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value}" for value in box) + " ;",
                  "    END", f"  END {name}"]
    lines += ["END block", "END LIBRARY"]
    if case == "truncated":
        lines = lines[:lines.index("  END b")]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    write_lef(os.path.join(args.out, "reference.lef"), "reference")
    write_order_lef(os.path.join(args.out, "order_reference.lef"), "order_reference")
    with open(os.path.join(args.out, "expected.txt"), "w") as stream:
        for case, (reference, mode, text, line) in CASES.items():
            writer = write_order_lef if mode == "order" else write_lef
            writer(os.path.join(args.out, f"{case}.lef"), case)
            stream.write(f"{case} {reference} {mode} {line}\n")
            print(f"{case}.lef: {text}")


if __name__ == "__main__":
    main()
