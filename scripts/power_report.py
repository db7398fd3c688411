#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffer_report import HOLD_BUFFER, REGISTER, Design, read_lef
from netlist_sim import CheckError, Netlist

CLASSES = ["clock network", "flip-flops", "logic", "hold cells", "spares"]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
CLOCK_PINS = {"CLK"}


def read_power(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    if not rows:
        raise CheckError(f"{path} holds no instance")
    power = {}
    for row in rows:
        try:
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3, float(row["leakage_w"]) * 1e3)
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: unparsed row {row}")
    return power


def clock_network(design, clock_ports):
    # cells reached from each clock port through buffers, inverters and clock gates, up to the register clock pins
    cells = {}
    gate_of_net = {}
    for port in clock_ports:
        if port not in design.input_ports:
            raise CheckError(f"clock port {port} is not an input of the netlist")
        pending = [(port, None)]
        while pending:
            net, gate = pending.pop()
            gate_of_net[net] = gate
            for instance, pin in design.loads.get(net, []):
                if instance is None or instance in cells:
                    continue
                master = design.master(instance)
                if not CLOCK_CELL.match(master) or pin in CLOCK_PINS and not CLOCK_GATE.match(master):
                    continue
                cells[instance] = gate
                output = "GCLK" if CLOCK_GATE.match(master) else "Y"
                pending.append((design.pin_net(instance, output), instance if CLOCK_GATE.match(master) else gate))
    return cells, gate_of_net


# the power check writes escaped names without their backslashes
def plain(name):
    return name.replace("\\", "").strip()


def unit_of(name):
    head = name.split(".")[0]
    if re.fullmatch(r"column\[\d+\]", head):
        return "u_col_tracker"
    if head.startswith("u_") and "." in name:
        return head
    return None


def register_group(name):
    group = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\$.*", "", group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, help="netlist of the layout that the run read")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEF files")
    parser.add_argument("--clock", action="append", required=True, help="clock input port")
    parser.add_argument("--groups", type=int, default=25, help="register groups to list")
    parser.add_argument("--output", help="file for the tables, besides the standard output")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            figures = json.load(stream)["figures"]
        outside = figures["power_mw"] - figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        raise CheckError(f"cannot read the power figures of {args.report}: {error}")
    power = read_power(args.instances)
    design = Design(Netlist(args.netlist), read_lef(args.lef))
    clock_cells, gate_of_net = clock_network(design, args.clock)

    # class and unit of every standard cell
    cell_class = {}
    cell_unit = {}
    for instance, (master, pins) in design.netlist.instances.items():
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        if plain(instance) not in power:
            raise CheckError(f"{instance} of the netlist has no power in {args.instances}")
        if instance in clock_cells:
            cell_class[instance] = "clock network"
        elif plain(instance).startswith("spare_"):
            cell_class[instance] = "spares"
        elif REGISTER.match(master):
            cell_class[instance] = "flip-flops"
        elif HOLD_BUFFER.match(master):
            cell_class[instance] = "hold cells"
        else:
            cell_class[instance] = "logic"
        cell_unit[instance] = unit_of(plain(instance))

    # a cell of the top level (repair and hold buffers) goes to the unit of the cells that it drives
    def unit_downstream(instance):
        seen = {instance}
        pending = [instance]
        while pending:
            current = pending.pop(0)
            master, pins = design.netlist.instances[current]
            directions = design.masters[master]["pins"]
            for pin, nets in pins.items():
                if directions.get(pin) != "output":
                    continue
                for net in nets:
                    for load, _ in design.loads.get(net, []):
                        if load is None:
                            return "top-level ports"
                        if load in seen:
                            continue
                        seen.add(load)
                        if cell_unit.get(load):
                            return cell_unit[load]
                        pending.append(load)
        return "top level"

    for instance, kind in cell_class.items():
        if kind == "clock network":
            cell_unit[instance] = "clock tree"
        elif kind == "spares":
            cell_unit[instance] = "spare groups"
        elif cell_unit[instance] is None:
            cell_unit[instance] = unit_downstream(instance)

    table = {}
    classes = {kind: [0, 0.0] for kind in CLASSES}
    flavours = {}
    class_flavours = {}
    total = 0.0
    for instance, kind in cell_class.items():
        master, milliwatts, leakage = power[plain(instance)]
        unit = cell_unit[instance]
        table.setdefault(unit, {name: 0.0 for name in CLASSES})[kind] += milliwatts
        classes[kind][0] += 1
        classes[kind][1] += milliwatts
        match = re.fullmatch(r".*_ASAP7_75t_(L|SL|R)", master)
        if not match:
            raise CheckError(f"cell {master} of {instance} has no known flavour")
        entry = flavours.setdefault(FLAVOURS[match.group(1)], [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += milliwatts
        entry[2] += leakage
        mix = class_flavours.setdefault(kind, {})
        mix[FLAVOURS[match.group(1)]] = mix.get(FLAVOURS[match.group(1)], 0.0) + milliwatts
        total += milliwatts

    # register groups by power, with the clock gate, if any, that clocks them
    groups = {}
    for instance, kind in cell_class.items():
        if kind != "flip-flops":
            continue
        nets = design.netlist.instances[instance][1].get("CLK", [])
        gate = gate_of_net.get(nets[0]) if nets else None
        entry = groups.setdefault(register_group(plain(instance)), [0, 0.0, set()])
        entry[0] += 1
        entry[1] += power[plain(instance)][1]
        entry[2].add(register_group(plain(gate)) if gate else "ungated")

    lines = [f"power outside the macros {outside:.3f} mW, standard cells summed {total:.3f} mW", "",
             "by unit and class (mW)",
             f"{'unit':<18}" + "".join(f"{kind:>15}" for kind in CLASSES) + f"{'total':>10}"]
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        row = table[unit]
        lines.append(f"{unit:<18}" + "".join(f"{row[kind]:>15.3f}" for kind in CLASSES) + f"{sum(row.values()):>10.3f}")
    lines += ["", "by class", f"{'class':<18}{'cells':>8}{'mW':>10}"]
    lines += [f"{kind:<18}{classes[kind][0]:>8}{classes[kind][1]:>10.3f}" for kind in CLASSES]
    lines += ["", "by threshold voltage", f"{'flavour':<18}{'cells':>8}{'mW':>10}{'leakage mW':>12}"]
    lines += [f"{name:<18}{flavours[name][0]:>8}{flavours[name][1]:>10.3f}{flavours[name][2]:>12.4f}"
              for name in ("LVT", "SLVT", "RVT") if name in flavours]
    lines += ["", "by class and threshold voltage (mW)", f"{'class':<18}" + "".join(f"{name:>10}" for name in ("LVT", "SLVT", "RVT"))]
    lines += [f"{kind:<18}" + "".join(f"{class_flavours.get(kind, {}).get(name, 0.0):>10.3f}" for name in ("LVT", "SLVT", "RVT"))
              for kind in CLASSES]
    lines += ["", f"register groups, the {args.groups} of highest power",
              f"{'group':<56}{'flops':>6}{'mW':>8}{'uW each':>9}  clock gate"]
    for name, (count, milliwatts, gates) in sorted(groups.items(), key=lambda item: -item[1][1])[:args.groups]:
        gate = ", ".join(sorted(gates))
        lines.append(f"{name:<56}{count:>6}{milliwatts:>8.3f}{1000 * milliwatts / count:>9.2f}  {gate}")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(text + "\n")
    if abs(total - outside) > 0.01 * outside:
        raise CheckError(f"standard cells sum to {total:.3f} mW against {outside:.3f} mW outside the macros")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        sys.exit(f"FAIL power report: {error}")
