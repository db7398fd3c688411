#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION_RANGE = (0.50, 0.62)
TURNED = {"W", "E", "FW", "FE"}
UPRIGHT = {"N", "S", "FN", "FS"}
BANK = "fakeram_256x128"
TILE = "fakeram7_64x256"
SCALE = "fakeram7_128x64"
MACRO_COUNT = {BANK: 4, TILE: 4, SCALE: 1}
PIN_SIDES = [
    (r"vu_", "north"),
    (r"fwd_", "south"),
    (r"bwd_", "south"),
    (r"dma_", "west"),
    (r"apb_", "west"),
    (r"scan_", "west"),
    (r"(core_clk|core_rst_n|pclk|presetn)$", "west"),
]
SIGNAL_PIN_LAYERS = {"M4", "M5", "M6", "M7"}
SUPPLY_PIN_LAYER = "M9"
CHANNEL_RANGE = {BANK: (8.0, 12.0), TILE: (12.0, 16.0)}
DIE_AREA_LIMIT = 35420.8

# The mxc outline was frozen at RTL freeze, and the specification's die_area_um2 goal is 35,420.8 um2. The mxc_tall
# outline holds 394 rows of 0.27 um within that area.
LEVELS = {
    "mxc": {
        "name": "frozen",
        "die": (0.0, 0.0, 415.152, 85.320),
        "core": (1.080, 1.080, 414.072, 84.240),
        "aspect": (4.5, 5.5),
        "orientations": {BANK: TURNED, TILE: UPRIGHT, SCALE: UPRIGHT},
    },
    "mxc_tall": {
        "name": "mxc_tall",
        "die": (0.0, 0.0, 325.728, 108.540),
        "core": (1.080, 1.080, 324.648, 107.460),
        "aspect": (2.9, 3.1),
        "rows": 394,
        "orientations": {BANK: UPRIGHT, TILE: UPRIGHT, SCALE: UPRIGHT},
        "bank_channels": 2,
        "row_quantizer_width": 30.0,
    },
}
ARRANGEMENTS = ("facing", "stacked")
# place_macro puts a macro flush with the north edge on the 48 nm grid below it
FLUSH = 0.048
TOLERANCE = 0.0005


def read_make_variables(path):
    variables = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                variables[match.group(1)] = match.group(2)
    return variables


def read_lef_sizes(lef_dir):
    sizes = {}
    pin_edges = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin == "clk":
                    pin_edges[macro] = float(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pin_edges


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    section = None
    statement = []
    declared = {}
    counted = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                numbers = [int(word) for word in words[3:5] + words[7:12:2]]
                design["rows"].append(numbers)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                declared[section] = int(words[1])
                counted[section] = 0
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.extend(words)
                if statement[-1] == ";":
                    counted[section] += statement[0] == "-"
                    store_statement(design, section, statement)
                    statement = []
    for key in ("dbu", "die"):
        if key not in design:
            raise ValueError(f"{path} has no {key}")
    if section:
        raise ValueError(f"{path} ends inside its {section} section")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if counted.get(name) != declared.get(name):
            raise ValueError(f"{path} declares {declared.get(name)} {name} and holds {counted.get(name)}")
    return design


def store_statement(design, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = words[1], words[2]
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        design["components"][name] = (master, placed)
    elif section == "PINS" and words[0] == "-":
        name = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        placed = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[index + 2]), int(words[index + 3]))
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        design["pins"][name] = (layer, placed, use)
    elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        design["blockages"].append(("SOFT" in words, numbers[-4:]))
    elif section == "NETS" and words[0] == "-":
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words))
        design["nets"][words[1]] = connections


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def macro_box(placed, size, dbu):
    x, y, orientation = placed
    width, height = size
    if orientation in TURNED:
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def pin_edge(box, orientation, lef_pin_x, size):
    # the kit's memories have every pin on their west edge in R0
    on_west = lef_pin_x < size[0] / 2
    edges = {
        "N": "west", "FS": "west", "S": "east", "FN": "east",
        "W": "south", "FE": "south", "E": "north", "FW": "north",
    }
    edge = edges[orientation]
    if not on_west:
        edge = {"west": "east", "east": "west", "north": "south", "south": "north"}[edge]
    return edge


OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L"}
SPARE_FLOP = re.compile(r"^spare_(\d+)_flop$")


def loads_through_buffers(design, pin_nets, net):
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                found.append(("PIN", pin))
                continue
            master = design["components"].get(instance, ("", None))[0]
            if master.startswith("SDFH") and pin == "SI":
                found.append((instance, pin))
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and (instance, "Y") in pin_nets:
                pending.append(pin_nets[(instance, "Y")])
    return found


def clock_source(design, pin_nets, drivers, net):
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance == "PIN":
            return pin
        master = design["components"][instance][0]
        source_pin = "CLK" if master.startswith("ICG") else "A"
        net = pin_nets.get((instance, source_pin))
    return None


def check_chains(design, pin_nets, scan, count, report):
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if (instance == "PIN" and pin in ("core_clk", "pclk")) or (instance != "PIN" and pin in OUTPUT_PINS):
                drivers[net] = (instance, pin)
    lengths = []
    chained = set()
    for chain in range(count):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = next((net for net, pins in design["nets"].items() if ("PIN", port_in) in pins), None)
        members = []
        clocks = set()
        ended = False
        while net is not None:
            reached = loads_through_buffers(design, pin_nets, net)
            flops = [instance for instance, pin in reached if pin == "SI"]
            if ("PIN", port_out) in reached and not flops:
                ended = True
                break
            if len(flops) != 1 or flops[0] in chained:
                break
            members.append(flops[0])
            chained.add(flops[0])
            clocks.add(clock_source(design, pin_nets, drivers, pin_nets.get((flops[0], "CLK"))))
            net = pin_nets.get((flops[0], "QN"))
        last = members[-1].replace("\\", "") if members else ""
        report.check(ended and len(clocks) == 1 and "sync_stage1" not in last,
                     f"chain {chain}: {len(members)} flops from {port_in} to {port_out}, clocks {sorted(map(str, clocks))}"
                     + ("" if ended else ", broken"))
        lengths.append(len(members))
    report.check(len(chained) == len(scan), f"{len(chained)} of {len(scan)} scan flops in the chains")
    core = [length for length in lengths[:-1] if length]
    balanced = bool(core) and max(core) <= 1.05 * min(core)
    report.check(balanced, f"core chains balanced within 5%: {min(core or [0])} to {max(core or [0])} flops")


def span_text(span):
    return f"x {span[0]:.3f} to {span[1]:.3f}"


def within(value, span):
    return span[0] - TOLERANCE <= value <= span[1] + TOLERANCE


def check_arrangement(boxes, core, given, report):
    tiles = [box for master, box, _ in boxes.values() if master == TILE]
    south = [box for box in tiles if abs(box[1] - core[1]) < FLUSH]
    north = [box for box in tiles if abs(core[3] - box[3]) < FLUSH]
    found = None
    if len(tiles) == 4 and len(south) == 4:
        found = "facing"
    elif len(tiles) == 4 and len(south) == 2 and len(north) == 2 and \
            sorted(round(box[0], 3) for box in south) == sorted(round(box[0], 3) for box in north):
        found = "stacked"
    if found is None:
        report.check(False, f"tile buffer in neither arrangement: {len(south)} of {len(tiles)} macros flush with the "
                            f"south edge, {len(north)} with the north edge")
        return
    source = "read from the layout" if given is None else f"{given} given"
    report.check(given in (None, found), f"tile buffer in the {found} arrangement, {source}")
    if found == "stacked":
        band = min(box[1] for box in north) - max(box[3] for box in south)
        print(f"info  the stacked tile pairs stand {band:.3f} um apart, a band that the channel check does not judge "
              f"because their pins face east and west")


def check_spacing(boxes, halo_x, halo_y, report):
    close = 0
    nearest = None
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name][1]
        for other in names[index + 1:]:
            other_box = boxes[other][1]
            gap_x = max(other_box[0] - box[2], box[0] - other_box[2])
            gap_y = max(other_box[1] - box[3], box[1] - other_box[3])
            margin, gap = max((gap_x - 2 * halo_x, gap_x), (gap_y - 2 * halo_y, gap_y))
            close += margin < -TOLERANCE
            if nearest is None or margin < nearest[0]:
                nearest = (margin, gap, name, other)
    text = f"{close} macro pairs closer than their {halo_x} x {halo_y} um halos allow"
    if nearest:
        distance = f"{nearest[1]:.2f} um apart" if nearest[1] >= 0 else "overlapping"
        text += f", nearest {distance}: {nearest[2]} and {nearest[3]}"
    report.check(not close, text)


def check_bank_mouths(boxes, facing, blockages, dbu, wanted, report):
    channels = set()
    for name, (other, _, edge) in facing.items():
        if boxes[name][0] != BANK or boxes[other][0] != BANK or edge not in ("east", "west"):
            continue
        box, other_box = boxes[name][1], boxes[other][1]
        west, east = (box, other_box) if edge == "east" else (other_box, box)
        channels.add((round(west[2], 4), round(east[0], 4), round(max(box[1], other_box[1]), 4)))
    report.check(len(channels) == wanted, f"{len(channels)} of {wanted} stash bank channels between facing banks")
    for west, east, mouth in sorted(channels):
        covered = any(soft and rect[0] / dbu <= west + TOLERANCE and rect[2] / dbu >= east - TOLERANCE
                      and rect[1] / dbu <= mouth + TOLERANCE and rect[3] / dbu > mouth + TOLERANCE
                      for soft, rect in blockages)
        report.check(covered, f"soft placement blockage at the south mouth of the stash bank channel "
                              f"{span_text((west, east))}, y {mouth:.3f}")


def check_pin_fields(design, boxes, core, quantizer_width, report):
    dbu = design["dbu"]
    banks = [box for master, box, _ in boxes.values() if master == BANK]
    stash = [box for master, box, _ in boxes.values() if master in (BANK, SCALE)]
    tiles = [box for master, box, _ in boxes.values() if master == TILE]
    if not banks or not tiles:
        report.check(False, "pin fields not judged: the layout lacks its stash banks or tile buffer macros")
        return
    bank_span = (min(box[0] for box in banks), max(box[2] for box in banks))
    stash_zone = (min(box[0] for box in stash), max(box[2] for box in stash))
    tile_zone = (min(box[0] for box in tiles), max(box[2] for box in tiles))
    quantizer_zone = (core[2] - quantizer_width, core[2])
    fields = {"north": [], "bwd": [], "fwd": [], "west": []}
    for name, (layer, placed, use) in design["pins"].items():
        if use in ("POWER", "GROUND") or placed is None:
            continue
        location = (placed[0] / dbu, placed[1] / dbu)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if wanted in ("north", "west"):
            fields[wanted].append((name, location))
        elif name.startswith("bwd_"):
            fields["bwd"].append((name, location))
        elif name.startswith("fwd_"):
            fields["fwd"].append((name, location))

    def field_check(pins, inside, text):
        outside = [name for name, location in pins if not inside(location)]
        report.check(bool(pins) and not outside, f"{len(pins) - len(outside)} of {len(pins)} {text}"
                     + (f": {outside[:5]}" if outside else ""))

    field_check(fields["north"], lambda at: within(at[0], tile_zone) or within(at[0], quantizer_zone),
                f"north pins over the tile buffer ({span_text(tile_zone)}) and row quantizer "
                f"({span_text(quantizer_zone)}) zones")
    field_check(fields["north"], lambda at: not within(at[0], stash_zone)
                and not any(within(at[0], (box[0], box[2])) for box in banks),
                f"north pins clear of the stash banks and their zone ({span_text(stash_zone)})")
    field_check(fields["bwd"], lambda at: within(at[0], bank_span),
                f"bwd pins under the stash banks ({span_text(bank_span)})")
    field_check(fields["fwd"], lambda at: within(at[0], quantizer_zone),
                f"fwd pins under the row quantizer zone ({span_text(quantizer_zone)})")
    field_check(fields["west"], lambda at: within(at[1], (core[1], core[3])),
                f"west pins within the core's height (y {core[1]:.3f} to {core[3]:.3f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's outline, flow/LEVEL.mk")
    parser.add_argument("--flow-config", required=True, help="the flow's settings, flow/config.mk")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--arrangement", choices=ARRANGEMENTS,
                        help="the mxc_tall tile buffer arrangement; read from the layout if not given")
    parser.add_argument("--chains", type=int, default=0, help="stitched scan chains to trace; 0 before stitching")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    tall = arguments.level == "mxc_tall"
    if arguments.arrangement and not tall:
        parser.error("only mxc_tall has a tile buffer arrangement")

    outline = read_make_variables(arguments.config)
    config = read_make_variables(arguments.flow_config)
    halo_x = float(config["MACRO_ROWS_HALO_X"])
    halo_y = float(config["MACRO_ROWS_HALO_Y"])
    sizes, pin_x = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    report = Report()

    # outline, in the settings and in the layout
    label = level["name"]
    die = [value / dbu for value in design["die"]]
    for name, wanted in (("DIE_AREA", level["die"]), ("CORE_AREA", level["core"])):
        setting = [float(word) for word in outline.get(name, "").split()]
        report.check(len(setting) == 4 and all(abs(a - b) < TOLERANCE for a, b in zip(setting, wanted)),
                     f"{name} setting {' '.join(f'{value:.3f}' for value in setting)} is the {label} outline's")
    report.check(all(abs(a - b) < TOLERANCE for a, b in zip(die, level["die"])),
                 f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um is the {label} outline's")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    report.check(die_area <= DIE_AREA_LIMIT, f"die area {die_area:.1f} um2, at most {DIE_AREA_LIMIT} um2")
    if not design["rows"]:
        raise ValueError(f"{arguments.def_file} has no rows")
    row_heights = sorted({row[1] for row in design["rows"]})
    row_pitch = min(b - a for a, b in zip(row_heights, row_heights[1:]))
    rows_box = (min(row[0] for row in design["rows"]) / dbu, row_heights[0] / dbu,
                max(row[0] + row[2] * row[4] for row in design["rows"]) / dbu, (row_heights[-1] + row_pitch) / dbu)
    report.check(all(abs(a - b) < TOLERANCE for a, b in zip(rows_box, level["core"])),
                 f"rows span {' '.join(f'{value:.3f}' for value in rows_box)} um, the {label} core")
    if "rows" in level:
        report.check(len(row_heights) == level["rows"],
                     f"{len(row_heights)} rows of {row_pitch / dbu:.3f} um, the outline's {level['rows']}")
    core = list(level["core"])
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    low, high = level["aspect"]
    report.check(low <= aspect <= high, f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.2f}")
    if tall:
        die_aspect = (die[2] - die[0]) / (die[3] - die[1])
        report.check(low <= die_aspect <= high, f"die aspect {die_aspect:.3f}, allowed {low} to {high}")
    cell_area = 0.0
    macro_area = 0.0
    unplaced = 0
    for master, placed in design["components"].values():
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        width, height = sizes[master]
        if placed is None:
            unplaced += 1
        if master in MACRO_COUNT:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.check(unplaced == 0, f"{unplaced} instances unplaced")
    report.check(UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
                 f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                 f"allowed {100 * UTILIZATION_RANGE[0]:.0f} to {100 * UTILIZATION_RANGE[1]:.0f}%")

    # macros: count, orientation, pin edges facing a channel or open core
    orientations = level["orientations"]
    macros = {name: (master, placed) for name, (master, placed) in design["components"].items() if master in MACRO_COUNT}
    for master, count in MACRO_COUNT.items():
        found = sum(1 for kind, _ in macros.values() if kind == master)
        report.check(found == count, f"{found} of {count} {master} macros")
    boxes = {}
    for name, (master, placed) in sorted(macros.items()):
        if placed is None:
            report.check(False, f"macro {name} is placed")
            continue
        orientation = placed[2]
        report.check(orientation in orientations[master], f"macro {name} ({master}) orientation {orientation}")
        boxes[name] = (master, macro_box(placed, sizes[master], dbu), orientation)
    facings = {}
    for name, (master, box, orientation) in sorted(boxes.items()):
        if orientation not in orientations[master]:
            continue
        edge = pin_edge(box, orientation, pin_x[master], sizes[master])
        facing = None
        for other, (_, other_box, _) in boxes.items():
            if other == name:
                continue
            overlap_x = min(box[2], other_box[2]) - max(box[0], other_box[0])
            overlap_y = min(box[3], other_box[3]) - max(box[1], other_box[1])
            gap = {"north": other_box[1] - box[3], "south": box[1] - other_box[3],
                   "east": other_box[0] - box[2], "west": box[0] - other_box[2]}[edge]
            along = overlap_x if edge in ("north", "south") else overlap_y
            if along > 0 and 0 <= gap < 20.0 and (facing is None or gap < facing[1]):
                facing = (other, gap)
        if facing is None:
            report.check(True, f"macro {name} pins face open core ({edge})")
        else:
            facings[name] = (facing[0], facing[1], edge)
            low, high = CHANNEL_RANGE.get(master, (0.0, 0.0))
            report.check(low <= facing[1] <= high,
                         f"macro {name} pins ({edge}) face {facing[0]} across a {facing[1]:.2f} um channel")
        inside = core[0] - 0.01 <= box[0] and box[2] <= core[2] + 0.01 and core[1] - 0.01 <= box[1] and box[3] <= core[3] + 0.01
        report.check(inside, f"macro {name} inside the core")
    if tall:
        check_arrangement(boxes, core, arguments.arrangement, report)
        check_spacing(boxes, halo_x, halo_y, report)

    # keep-outs: no cell in a macro's halo, soft blockages at the channel mouths
    intruders = []
    for cell, (master, placed) in design["components"].items():
        if master in MACRO_COUNT or placed is None:
            continue
        width, height = sizes[master]
        x, y = placed[0] / dbu, placed[1] / dbu
        for _, box, _ in boxes.values():
            if x < box[2] + halo_x and box[0] - halo_x < x + width and \
                    y < box[3] + halo_y and box[1] - halo_y < y + height:
                intruders.append(cell)
                break
    halo_text = f"{halo_x}" if halo_x == halo_y else f"{halo_x} x {halo_y}"
    report.check(not intruders, f"{len(intruders)} cells inside the {halo_text} um keep-out around the macros"
                 + (f": {intruders[:3]}" if intruders else ""))
    if tall:
        check_bank_mouths(boxes, facings, design["blockages"], dbu, level["bank_channels"], report)
    else:
        soft = sum(1 for is_soft, _ in design["blockages"] if is_soft)
        report.check(soft >= 3, f"{soft} soft placement blockages at the stash channel mouths")

    # pins: sides, layers, supply pins on the top layer
    unsided = []
    wrong_layer = []
    east = 0
    supply_layers = set()
    for name, (layer, placed, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            supply_layers.add(layer)
            continue
        if placed is None:
            unsided.append(name)
            continue
        x, y = placed[0] / dbu, placed[1] / dbu
        side = min((abs(y - die[3]), "north"), (abs(y - die[1]), "south"), (abs(x - die[0]), "west"),
                   (abs(x - die[2]), "east"))[1]
        east += side == "east"
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if wanted != side:
            unsided.append(f"{name} ({side})")
        if layer not in SIGNAL_PIN_LAYERS:
            wrong_layer.append(f"{name} ({layer})")
    report.check(not unsided, f"{len(design['pins'])} pins on their edges" + (f": {unsided[:5]}" if unsided else ""))
    report.check(east == 0, f"{east} pins on the east edge")
    report.check(not wrong_layer, "signal pins on M4 to M7" + (f": {wrong_layer[:5]}" if wrong_layer else ""))
    report.check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins on {sorted(supply_layers)}")
    if tall:
        check_pin_fields(design, boxes, core, level["row_quantizer_width"], report)

    # routing layers of the flow
    report.check(config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
                 f"signal routing on {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}")

    # scan: every flop but the reset synchronizers is a scan flop whose enable is scan_en
    excluded = config["SCAN_EXCLUDED"].split()
    plain = [name for name, (master, _) in design["components"].items()
             if master.startswith("DFFH") and not any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
                                                      for pattern in excluded)]
    # A spare flop with every input on its group's tie net and QN open stays out of the chains and is counted apart.
    # One that a change has taken is a scan flop like any other, enabled by scan_en and in a chain.
    pin_nets = {connection: net for net, connections in design["nets"].items() for connection in connections}
    tied = set()
    spare_flops = 0
    for name, (master, _) in design["components"].items():
        match = SPARE_FLOP.match(name)
        if not match or not master.startswith("SDFH"):
            continue
        spare_flops += 1
        tie = pin_nets.get((f"spare_{match.group(1)}_tielo", "L"))
        if tie is not None and (name, "QN") not in pin_nets and \
                all(pin_nets.get((name, pin)) == tie for pin in ("CLK", "D", "SE", "SI")):
            tied.add(name)
    scan = [name for name, (master, _) in design["components"].items()
            if master.startswith("SDFH") and name not in tied]
    taken = spare_flops - len(tied)
    report.check(not plain, f"{len(scan)} scan flops" + (f" ({taken} of them spare flops in use)" if taken else "")
                 + f", {len(plain)} plain flops outside the reset synchronizers" + (f": {plain[:3]}" if plain else ""))
    print(f"info  {spare_flops} spare flops, {len(tied)} of them wholly tied and held out of the chains")
    enabled = set()
    inverted = set()
    pending = [("scan_en", False)]
    seen = set()
    while pending:
        net, odd = pending.pop()
        if net in seen or net not in design["nets"]:
            continue
        seen.add(net)
        for instance, pin in design["nets"][net]:
            master = design["components"].get(instance, ("", None))[0]
            if master.startswith("SDFH") and pin == "SE":
                (inverted if odd else enabled).add(instance)
            elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and (instance, "Y") in pin_nets:
                pending.append((pin_nets[(instance, "Y")], odd != ("INV" in master)))
    report.check(len(enabled) == len(scan) and not inverted,
                 f"{len(enabled)} of {len(scan)} scan flops enabled by scan_en, {len(inverted)} by its complement")

    if arguments.chains:
        check_chains(design, pin_nets, scan, arguments.chains, report)
    else:
        print("open  scan chains are not stitched yet, so their count, balance, clocks and ends are not judged")

    print(f"check_floorplan: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot run: {error}")
        sys.exit(2)
