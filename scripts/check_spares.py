#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)$")
GROUP_MIX = {
    "nand2": r"NAND2x1_ASAP7_75t_L",
    "nor2": r"NOR2x1_ASAP7_75t_L",
    "aoi22": r"AOI22x1_ASAP7_75t_L",
    "oai22": r"OAI22x1_ASAP7_75t_L",
    "ao22": r"AO22x1_ASAP7_75t_L",
    "inv0": r"INVx1_ASAP7_75t_L",
    "inv1": r"INVx1_ASAP7_75t_L",
    "buf": r"BUFx2_ASAP7_75t_L",
    "flop": r"SDFHx1_ASAP7_75t_(L|SL|R)",
    "tielo": r"TIELOx1_ASAP7_75t_L",
}
TIE_KIND = "tielo"
FLOP_KIND = "flop"
FLOP_INPUTS = ("SI", "SE", "D", "CLK")
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
            "SPECIALNETS", "NETS", "GROUPS", "STYLES", "FILLS", "SCANCHAINS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "PROPERTY", "REGION", "EEQMASTER", "MASKSHIFT",
                     "UNPLACED", "GENERATE"}


class CheckError(Exception):
    pass


def read_lef(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.lef")))
            if not found:
                raise CheckError(f"no LEF in {path}")
            files.extend(found)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise CheckError(f"LEF {path} is missing")
    masters = {}
    for path in files:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = {"class": [], "size": None, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1:]
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION" and len(words) > 1:
                    master["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE" and len(words) > 1:
                    master["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not masters:
        raise CheckError("the LEF files hold no cell")
    return masters


# statements end at a semicolon, and the END line of a section or of the design stands alone
def statements(path):
    statement = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not statement and words[0] == "END":
                yield number, words
                continue
            for word in words:
                statement.append(word)
                if word == ";":
                    yield number, statement
                    statement = []
    if statement:
        yield None, statement


def parse_component(words, line):
    if len(words) < 4 or words[0] != "-":
        raise CheckError(f"line {line}: unread component {' '.join(words[:6])}")
    name, master = words[1], words[2]
    placement = None
    index = 3
    while index < len(words) - 1:
        if words[index] != "+":
            raise CheckError(f"line {line}: unread component option {words[index]} of {name}")
        keyword = words[index + 1]
        if keyword in PLACEMENTS:
            if len(words) < index + 7 or words[index + 2] != "(" or words[index + 5] != ")":
                raise CheckError(f"line {line}: unread placement of {name}")
            placement = (keyword, int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        elif keyword in COMPONENT_OPTIONS:
            index += 2
            while index < len(words) - 1 and words[index] != "+":
                index += 1
        else:
            raise CheckError(f"line {line}: unknown component option {keyword} of {name}")
    return name, master, placement


def parse_net(words, line):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"line {line}: unread net {' '.join(words[:6])}")
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise CheckError(f"line {line}: unclosed connection in net {name}") from None
        inside = words[index + 1:close]
        if len(inside) < 2 or inside[2:] not in ([], ["+", "SYNTHESIZED"]):
            raise CheckError(f"line {line}: unread connection {' '.join(inside)} in net {name}")
        connections.append((inside[0], inside[1]))
        index = close + 1
    if words[index] not in ("+", ";"):
        raise CheckError(f"line {line}: unread word {words[index]} in net {name}")
    return name, connections


def read_def(path):
    design = {"dbu": None, "die": None, "components": {}, "nets": {}, "ports": {}}
    section = None
    declared = None
    count = 0
    ended = False
    for line, words in statements(path):
        if line is None:
            raise CheckError(f"{path} ends inside a statement: {' '.join(words[:6])}")
        if words[0] == "END":
            if section is not None and words[1:] == [section]:
                if section in ("COMPONENTS", "NETS", "PINS") and declared != count:
                    raise CheckError(f"{path}: {section} declares {declared} and holds {count}")
                section = None
                continue
            if section is None and words[1:] == ["DESIGN"]:
                ended = True
                break
            raise CheckError(f"line {line}: unexpected {' '.join(words)}")
        if section == "COMPONENTS":
            name, master, placement = parse_component(words, line)
            design["components"][name] = (master, placement)
        elif section == "NETS":
            name, connections = parse_net(words, line)
            design["nets"][name] = connections
        elif section == "PINS":
            if len(words) < 2 or words[0] != "-":
                raise CheckError(f"line {line}: unread pin {' '.join(words[:6])}")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words[:-1] else None
            design["ports"][words[1]] = direction
        if section is not None:
            count += 1
            continue
        keyword = words[0]
        if keyword in SECTIONS:
            section = keyword
            declared = int(words[1]) if len(words) == 3 and words[1].isdigit() else None
            count = 0
        elif keyword == "UNITS":
            design["dbu"] = int(words[3])
        elif keyword == "DIEAREA":
            design["die"] = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif keyword not in STATEMENTS:
            raise CheckError(f"line {line}: unknown statement {keyword}")
    if section is not None:
        raise CheckError(f"{path}: section {section} has no end")
    if not ended:
        raise CheckError(f"{path} has no END DESIGN")
    if design["dbu"] is None or not design["die"]:
        raise CheckError(f"{path} has no units or die area")
    if not design["components"]:
        raise CheckError(f"{path} has no components")
    return design


CLOCK_STEPS = ((r"(BUF|HB)", "A", 0), (r"(INV|CKINV)", "A", 1), (r"ICG", "CLK", 0))
ENABLE_STEPS = ((r"(BUF|HB)", "A", 0), (r"(INV|CKINV)", "A", 1))
TRACE_LIMIT = 64
LISTED_LOADS = 4


# the change's record of the spares it takes: label, instance, group, master, centre x and y, farthest input driver
def read_used(path):
    used = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) not in (4, 6, 7):
                raise CheckError(f"{path} line {number}: unread record {line.strip()}")
            label, instance, group, master = fields[:4]
            if instance in used:
                raise CheckError(f"{path} line {number}: {instance} is listed twice")
            used[instance] = {
                "label": label, "group": int(group), "master": master,
                "point": (float(fields[4]), float(fields[5])) if len(fields) > 4 else None,
                "farthest": float(fields[6]) if len(fields) > 6 else None,
            }
    if not used:
        raise CheckError(f"{path} lists no spare")
    return used


def pin_direction(design, masters, instance, pin):
    if instance == "PIN":
        if pin not in design["ports"]:
            raise CheckError(f"port {pin} is on a net and not in the PINS section")
        # a block input drives the nets inside
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(design["ports"][pin], design["ports"][pin])
    lef_pin = masters[design["components"][instance][0]]["pins"].get(pin)
    if lef_pin is None:
        raise CheckError(f"{design['components'][instance][0]} has no pin {pin} ({instance})")
    return lef_pin["direction"]


def net_drivers(design, masters, net):
    return [(instance, pin) for instance, pin in design["nets"][net]
            if pin_direction(design, masters, instance, pin) == "OUTPUT"]


# the port that drives a net through the cells of steps, and the inversions on the way; None where the trace stops
def trace_back(design, masters, pin_nets, net, steps):
    inversions = 0
    for _ in range(TRACE_LIMIT):
        drivers = net_drivers(design, masters, net)
        if len(drivers) != 1:
            return None, inversions
        instance, pin = drivers[0]
        if instance == "PIN":
            return pin, inversions
        master = design["components"][instance][0]
        step = next(((source, invert) for pattern, source, invert in steps if re.match(pattern, master)), None)
        nets = pin_nets.get((instance, step[0]), []) if step else []
        if len(nets) != 1:
            return None, inversions
        net = nets[0]
        inversions += step[1]
    return None, inversions


def centre_of(design, masters, name):
    master, placement = design["components"][name]
    if placement is None or masters[master]["size"] is None:
        return None
    width, height = masters[master]["size"]
    if placement[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (placement[1] / dbu + width / 2, placement[2] / dbu + height / 2)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def worst_reach(standard, centres):
    worst = (0.0, None, None)
    points = list(centres.items())
    for name, centre in standard:
        group, nearest = min(((group, abs(centre[0] - point[0]) + abs(centre[1] - point[1]))
                              for group, point in points),
                             key=lambda item: item[1])
        if nearest > worst[0]:
            worst = (nearest, name, group)
    return worst


def describe_loads(loads):
    names = [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}" for instance, pin in loads]
    text = ", ".join(names[:LISTED_LOADS])
    if len(names) > LISTED_LOADS:
        text += f" and {len(names) - LISTED_LOADS} more"
    return text


# A taken spare drives a load from each output, and each input is on a net with one driver or still on its own
# group's tie net. A taken flop is clocked from a clock port, and joins the scan-enable tree when its SI is used.
def check_used(design, masters, pin_nets, name, kind, group, tie_net, tie_groups, record, args):
    faults = []
    master = design["components"][name][0]
    if record["group"] != group:
        faults.append(f"the change lists {name} in group {record['group']}")
    if record["master"] != master:
        faults.append(f"the change lists {name} as {record['master']}, the layout holds {master}")
    centre = centre_of(design, masters, name)
    if record["point"] and centre and manhattan(record["point"], centre) > 0.015:
        faults.append(f"the change lists {name} at {record['point'][0]:.2f} {record['point'][1]:.2f} um, the layout "
                      f"places its centre at {centre[0]:.2f} {centre[1]:.2f} um")
    outputs = []
    tied = []
    signal = []
    farthest = 0.0
    pins = masters[master]["pins"]
    for pin, lef_pin in pins.items():
        if lef_pin["use"] in ("POWER", "GROUND"):
            continue
        nets = pin_nets.get((name, pin), [])
        if lef_pin["direction"] == "OUTPUT":
            if not nets:
                faults.append(f"output {pin} is open")
                continue
            loads = [connection for connection in design["nets"][nets[0]] if connection != (name, pin)]
            others = [connection for connection in loads
                      if pin_direction(design, masters, *connection) == "OUTPUT"]
            loads = [connection for connection in loads if connection not in others]
            if others:
                faults.append(f"output {pin} shares net {nets[0]} with {describe_loads(others)}")
            if not loads:
                faults.append(f"output {pin} is on net {nets[0]}, which loads nothing")
            outputs.append(f"{pin} drives {nets[0]} to {describe_loads(loads) or 'nothing'}")
            continue
        if lef_pin["direction"] != "INPUT":
            raise CheckError(f"pin {pin} of {master} has no direction")
        if not nets:
            faults.append(f"input {pin} is open")
            continue
        net = nets[0]
        if net == tie_net:
            tied.append(pin)
        elif net in tie_groups:
            faults.append(f"input {pin} is on {net}, the tie net of group {tie_groups[net]}")
            continue
        elif len(net_drivers(design, masters, net)) != 1:
            faults.append(f"input {pin} is on net {net}, which has {len(net_drivers(design, masters, net))} drivers")
            continue
        else:
            signal.append(pin)
        for instance, _ in net_drivers(design, masters, net):
            if instance != "PIN" and centre and centre_of(design, masters, instance):
                farthest = max(farthest, manhattan(centre, centre_of(design, masters, instance)))
    if not outputs and not signal:
        faults.append("listed as taken and still wholly tied with its outputs open")
    if record["farthest"] is not None and centre and abs(record["farthest"] - farthest) > 0.015:
        faults.append(f"the change records its farthest input driver at {record['farthest']:.2f} um, the layout "
                      f"gives {farthest:.2f} um")

    scan = ""
    if kind == FLOP_KIND:
        clock = pin_nets.get((name, "CLK"), [None])[0]
        if clock is None or clock == tie_net:
            faults.append(f"CLK is on {clock or 'no net'}, not on a clock net")
        else:
            port, inversions = trace_back(design, masters, pin_nets, clock, CLOCK_STEPS)
            if port not in args.clock_port or inversions % 2:
                faults.append(f"CLK is on {clock}, which "
                              + (f"reaches {port} inverted" if port in args.clock_port
                                 else f"no clock port ({', '.join(args.clock_port)}) drives"))
            scan = f"; CLK on {clock} from {port}"
        scan_in = pin_nets.get((name, "SI"), [None])[0]
        enable = pin_nets.get((name, "SE"), [None])[0]
        if scan_in is not None and scan_in != tie_net:
            port, inversions = trace_back(design, masters, pin_nets, enable, ENABLE_STEPS) if enable else (None, 0)
            if port != args.scan_enable or inversions % 2:
                faults.append(f"SI is on {scan_in} and SE is on {enable or 'no net'}, not on the {args.scan_enable} "
                              f"tree")
            scan += f", SI on {scan_in}, SE on {enable} from {port}"
        elif enable != tie_net:
            faults.append(f"SI is tied and SE is on {enable or 'no net'}")
    text = (f"used {name} ({kind}, group {group}, {master}) as {record['label']}: {'; '.join(outputs) or 'no output'}; "
            f"inputs on signal nets {len(signal)} of {len(signal) + len(tied)}{scan}; farthest input driver "
            f"{farthest:.2f} um")
    return text, [f"used {name}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEF files")
    parser.add_argument("--min-groups", type=int, default=1)
    parser.add_argument("--share", type=float, nargs=2, default=(0.8, 1.5), metavar=("MIN", "MAX"),
                        help="spare cells in percent of the placed standard cells")
    parser.add_argument("--reach", type=float, default=30.0, help="um in x plus y from any standard cell to a group's centre")
    parser.add_argument("--group-radius", type=float, default=10.0, help="um from a group's centre to its cells")
    parser.add_argument("--used", help="the change's list of the spares it takes; without it every spare is free")
    parser.add_argument("--whole-reach", type=float,
                        help="um in x plus y from any standard cell to a group left whole, where some are taken")
    parser.add_argument("--clock-port", action="append", help="port that a taken flop's clock comes from")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    args.clock_port = args.clock_port or ["core_clk", "pclk"]

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    faults = []

    # components by role
    pin_nets = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_nets.setdefault(connection, []).append(net)
    groups = {}
    standard = []
    base = 0
    for name, (master, placement) in design["components"].items():
        if master not in masters:
            raise CheckError(f"no LEF for {master} ({name})")
        lef = masters[master]
        if lef["class"][:1] == ["BLOCK"]:
            continue
        if lef["class"][:1] != ["CORE"] and lef["class"][:1] != ["ENDCAP"]:
            raise CheckError(f"{master} ({name}) is of class {' '.join(lef['class'])}")
        physical = bool(PHYSICAL_CLASSES & set(lef["class"])) or master.startswith(PHYSICAL_PREFIXES)
        match = SPARE_NAME.match(name)
        if match:
            group, kind = int(match.group(1)), match.group(2)
            if kind not in GROUP_MIX:
                faults.append(f"{name} is of no kind of the group mix")
                continue
            if kind in groups.setdefault(group, {}):
                faults.append(f"group {group} holds two {kind} cells")
            groups[group][kind] = name
            if not re.fullmatch(GROUP_MIX[kind], master):
                faults.append(f"{name} is a {master}, not a {GROUP_MIX[kind]}")
        elif name.startswith("spare_"):
            faults.append(f"{name} is named as a spare and belongs to no group")
        if placement is None:
            if match or not physical:
                faults.append(f"{name} is not placed")
            continue
        if lef["size"] is None:
            raise CheckError(f"no LEF size for {master}")
        width, height = lef["size"]
        if placement[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (placement[1] / dbu + width / 2, placement[2] / dbu + height / 2)
        if not physical:
            standard.append((name, centre))
            if not (match and match.group(2) == TIE_KIND):
                base += 1

    # groups: count, numbering and mix
    numbers = sorted(groups)
    complete = [group for group in numbers if set(groups[group]) == set(GROUP_MIX)]
    spares = [name for group in numbers for kind, name in groups[group].items() if kind != TIE_KIND]
    print(f"spare cells: {args.def_file}")
    print(f"groups {len(numbers)}, {len(complete)} with the full mix of {len(GROUP_MIX)} cells "
          f"({', '.join(sorted(GROUP_MIX))})")
    if len(numbers) < args.min_groups:
        faults.append(f"{len(numbers)} groups, at least {args.min_groups} wanted")
    if numbers != list(range(len(numbers))):
        missing = sorted(set(range(max(numbers, default=-1) + 1)) - set(numbers))
        faults.append(f"groups are not numbered from 0 without a gap, missing {missing[:5]}")
    for group in numbers:
        lacking = sorted(set(GROUP_MIX) - set(groups[group]))
        if lacking:
            faults.append(f"group {group} lacks {', '.join(lacking)}")

    # share of the placed standard cells, taps, fill, decap and the spares' tie cells left out
    share = 100.0 * len(spares) / base if base else 0.0
    ties = sum(1 for group in numbers if TIE_KIND in groups[group])
    print(f"spare cells {len(spares)} and {ties} tie cells, placed standard cells {base} without taps, fill, decap "
          f"and the spares' tie cells, share {share:.2f}%")
    if not args.share[0] <= share <= args.share[1]:
        faults.append(f"spare share {share:.2f}%, allowed {args.share[0]} to {args.share[1]}%")

    # ties: each group's tie net loads its own group's spares alone
    tie_nets = {}
    for group in numbers:
        tie = groups[group].get(TIE_KIND)
        found = pin_nets.get((tie, "L"), []) if tie else []
        tie_nets[group] = found[0] if len(found) == 1 else None
        if tie and tie_nets[group] is None:
            faults.append(f"tie cell {tie} drives no single net")
        if tie_nets[group] is not None:
            for instance, pin in design["nets"][tie_nets[group]]:
                if (instance, pin) == (tie, "L"):
                    continue
                spare = SPARE_NAME.match(instance)
                if instance == "PIN" or not spare or int(spare.group(1)) != group:
                    faults.append(f"tie net {tie_nets[group]} of group {group} reaches {instance} {pin}")
    tie_groups = {net: group for group, net in tie_nets.items() if net is not None}

    # A spare that the change does not list is free: each input on its group's tie net, outputs on no net.
    listed = read_used(args.used) if args.used else {}
    taken = []
    free = {}
    for group in numbers:
        tie_net = tie_nets[group]
        for kind, name in groups[group].items():
            if kind == TIE_KIND:
                continue
            if name in listed:
                taken.append((group, kind, name))
                continue
            before = len(faults)
            for pin, lef_pin in masters[design["components"][name][0]]["pins"].items():
                if lef_pin["use"] in ("POWER", "GROUND"):
                    continue
                nets = pin_nets.get((name, pin), [])
                if lef_pin["direction"] == "OUTPUT":
                    if nets:
                        faults.append(f"output {name}/{pin} is on net {nets[0]}")
                elif lef_pin["direction"] == "INPUT":
                    if tie_net is None or nets != [tie_net]:
                        faults.append(f"input {name}/{pin} is on {nets[0] if nets else 'no net'}, not on the "
                                      f"group's tie net")
                else:
                    raise CheckError(f"pin {pin} of {design['components'][name][0]} has no direction")
            free[(group, kind)] = len(faults) == before
            if args.used and len(faults) > before:
                faults.append(f"{name} is connected and the change does not list it")
    for name in sorted(set(listed) - {name for _, _, name in taken}):
        faults.append(f"the change lists {name}, which is no spare cell of the layout")

    # spares taken by the change
    if args.used:
        print(f"spares taken {len(taken)} and free {sum(free.values())} of {len(spares)}, taken from groups "
              f"{', '.join(str(group) for group in sorted({group for group, _, _ in taken}))} by {args.used}")
        for group, kind, name in taken:
            text, found = check_used(design, masters, pin_nets, name, kind, group, tie_nets[group], tie_groups,
                                     listed[name], args)
            print(text)
            faults.extend(found)
        kinds = sorted({kind for group in numbers for kind in groups[group] if kind != TIE_KIND})
        print("free by kind: " + ", ".join(f"{kind} {sum(1 for (_, each), ok in free.items() if each == kind and ok)}"
                                           for kind in kinds))

    # flops out of the scan chains, but those that the change takes
    chained = []
    for group in numbers:
        flop = groups[group].get(FLOP_KIND)
        tie = groups[group].get(TIE_KIND)
        if flop is None or flop in listed:
            continue
        tie_pins = pin_nets.get((tie, "L"), [None])
        if any(pin_nets.get((flop, pin), []) != tie_pins for pin in FLOP_INPUTS) or pin_nets.get((flop, "QN")):
            chained.append(flop)
    flops = sum(1 for group in numbers if FLOP_KIND in groups[group])
    taken_flops = sum(1 for _, kind, _ in taken if kind == FLOP_KIND)
    print(f"spare flops {flops}, " + (f"{taken_flops} taken by the change, {len(chained)} others" if args.used else
                                      f"{len(chained)}")
          + f" with {', '.join(FLOP_INPUTS)} off the tie or QN on a net")
    if chained:
        faults.append(f"spare flops not held out of the scan chains: {', '.join(chained[:5])}")

    # groups stay small
    centres = {}
    widest = (0.0, None)
    placed = dict(standard)
    for group in numbers:
        points = [placed[name] for name in groups[group].values() if name in placed]
        if not points:
            continue
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        centres[group] = centre
        for name in groups[group].values():
            if name in placed:
                distance = math.dist(placed[name], centre)
                if distance > widest[0]:
                    widest = (distance, name)
    print(f"widest group: {widest[0]:.2f} um from its centre at {widest[1]}")
    if widest[0] > args.group_radius:
        faults.append(f"{widest[1]} stands {widest[0]:.2f} um from its group's centre, limit {args.group_radius} um")

    # reach of every standard cell, in x plus y from centre to centre, as a metal-only change routes
    worst = (0.0, None, None)
    if centres:
        worst = worst_reach(standard, centres)
        print(f"worst reach: {worst[0]:.2f} um from {worst[1]} to the centre of group {worst[2]}, "
              f"over {len(standard)} standard cells")
        if worst[0] > args.reach:
            faults.append(f"{worst[1]} lies {worst[0]:.2f} um from the nearest group centre, limit {args.reach} um")
    else:
        faults.append("no group has a placed cell, so the reach cannot be measured")

    # The reach limit holds while every group is whole. Once a change has taken spares, the reach of the groups
    # left whole is reported, and held to a limit only when one is given.
    whole = [group for group in complete if group in centres
             and all(free.get((group, kind)) for kind in groups[group] if kind != TIE_KIND)]
    whole_worst = None
    if args.used:
        print(f"groups left whole {len(whole)} of {len(numbers)}, taken from or faulty: "
              f"{', '.join(str(group) for group in numbers if group not in whole) or 'none'}")
        if whole:
            whole_worst = worst_reach(standard, {group: centres[group] for group in whole})
            limit = f"limit {args.whole_reach} um" if args.whole_reach is not None else "no limit"
            print(f"worst reach to a whole group: {whole_worst[0]:.2f} um from {whole_worst[1]} to the centre of "
                  f"group {whole_worst[2]}, {limit}")
            if args.whole_reach is not None and whole_worst[0] > args.whole_reach:
                faults.append(f"{whole_worst[1]} lies {whole_worst[0]:.2f} um from the nearest whole group, limit "
                              f"{args.whole_reach} um")
        else:
            faults.append("no group is left whole, so the reach of whole groups cannot be measured")

    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"FAIL spares: {len(faults)} faults")
        return 1
    print(f"PASS spares: groups {len(numbers)}, cells {len(spares)}, share {share:.2f}%, "
          + (f"{len(taken)} taken and {sum(free.values())} free, " if args.used else "")
          + f"every standard cell within {worst[0]:.2f} um of a group centre"
          + (f", {whole_worst[0]:.2f} um of a whole group ({len(whole)} left whole)" if whole_worst else ""))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL spares: cannot run: {error}")
        sys.exit(2)
