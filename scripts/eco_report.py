#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class ReportError(Exception):
    pass


# the records of one DEF section, each joined onto one line
def section(path, name):
    records = []
    inside = False
    current = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                if re.match(rf"^{name}\s+\d+\s*;", text):
                    inside = True
                continue
            if text.startswith(f"END {name}"):
                break
            if text.startswith("-") and current:
                records.append(" ".join(current))
                current = []
            if text:
                current.append(text)
    if not inside:
        raise ReportError(f"{path} has no {name} section")
    if current:
        records.append(" ".join(current))
    return records


def components(path):
    cells = {}
    for record in section(path, "COMPONENTS"):
        match = COMPONENT.match(record)
        if not match:
            raise ReportError(f"{path}: cannot read component {record[:80]!r}")
        place = PLACEMENT.search(match.group(3))
        cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
    return cells


# each net by its pins and its wiring, the wiring taken as written
def nets(path):
    found = {}
    for record in section(path, "NETS"):
        name = record.split()[1]
        pins = " ".join(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", record.split("+")[0])))
        wiring = record[record.find("+ ROUTED"):] if "+ ROUTED" in record else ""
        found[name] = (pins, wiring)
    return found


# wire length on each metal layer and vias of each kind in one net's wiring, in DEF units
def wiring_shapes(wiring):
    lengths = {}
    vias = {}
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index += 4 if tokens[index + 3] == ")" else 5
            elif tokens[index] == "RECT":
                # a patch: four offsets from the last point, no wire
                index += 7
            elif tokens[index] == "MASK" or tokens[index] in ("TAPERRULE", "STYLE", "SHAPE"):
                index += 2
            elif tokens[index] in ("VIRTUAL", "TAPER", "+", ";"):
                index += 1
            elif re.match(r"^[A-Za-z]\w*$", tokens[index]):
                vias[tokens[index]] = vias.get(tokens[index], 0) + 1
                index += 1
            else:
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--output", required=True, help="report with every cell and net by name")
    parser.add_argument("--max-moved", type=float, default=1.0, help="percent of the start's cells")
    parser.add_argument("--max-rerouted", type=float, default=5.0, help="percent of the start's nets")
    parser.add_argument("--metal-only", action="store_true",
                        help="fail on any cell, fill and taps included, that was added, removed, resized or moved")
    args = parser.parse_args()

    try:
        start = components(args.start)
        final = components(args.final)
        start_nets = nets(args.start)
        final_nets = nets(args.final)
    except (OSError, ReportError) as error:
        print(f"FAIL eco report: {error}", file=sys.stderr)
        return 1

    def logic(cells):
        return {name: state for name, state in cells.items() if not PHYSICAL.match(state[0])}

    start_logic = logic(start)
    final_logic = logic(final)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = sorted(set(start_logic) & set(final_logic))
    resized = [name for name in kept if start_logic[name][0] != final_logic[name][0]]
    moved = [name for name in kept if start_logic[name][1] != final_logic[name][1]]
    new_nets = sorted(set(final_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(final_nets))
    rerouted = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][1] != final_nets[name][1])
    repinned = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][0] != final_nets[name][0])

    with open(args.output, "w") as stream:
        for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved),
                             ("new net", new_nets), ("removed net", gone_nets), ("rerouted net", rerouted),
                             ("net with other pins", repinned)):
            for name in names:
                detail = ""
                if label == "resized":
                    detail = f" {start_logic[name][0]} {final_logic[name][0]}"
                elif label in ("added", "removed"):
                    detail = f" {(final_logic if label == 'added' else start_logic)[name][0]}"
                elif label == "moved":
                    detail = f" {start_logic[name][1]} {final_logic[name][1]}"
                stream.write(f"{label} {name}{detail}\n")

    # wire of the new and rerouted nets on each layer, before and after
    before = {}
    after = {}
    for name in set(new_nets) | set(rerouted):
        for table, source in ((before, start_nets), (after, final_nets)):
            if name not in source:
                continue
            lengths, vias = wiring_shapes(source[name][1])
            for key, value in list(lengths.items()) + [(f"via {via}", count) for via, count in vias.items()]:
                table[key] = table.get(key, 0) + value
    changed_layers = sorted(key for key in set(before) | set(after) if before.get(key, 0) != after.get(key, 0))
    with open(args.output, "a") as stream:
        for key in sorted(set(before) | set(after)):
            stream.write(f"wiring {key} {before.get(key, 0)} {after.get(key, 0)}\n")
    metals = [key for key in changed_layers if not key.startswith("via ")]
    print("eco report: wire of the changed nets by layer, um before and after: " + ", ".join(
        f"{key} {before.get(key, 0) / 1000:.1f} {after.get(key, 0) / 1000:.1f}" for key in metals))
    print("eco report: vias that differ: " + ", ".join(
        f"{key[4:]} {before.get(key, 0)} {after.get(key, 0)}" for key in changed_layers if key.startswith("via ")))

    status = 0
    if args.metal_only:
        physical = {name: state for name, state in start.items() if PHYSICAL.match(state[0])}
        physical_final = {name: state for name, state in final.items() if PHYSICAL.match(state[0])}
        if physical != physical_final or added or removed or resized or moved:
            print("FAIL eco report: a metal-only change added, removed, resized or moved a cell or a fill cell")
            status = 1
        else:
            print(f"eco report: metal-only, all {len(start)} cells of the start unchanged, fill and taps included")
    moved_share = 100.0 * len(moved) / len(start_logic)
    rerouted_share = 100.0 * len(rerouted) / len(start_nets)
    print(f"eco report: start {len(start_logic)} cells and {len(start_nets)} nets, ECO {len(final_logic)} cells "
          f"and {len(final_nets)} nets")
    print(f"eco report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved ({moved_share:.2f}%)")
    print(f"eco report: {len(new_nets)} nets added, {len(gone_nets)} removed, {len(rerouted)} rerouted "
          f"({rerouted_share:.2f}%), {len(repinned)} with other pins")
    print(f"eco report: names in {args.output}")
    if moved_share > args.max_moved:
        print(f"FAIL eco report: {moved_share:.2f}% of the cells moved, over {args.max_moved}%")
        status = 1
    if rerouted_share > args.max_rerouted:
        print(f"FAIL eco report: {rerouted_share:.2f}% of the nets rerouted, over {args.max_rerouted}%")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
