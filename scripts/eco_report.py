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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--output", required=True, help="report with every cell and net by name")
    parser.add_argument("--max-moved", type=float, default=1.0, help="percent of the start's cells")
    parser.add_argument("--max-rerouted", type=float, default=5.0, help="percent of the start's nets")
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

    moved_share = 100.0 * len(moved) / len(start_logic)
    rerouted_share = 100.0 * len(rerouted) / len(start_nets)
    print(f"eco report: start {len(start_logic)} cells and {len(start_nets)} nets, ECO {len(final_logic)} cells "
          f"and {len(final_nets)} nets")
    print(f"eco report: {len(added)} cells added, {len(removed)} removed, {len(resized)} resized, "
          f"{len(moved)} moved ({moved_share:.2f}%)")
    print(f"eco report: {len(new_nets)} nets added, {len(gone_nets)} removed, {len(rerouted)} rerouted "
          f"({rerouted_share:.2f}%), {len(repinned)} with other pins")
    print(f"eco report: names in {args.output}")
    status = 0
    if moved_share > args.max_moved:
        print(f"FAIL eco report: {moved_share:.2f}% of the cells moved, over {args.max_moved}%")
        status = 1
    if rerouted_share > args.max_rerouted:
        print(f"FAIL eco report: {rerouted_share:.2f}% of the nets rerouted, over {args.max_rerouted}%")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
