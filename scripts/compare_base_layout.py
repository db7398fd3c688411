#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys
from decimal import Decimal

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
SKIPPED_SECTIONS = ("NETS", "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS",
                    "STYLES", "PINPROPERTIES", "SLOTS")
STATUSES = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
VIA_KEYWORDS = ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN",
                "RECT", "POLYGON")
KEY_WIDTH = {"design": 1, "units": 1, "diearea": 1, "rows": 1, "rows-digest": 1, "pin": 2, "macro": 2,
             "blockage": 2, "specialnet": 2, "elements": 2, "digest": 2, "wires": 4, "vias": 5, "via": 2}


class LayoutError(Exception):
    pass


def fail(where, text):
    raise LayoutError(f"{where}: {text}")


class Tokens:
    def __init__(self, words, where):
        self.words = words
        self.index = 0
        self.where = where

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            fail(self.where, f"expected {expected or 'a word'}, found {word or 'the end of the statement'}")
        self.index += 1
        return word

    def integer(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            fail(self.where, f"expected a number, found {word}")

    def point(self, previous=None):
        self.take("(")
        values = []
        for axis in range(2):
            word = self.take()
            if word == "*":
                if previous is None:
                    fail(self.where, "a point repeats a coordinate with no point before it")
                values.append(previous[axis])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    fail(self.where, f"expected a coordinate, found {word}")
        extension = None
        if self.peek() != ")":
            extension = self.integer()
        self.take(")")
        return tuple(values), extension

    def done(self):
        return self.index >= len(self.words)


def micrometres(value, scale):
    return str(Decimal(value) / Decimal(scale))


def digest(lines):
    return hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()


def section_statements(stream, name, count, path, start):
    """each statement of a section as its first line number and its words, up to END name"""
    statements = []
    words = []
    first = None
    for number, raw in stream:
        line = raw.split()
        if not line:
            continue
        if line == ["END", name]:
            if words:
                fail(f"{path}:{first}", f"statement in {name} has no closing ';'")
            if len(statements) != count:
                fail(f"{path}:{start}", f"{name} gives {count} statements and holds {len(statements)}")
            return statements
        if not words:
            if line[0] != "-":
                fail(f"{path}:{number}", f"unparsed line in {name}: {raw.strip()}")
            first = number
        if ";" in line[:-1]:
            fail(f"{path}:{number}", f"unparsed line in {name}: {raw.strip()}")
        words += line
        if line[-1] == ";":
            statements.append((first, words[:-1]))
            words = []
    fail(path, f"{name} has no END {name}")


def parse_placement(tokens):
    status = tokens.take()
    if status == "UNPLACED":
        return ("UNPLACED",)
    (x, y), extension = tokens.point()
    if extension is not None:
        fail(tokens.where, "a placement point has a third value")
    orientation = tokens.take()
    if orientation not in ORIENTATIONS:
        fail(tokens.where, f"unknown orientation {orientation}")
    return (status, x, y, orientation)


def read_via(words, where):
    tokens = Tokens(words, where)
    tokens.take("-")
    name = tokens.take()
    parts = []
    while not tokens.done():
        tokens.take("+")
        keyword = tokens.take()
        if keyword not in VIA_KEYWORDS:
            fail(where, f"unparsed via keyword {keyword}")
        part = [keyword]
        while not tokens.done() and tokens.peek() != "+":
            part.append(tokens.take())
        parts.append(" ".join(part))
    return name, " + ".join(parts)


def read_component(words, where):
    tokens = Tokens(words, where)
    tokens.take("-")
    name = tokens.take()
    master = tokens.take()
    placement = None
    while not tokens.done():
        tokens.take("+")
        keyword = tokens.peek()
        if keyword == "SOURCE":
            tokens.take()
            tokens.take()
        elif keyword in STATUSES or keyword == "UNPLACED":
            placement = parse_placement(tokens)
        else:
            fail(where, f"unparsed component keyword {keyword}")
    return name, master, placement or ("UNPLACED",)


def read_pin(words, where):
    tokens = Tokens(words, where)
    tokens.take("-")
    name = tokens.take()
    fields = {"NET": None, "DIRECTION": "-", "USE": "-"}
    special = False
    ports = []
    port = None
    while not tokens.done():
        tokens.take("+")
        keyword = tokens.take()
        if keyword in ("NET", "DIRECTION", "USE"):
            fields[keyword] = tokens.take()
        elif keyword == "SPECIAL":
            special = True
        elif keyword == "PORT":
            port = {"shapes": [], "placement": ("UNPLACED",)}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "placement": ("UNPLACED",)}
                ports.append(port)
            layer = tokens.take()
            low, low_extension = tokens.point()
            high, high_extension = tokens.point()
            if low_extension is not None or high_extension is not None:
                fail(where, f"pin {name}: a shape point has a third value")
            port["shapes"].append(f"{layer} {low[0]} {low[1]} {high[0]} {high[1]}")
        elif keyword in STATUSES or keyword == "UNPLACED":
            if port is None:
                port = {"shapes": [], "placement": ("UNPLACED",)}
                ports.append(port)
            tokens.index -= 1
            port["placement"] = parse_placement(tokens)
        else:
            fail(where, f"pin {name}: unparsed keyword {keyword}")
    if fields["NET"] is None:
        fail(where, f"pin {name} names no net")
    parts = [f"net {fields['NET']}", f"direction {fields['DIRECTION']}", f"use {fields['USE']}"]
    if special:
        parts.append("special")
    for port in ports:
        if not port["shapes"]:
            fail(where, f"pin {name}: a port has no shape")
        parts.append("port " + " ".join(str(value) for value in port["placement"]))
        parts += [f"layer {shape}" for shape in port["shapes"]]
    return name, " ".join(parts)


def read_blockage(words, where):
    tokens = Tokens(words, where)
    tokens.take("-")
    kind = tokens.take()
    parts = [kind]
    if kind == "LAYER":
        parts.append(tokens.take())
    elif kind != "PLACEMENT":
        fail(where, f"unparsed blockage kind {kind}")
    rectangles = 0
    while not tokens.done():
        word = tokens.take()
        if word == "+":
            option = tokens.take()
            if option in ("SOFT", "PUSHDOWN", "FILLS", "EXCEPTPGNET"):
                parts.append(option)
            elif option in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH"):
                parts += [option, tokens.take()]
            else:
                fail(where, f"unparsed blockage option {option}")
        elif word == "RECT":
            low, _ = tokens.point()
            high, _ = tokens.point()
            parts.append(f"RECT {low[0]} {low[1]} {high[0]} {high[1]}")
            rectangles += 1
        else:
            fail(where, f"unparsed blockage word {word}")
    if rectangles == 0:
        fail(where, "a blockage has no rectangle")
    return " ".join(parts)


def read_routing(tokens, net, element_lines, wires, vias, via_names):
    """one wiring element from its layer up to the next NEW, + or the end; wires and vias are counted by layer and
    shape"""
    where = tokens.where
    layer = tokens.take()
    width = tokens.integer()
    shape = "-"
    if tokens.peek() == "+" and tokens.peek(1) == "SHAPE":
        tokens.take()
        tokens.take()
        shape = tokens.take()
    if tokens.peek() != "(":
        fail(where, f"net {net}: unparsed wiring on {layer} after its width: {tokens.peek()}")
    current, extension = tokens.point()
    while not tokens.done() and tokens.peek() not in ("NEW", "+"):
        if tokens.peek() == "(":
            following, next_extension = tokens.point(current)
            if following[0] != current[0] and following[1] != current[1]:
                fail(where, f"net {net}: a diagonal wire on {layer}")
            low, high = sorted([(current, extension), (following, next_extension)],
                               key=lambda item: item[0])
            element_lines.append(f"wire {layer} {width} {shape} {low[0][0]} {low[0][1]} {low[1]} "
                                 f"{high[0][0]} {high[0][1]} {high[1]}")
            length = abs(following[0] - current[0]) + abs(following[1] - current[1])
            entry = wires.setdefault((layer, shape), [0, 0, 0])
            entry[0] += 1
            entry[1] += length
            entry[2] += length * width
            current, extension = following, next_extension
        else:
            name = tokens.take()
            if name in ("DO", "MASK", "RECT", "VIRTUAL", "STYLE"):
                fail(where, f"net {net}: unparsed wiring word {name}")
            orientation = "N"
            if tokens.peek() in ORIENTATIONS:
                orientation = tokens.take()
            if tokens.peek() == "DO":
                fail(where, f"net {net}: via arrays are not read")
            element_lines.append(f"via {layer} {shape} {name} {orientation} {current[0]} {current[1]}")
            key = (layer, shape, name)
            vias[key] = vias.get(key, 0) + 1
            via_names.add(name)


def read_special_net(words, where):
    tokens = Tokens(words, where)
    tokens.take("-")
    name = tokens.take()
    connections = []
    while tokens.peek() == "(":
        tokens.take()
        part = [tokens.take(), tokens.take()]
        if tokens.peek() == "+":
            tokens.take()
            part.append(tokens.take("SYNTHESIZED"))
        tokens.take(")")
        connections.append("( " + " ".join(part) + " )")
    use = "-"
    element_lines = []
    wires = {}
    vias = {}
    via_names = set()
    routed = False
    while not tokens.done():
        if tokens.peek() == "NEW":
            if not routed:
                fail(where, f"net {name}: NEW before any wiring")
            tokens.take()
            read_routing(tokens, name, element_lines, wires, vias, via_names)
            continue
        tokens.take("+")
        keyword = tokens.take()
        if keyword == "USE":
            use = tokens.take()
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            routed = True
            read_routing(tokens, name, element_lines, wires, vias, via_names)
        else:
            fail(where, f"net {name}: unparsed keyword {keyword}")
    header = f"use {use} connections {' '.join(sorted(connections))}"
    return name, header, element_lines, wires, vias, via_names


def read_row(words, where):
    tokens = Tokens(words, where)
    tokens.take("ROW")
    name, site = tokens.take(), tokens.take()
    x, y = tokens.integer(), tokens.integer()
    orientation = tokens.take()
    if orientation not in ORIENTATIONS:
        fail(where, f"row {name}: unknown orientation {orientation}")
    parts = [name, site, str(x), str(y), orientation]
    if tokens.peek() == "DO":
        tokens.take()
        parts += ["DO", str(tokens.integer()), tokens.take("BY"), str(tokens.integer())]
        if tokens.peek() == "STEP":
            parts += [tokens.take(), str(tokens.integer()), str(tokens.integer())]
    if not tokens.done():
        fail(where, f"row {name}: unparsed word {tokens.peek()}")
    return " ".join(parts)


def read_def(path, macros):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}")
    stream = iter(enumerate(text.splitlines(), 1))
    layout = {"design": None, "units": None, "diearea": None, "rows": [], "vias": {}, "macros": {}, "pins": {},
              "blockages": [], "nets": {}, "components": 0}
    seen = set()
    for number, raw in stream:
        words = raw.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword in SECTIONS:
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                fail(where, f"unparsed {keyword} header")
            if keyword in seen:
                fail(where, f"{keyword} given twice")
            seen.add(keyword)
            for first, statement in section_statements(stream, keyword, int(words[1]), path, number):
                place = f"{path}:{first}"
                if keyword == "VIAS":
                    name, definition = read_via(statement, place)
                    layout["vias"][name] = definition
                elif keyword == "COMPONENTS":
                    name, master, placement = read_component(statement, place)
                    layout["components"] += 1
                    if master in macros:
                        layout["macros"][name] = f"{master} " + " ".join(str(value) for value in placement)
                elif keyword == "PINS":
                    name, description = read_pin(statement, place)
                    if name in layout["pins"]:
                        fail(place, f"pin {name} given twice")
                    layout["pins"][name] = description
                elif keyword == "BLOCKAGES":
                    layout["blockages"].append(read_blockage(statement, place))
                else:
                    net = read_special_net(statement, place)
                    if net[0] in layout["nets"]:
                        fail(place, f"special net {net[0]} given twice")
                    layout["nets"][net[0]] = net[1:]
        elif keyword in SKIPPED_SECTIONS and len(words) == 3 and words[2] == ";":
            for _, skipped in stream:
                if skipped.split() == ["END", keyword]:
                    break
            else:
                fail(where, f"{keyword} has no END {keyword}")
        elif keyword == "DESIGN":
            if len(words) != 3 or words[2] != ";":
                fail(where, "unparsed DESIGN line")
            layout["design"] = words[1]
        elif keyword == "UNITS":
            if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                fail(where, "unparsed UNITS line")
            layout["units"] = int(words[3])
        elif keyword == "DIEAREA":
            if words[-1] != ";":
                fail(where, "unparsed DIEAREA line")
            tokens = Tokens(words[1:-1], where)
            points = []
            while not tokens.done():
                point, extension = tokens.point()
                if extension is not None:
                    fail(where, "unparsed DIEAREA line")
                points.append(point)
            if len(points) < 2:
                fail(where, "DIEAREA has fewer than two points")
            layout["diearea"] = " ".join(f"{x} {y}" for x, y in points)
        elif keyword == "ROW":
            if words[-1] != ";":
                fail(where, "unparsed ROW line")
            layout["rows"].append(read_row(words[:-1], where))
    for name in ("design", "units", "diearea"):
        if layout[name] is None:
            fail(path, f"no {name.upper()} statement")
    if not layout["rows"]:
        fail(path, "no ROW statement")
    for name in SECTIONS:
        if name not in seen:
            fail(path, f"no {name} section")
    return layout


def reference_lines(layout, special_nets):
    units = layout["units"]
    lines = [f"design {layout['design']}", f"units {units}", f"diearea {layout['diearea']}",
             f"rows {len(layout['rows'])}", f"rows-digest {digest(layout['rows'])}"]
    for name in sorted(layout["pins"]):
        lines.append(f"pin {name} {layout['pins'][name]}")
    for name in sorted(layout["macros"]):
        lines.append(f"macro {name} {layout['macros'][name]}")
    for index, blockage in enumerate(sorted(layout["blockages"]), 1):
        lines.append(f"blockage {index} {blockage}")
    missing = [name for name in special_nets if name not in layout["nets"]]
    if missing:
        raise LayoutError(f"no special net {', '.join(missing)}")
    used_vias = set()
    for name in sorted(layout["nets"]):
        header, element_lines, wires, vias, via_names = layout["nets"][name]
        lines.append(f"specialnet {name} {header}")
        lines.append(f"elements {name} {len(element_lines)}")
        lines.append(f"digest {name} {digest([header] + element_lines)}")
        for (layer, shape), (count, length, area) in sorted(wires.items()):
            lines.append(f"wires {name} {layer} {shape} count {count} length {micrometres(length, units)} "
                         f"area {micrometres(area, units * units)}")
        for (layer, shape, via), count in sorted(vias.items()):
            lines.append(f"vias {name} {layer} {shape} {via} count {count}")
        used_vias |= via_names
    for name in sorted(used_vias):
        lines.append(f"via {name} {layout['vias'].get(name, 'not defined in the DEF')}")
    return lines


def keyed(lines, where):
    records = {}
    order = []
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        width = KEY_WIDTH.get(words[0])
        if width is None or len(words) < width:
            fail(f"{where}:{number}", f"unparsed line: {line}")
        key = " ".join(words[:width])
        if key in records:
            fail(f"{where}:{number}", f"{key} given twice")
        records[key] = " ".join(words[width:])
        order.append(key)
    return records, order


def summary(records):
    count = {kind: sum(1 for key in records if key.split()[0] == kind) for kind in ("pin", "macro", "blockage")}
    nets = [key.split()[1] for key in records if key.split()[0] == "specialnet"]
    elements = sum(int(records[f"elements {net}"]) for net in nets if f"elements {net}" in records)
    return (f"{count['pin']} pins, {count['macro']} macros, {count['blockage']} blockages, rows "
            f"{records.get('rows', '?')}, special nets {' '.join(nets)} with {elements} wiring elements")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write-reference", nargs=2, metavar=("DEF", "OUT"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--reference")
    parser.add_argument("--macros", nargs="+", default=["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"])
    parser.add_argument("--special-nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    if (args.write_reference and (args.def_file or args.reference)) or \
            (not args.write_reference and not (args.def_file and args.reference)):
        parser.error("give --write-reference DEF OUT, or --def and --reference")

    if args.write_reference:
        def_file, output = args.write_reference
        try:
            layout = read_def(def_file, set(args.macros))
            lines = reference_lines(layout, args.special_nets)
        except LayoutError as error:
            print(f"FAIL base layout reference: cannot run: {error}")
            return 1
        with open(def_file, "rb") as source:
            source_digest = hashlib.sha256(source.read()).hexdigest()
        with open(output, "w") as stream:
            stream.write(f"# written by scripts/compare_base_layout.py --write-reference from "
                         f"{os.path.basename(def_file)} (sha256 {source_digest})\n")
            stream.write("\n".join(lines) + "\n")
        records, _ = keyed(enumerate(lines, 1), output)
        print(f"base layout reference: {summary(records)}, {os.path.getsize(output)} bytes in {output}")
        return 0

    try:
        layout = read_def(args.def_file, set(args.macros))
        lines = reference_lines(layout, args.special_nets)
        records, order = keyed(enumerate(lines, 1), args.def_file)
        with open(args.reference) as stream:
            reference, reference_order = keyed(enumerate(stream.read().splitlines(), 1), args.reference)
    except LayoutError as error:
        print(f"FAIL base layout: cannot run: {error}")
        return 1
    except OSError as error:
        print(f"FAIL base layout: cannot run: cannot read {error.filename}: {error.strerror}")
        return 1
    if not reference:
        print(f"FAIL base layout: cannot run: {args.reference} holds no record")
        return 1

    differences = 0
    for key in reference_order + [key for key in order if key not in reference]:
        if key not in records:
            print(f"difference: {key}: not in the DEF; reference {reference[key]}")
        elif key not in reference:
            print(f"difference: {key}: not in the reference; DEF {records[key]}")
        elif records[key] != reference[key]:
            print(f"difference: {key}: DEF {records[key]}; reference {reference[key]}")
        else:
            continue
        differences += 1
    print(f"base layout: {args.def_file} against {args.reference}: {summary(records)}")
    if differences:
        print(f"FAIL base layout: {differences} {'difference' if differences == 1 else 'differences'}")
        return 1
    print(f"PASS base layout: all {len(reference)} records equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
