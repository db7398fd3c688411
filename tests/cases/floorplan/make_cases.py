#!/usr/bin/env python3
import argparse
import os
import re

BANK = "u_stash.g_bank\\[{}\\].u_bank.u_macro"
SCALE = "u_stash.u_scale_bank.u_macro"
TILE = "u_tile_buf.half\\[{}\\].part\\[{}\\].u_sram.u_macro"
PLACEMENT = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

# each level's cases, each with the one fault that its copy of the layout holds
CASES = {
    "mxc": {
        "base": "none, a plain copy",
        "die": "the die is 90 um high",
        "upright_bank": "stash bank 0 stands upright (N)",
        "turned_tile": "tile buffer macro half 0 part 0 is turned (W)",
        "outside_core": "the scale bank stands 0.5 um above the die's south edge, below the core",
        "cell_in_halo": "an inverter stands 1 um west of stash bank 0, inside its halo",
        "missing_mouth": "the last soft blockage at a stash channel mouth is gone",
        "east_pin": "pin vu_valid stands on the east edge",
        "chain_open_end": "scan_out[3] is off the net of its chain's output buffer",
        "truncated": "the file ends halfway through its components",
    },
    "mxc_tall": {
        "base": "none, a plain copy",
        "die": "the die is 110 um high",
        "turned_bank": "stash bank 0 is turned (E)",
        "narrow_channel": "stash bank 1 stands 4 um further west, so its channel is 6 um wide",
        "close_macros": "the scale bank stands 1 um further west, 1.16 um from stash bank 3",
        "outside_core": "the scale bank stands 0.5 um above the die's south edge, below the core",
        "neither_arrangement": "tile buffer macro half 0 part 1 stands at y 30 um, off both edges",
        "other_arrangement": "the check is given the tile buffer arrangement that the layout does not have",
        "cell_in_halo": "an inverter stands 1 um west of stash bank 0, inside its halo",
        "missing_mouth": "the soft blockage at the mouth of the second stash bank channel is gone",
        "north_pin_over_bank": "pin vu_data[0] stands at x 48 um, over stash bank 1",
        "north_pin_over_zone3": "pin vu_data[1] stands at x 125 um, east of the stash and west of the tile buffer",
        "bwd_pin_outside": "pin bwd_req_valid stands at x 150 um, under the tile buffer",
        "fwd_pin_outside": "pin fwd_valid stands at x 250 um, west of the row quantizer zone",
        "west_pin_high": "pin scan_en stands at y 108 um, above the core",
        "chain_open_end": "scan_out[3] is off the net of its chain's output buffer",
        "truncated": "the file ends halfway through its components",
    },
}


class Layout:
    def __init__(self, path):
        with open(path) as stream:
            self.lines = stream.read().split("\n")
        self.dbu = None
        self.components = {}
        self.pins = {}
        self.sections = {}
        section = None
        pin = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.dbu = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and len(words) > 2:
                section = words[0]
                self.sections[section] = index
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                self.components[words[1]] = index
            elif section == "PINS" and words[0] == "-":
                pin = words[1]
            if section == "PINS" and pin and PLACEMENT.search(line):
                self.pins[pin] = index
                pin = None
        if self.dbu is None or not self.components or not self.pins:
            raise ValueError(f"{path} has no units, components or pins")

    def line_of(self, table, name):
        if name not in table:
            raise ValueError(f"the layout has no {name}")
        return table[name]

    def placement(self, index):
        match = PLACEMENT.search(self.lines[index])
        return int(match.group(2)), int(match.group(3)), match.group(4)

    def place(self, index, x=None, y=None, orientation=None):
        old_x, old_y, old_orientation = self.placement(index)
        self.lines[index] = PLACEMENT.sub(
            lambda match: f"+ {match.group(1)} ( {old_x if x is None else x} {old_y if y is None else y} ) "
                          f"{old_orientation if orientation is None else orientation}", self.lines[index])

    def move_component(self, name, dx=0, dy=0, **change):
        index = self.line_of(self.components, name)
        x, y, _ = self.placement(index)
        self.place(index, x + dx, y + dy, **change)

    def um(self, value):
        return round(value * self.dbu)


def make_case(layout, case, level):
    lines = layout.lines
    if case == "die":
        height = {"mxc": 90.0, "mxc_tall": 110.0}[level]
        index = next(index for index, line in enumerate(lines) if line.startswith("DIEAREA"))
        lines[index] = re.sub(r"\) \( (-?\d+) (-?\d+) \)", lambda match: f") ( {match.group(1)} {layout.um(height)} )",
                              lines[index])
    elif case == "upright_bank":
        layout.move_component(BANK.format(0), orientation="N")
    elif case == "turned_tile":
        layout.move_component(TILE.format(0, 0), orientation="W")
    elif case == "turned_bank":
        layout.move_component(BANK.format(0), orientation="E")
    elif case == "narrow_channel":
        layout.move_component(BANK.format(1), dx=-layout.um(4.0))
    elif case == "close_macros":
        layout.move_component(SCALE, dx=-layout.um(1.0))
    elif case == "outside_core":
        layout.place(layout.line_of(layout.components, SCALE), y=layout.um(0.5))
    elif case == "neither_arrangement":
        layout.place(layout.line_of(layout.components, TILE.format(0, 1)), y=layout.um(30.0))
    elif case == "cell_in_halo":
        bank_x, bank_y, _ = layout.placement(layout.line_of(layout.components, BANK.format(0)))
        inverter = next(name for name, index in layout.components.items() if " INVx1_ASAP7" in lines[index])
        layout.place(layout.components[inverter], bank_x - layout.um(1.0), bank_y + layout.um(5.0))
    elif case == "missing_mouth":
        header = layout.sections["BLOCKAGES"]
        end = next(index for index in range(header + 1, len(lines)) if lines[index].startswith("END BLOCKAGES"))
        last = max(index for index in range(header + 1, end) if "SOFT" in lines[index])
        count = int(lines[header].split()[1])
        lines[header] = f"BLOCKAGES {count - 1} ;"
        del lines[last]
    elif case == "east_pin":
        die_east = int(re.findall(r"-?\d+", next(line for line in lines if line.startswith("DIEAREA")))[2])
        layout.place(layout.line_of(layout.pins, "vu_valid"), x=die_east, y=layout.um(40.0))
    elif case == "north_pin_over_bank":
        layout.place(layout.line_of(layout.pins, "vu_data[0]"), x=layout.um(48.0))
    elif case == "north_pin_over_zone3":
        layout.place(layout.line_of(layout.pins, "vu_data[1]"), x=layout.um(125.0))
    elif case == "bwd_pin_outside":
        layout.place(layout.line_of(layout.pins, "bwd_req_valid"), x=layout.um(150.0))
    elif case == "fwd_pin_outside":
        layout.place(layout.line_of(layout.pins, "fwd_valid"), x=layout.um(250.0))
    elif case == "west_pin_high":
        layout.place(layout.line_of(layout.pins, "scan_en"), y=layout.um(108.0))
    elif case == "chain_open_end":
        index = next(index for index in range(layout.sections["NETS"], len(lines))
                     if "( PIN scan_out[3] )" in lines[index])
        lines[index] = lines[index].replace("( PIN scan_out[3] ) ", "")
    elif case == "truncated":
        middle = (layout.sections["COMPONENTS"] + layout.sections["PINS"]) // 2
        del lines[middle:]
    elif case not in ("base", "other_arrangement"):
        raise ValueError(f"no case {case}")


def arrangement_of(layout):
    heights = {layout.placement(layout.line_of(layout.components, TILE.format(half, part)))[1]
               for half in range(2) for part in range(2)}
    return "facing" if len(heights) == 1 else "stacked"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(CASES), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    layout = Layout(arguments.def_file)
    original = layout.lines
    for case, fault in CASES[arguments.level].items():
        layout.lines = list(original)
        make_case(layout, case, arguments.level)
        with open(os.path.join(arguments.out, f"{case}.def"), "w") as stream:
            stream.write("\n".join(layout.lines))
        if case == "other_arrangement":
            other = {"facing": "stacked", "stacked": "facing"}[arrangement_of(layout)]
            with open(os.path.join(arguments.out, f"{case}.args"), "w") as stream:
                stream.write(f"--arrangement {other}\n")
        print(f"{case}: {fault}")


if __name__ == "__main__":
    main()
