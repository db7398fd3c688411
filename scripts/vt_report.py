#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = {"TAPCELL": "taps", "FILLER": "fill", "DECAP": "decap"}
SYNC_STAGE = re.compile(r"sync_stage(\d)\b")


def read_lef_sizes(lef_dirs):
    sizes = {}
    for lef_dir in lef_dirs:
        paths = glob.glob(os.path.join(lef_dir, "*.lef"))
        if not paths:
            raise ValueError(f"no LEF in {lef_dir}")
        for path in paths:
            macro = None
            with open(path) as stream:
                for line in stream:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif len(words) >= 4 and words[0] == "SIZE" and macro:
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    dbu = None
    die = None
    components = []
    names = []
    declared = None
    section = False
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif words[0] == "COMPONENTS" and len(words) > 1:
                declared = int(words[1])
                section = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                section = False
                break
            elif section:
                statement.extend(words)
                if statement[-1] == ";":
                    placed = any(word in ("PLACED", "FIXED", "COVER") for word in statement)
                    components.append((statement[2], placed))
                    names.append((statement[1].replace("\\", ""), statement[2]))
                    statement = []
    if dbu is None or die is None or not components:
        raise ValueError(f"{path} has no units, die area or components")
    if section or len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and ends its list after {len(components)}")
    return dbu, die, components, names


def read_outline(path):
    areas = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*export\s+(CORE_AREA|DIE_AREA)\s*=\s*(.*?)\s*$", line)
            if match:
                areas[match.group(1)] = [float(word) for word in match.group(2).split()]
    if set(areas) != {"CORE_AREA", "DIE_AREA"}:
        raise ValueError(f"{path} lacks CORE_AREA or DIE_AREA")
    return areas


def kind_of(master, macros):
    if master in macros:
        return "macro"
    for prefix, kind in PHYSICAL.items():
        if master.startswith(prefix):
            return kind
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    if not match or match.group(1) not in FLAVOURS:
        raise ValueError(f"cell {master} has no Vt flavour of the kit")
    return FLAVOURS[match.group(1)]


def flavour_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return FLAVOURS.get(match.group(1), match.group(1)) if match else "none"


def tally(components, sizes, macros):
    counts = {}
    areas = {}
    unplaced = 0
    for master, placed in components:
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        kind = kind_of(master, macros)
        width, height = sizes[master]
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + width * height
        unplaced += not placed
    return counts, areas, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef-dir", action="append", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--slvt-max-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    sizes = read_lef_sizes(arguments.lef_dir)
    outline = read_outline(arguments.outline)
    core = outline["CORE_AREA"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = set(arguments.macros)
    failures = []

    # cells by Vt flavour at the final stage
    dbu, die, components, names = read_components(arguments.final_def)
    counts, areas, unplaced = tally(components, sizes, macros)
    logic = sum(counts.get(flavour, 0) for flavour in FLAVOURS.values())
    if logic == 0:
        raise ValueError(f"{arguments.final_def} has no standard cell with a Vt flavour")
    print(f"vt report: {arguments.final_def}")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7} {'area um2':>10}")
    for flavour in ("SLVT", "LVT", "RVT"):
        count = counts.get(flavour, 0)
        print(f"{flavour:<8} {count:>7} {100.0 * count / logic:>6.1f}% {areas.get(flavour, 0.0):>10.1f}")
    print(f"{'total':<8} {logic:>7} {100.0:>6.1f}% {sum(areas.get(flavour, 0.0) for flavour in FLAVOURS.values()):>10.1f}")
    physical = ", ".join(f"{counts.get(kind, 0)} {kind}" for kind in PHYSICAL.values())
    print(f"left out: {physical}, {counts.get('macro', 0)} macros")
    slvt_pct = 100.0 * counts.get("SLVT", 0) / logic
    if unplaced:
        failures.append(f"{unplaced} cells of the final layout are not placed")
    if slvt_pct > arguments.slvt_max_pct:
        failures.append(f"SLVT {slvt_pct:.1f}% of cells, limit {arguments.slvt_max_pct:.1f}%")

    # The settling stages of every synchronizer stay LVT, which no recovery swap may take to a slower flavour. The
    # reset synchronizers' third stage drives the reset tree and is listed with its flavour.
    stages = [(name, master) for name, master in names if SYNC_STAGE.search(name)]
    if not stages:
        failures.append("no synchronizer stage found in the final layout")
    for name, master in sorted(stages):
        flavour = flavour_of(master)
        settling = SYNC_STAGE.search(name).group(1) in ("1", "2")
        print(f"synchronizer {name} {master} {flavour}{'' if settling else ', output stage'}")
        if settling and flavour != "LVT":
            failures.append(f"synchronizer stage {name} is {flavour}, not LVT")
        elif flavour == "RVT":
            failures.append(f"synchronizer stage {name} is RVT")

    # die, and utilization of the core by the cells and macros, taps, fill and decap left out
    die_width = (die[2] - die[0]) / dbu
    die_height = (die[3] - die[1]) / dbu
    expected = outline["DIE_AREA"]
    if abs(die_width - (expected[2] - expected[0])) > 0.001 or abs(die_height - (expected[3] - expected[1])) > 0.001:
        raise ValueError(f"{arguments.final_def} has a die of {die_width} x {die_height} um, not the outline's")
    print(f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2; "
          f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {core_area:.1f} um2")
    floorplan_counts, floorplan_areas, _ = tally(read_components(arguments.floorplan_def)[2], sizes, macros)
    for stage, stage_areas in (("floorplan", floorplan_areas), ("final", areas)):
        cell_area = sum(stage_areas.get(flavour, 0.0) for flavour in FLAVOURS.values())
        macro_area = stage_areas.get("macro", 0.0)
        print(f"utilization at the {stage} {100.0 * (cell_area + macro_area) / core_area:.1f}% "
              f"(cells {cell_area:.1f} um2, macros {macro_area:.1f} um2)")
    if floorplan_counts.get("fill", 0) or floorplan_counts.get("decap", 0):
        print("note: the floorplan already holds fill or decap cells, which its utilization leaves out")

    for failure in failures:
        print(f"FAIL  {failure}")
    if not failures:
        print(f"pass  SLVT {slvt_pct:.1f}% of cells, limit {arguments.slvt_max_pct:.1f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"vt report: cannot run: {error}")
        sys.exit(2)
