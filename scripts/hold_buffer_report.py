#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CheckError, Netlist

HOLD_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_R$")
ANY_BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_")
RESET_BUFFER = "reset_hold"
MACRO_DATA_PIN = "wd_in"
CLASSES = ["scan input", "port register data input", "other data input", "logic input"]


def read_lef(paths):
    masters = {}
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
    for path in files:
        master = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"block": False, "pins": {}}
                elif master and words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[master]["block"] = True
                elif master and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif master and pin and words[0] == "DIRECTION":
                    masters[master]["pins"][pin] = words[1].lower()
    if not masters:
        raise CheckError("the LEF files hold no cell")
    return masters


class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.input_ports = set()
        self.output_ports = set()
        for name, (direction, width) in netlist.ports.items():
            bits = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
            if direction == "input":
                self.input_ports.update(bits)
                for bit in bits:
                    self.driver[bit] = ("port", name)
            elif direction == "output":
                self.output_ports.update(bits)

        for instance, (master, pins) in netlist.instances.items():
            if master not in masters:
                raise CheckError(f"unknown cell master {master} ({instance})")
            directions = masters[master]["pins"]
            for pin, nets in pins.items():
                if pin not in directions:
                    raise CheckError(f"{master} has no pin {pin} ({instance})")
                for net in nets:
                    if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                        continue
                    if directions[pin] == "output":
                        self.set_driver(net, ("cell", instance, pin))
                    elif directions[pin] == "input":
                        self.loads.setdefault(net, []).append((instance, pin))

        # an assignment joins an output port to the net that drives it
        for target, source in netlist.assigns:
            self.set_driver(target, ("assign", source))
            self.loads.setdefault(source, []).append((None, target))
        for bit in self.output_ports:
            self.loads.setdefault(bit, []).append((None, bit))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = driver

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def pin_net(self, instance, pin):
        master, pins = self.netlist.instances[instance]
        nets = pins.get(pin, [])
        if len(nets) != 1 or not nets[0]:
            raise CheckError(f"{master} {instance} has no single net on pin {pin}")
        return nets[0]

    def driving_instance(self, net):
        if net not in self.driver:
            raise CheckError(f"net {net} has no driver")
        driver = self.driver[net]
        return driver[1] if driver[0] == "cell" else None

    # back from a net through buffers of any flavour to the input port, if any, that feeds it
    def source_port(self, net, through_inverters=False):
        """the input port that drives a net through buffers alone, or, with through_inverters, through buffers and
        an even number of inverters, such as the pairs that timing repair puts on a long net"""
        seen = set()
        inversions = 0
        while net not in seen:
            seen.add(net)
            if net not in self.driver:
                raise CheckError(f"net {net} has no driver")
            kind, name = self.driver[net][:2]
            if kind == "port":
                if inversions % 2:
                    raise CheckError(f"net {net} reaches the logic through {inversions} inverters, an odd number")
                return net
            if kind == "assign":
                net = name
                continue
            if through_inverters and INVERTER.match(self.master(name)):
                inversions += 1
            elif not ANY_BUFFER.match(self.master(name)):
                return None
            net = self.pin_net(name, "A")
        raise CheckError(f"buffers loop at net {net}")


def pin_class(design, instance, pin, port):
    if instance is None:
        return "logic input"
    master = design.master(instance)
    if design.masters[master]["block"]:
        return "port register data input" if pin == MACRO_DATA_PIN and port else "other data input"
    if SCAN_FLOP.match(master) and pin == "SI":
        return "scan input"
    if REGISTER.match(master) and pin == "D":
        return "port register data input" if port else "other data input"
    return "logic input"


def pin_kind(design, instance, pin):
    if instance is None:
        return "output port"
    master = design.master(instance)
    if design.masters[master]["block"]:
        return "macro pin"
    if REGISTER.match(master):
        return f"register {pin}"
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    return "logic cell"


# a chain starts at an RVT buffer whose input is driven by anything but another hold buffer, and is followed forward
# through hold buffers to the pins that they serve
def follow_chain(design, head, hold_buffers):
    buffers = []
    pins = []
    depth = 0
    stack = [(head, 1)]
    while stack:
        buffer, level = stack.pop()
        if buffer in buffers:
            raise CheckError(f"hold buffers loop at {buffer}")
        buffers.append(buffer)
        depth = max(depth, level)
        net = design.pin_net(buffer, "Y")
        loads = design.loads.get(net, [])
        if not loads:
            raise CheckError(f"net {net} of hold buffer {buffer} drives nothing")
        for instance, pin in loads:
            if instance in hold_buffers:
                stack.append((instance, level + 1))
            else:
                pins.append((instance, pin))
    return buffers, pins, depth


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder of LEF files")
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-scan", type=int)
    parser.add_argument("--ports", type=int, default=10)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = Design(Netlist(args.netlist), masters)
        instances = design.netlist.instances
        rvt_buffers = {name for name, (master, _) in instances.items() if HOLD_BUFFER.match(master)}
        reset_buffers = {name for name in rvt_buffers if name.lstrip("\\").startswith(RESET_BUFFER)}
        hold_buffers = rvt_buffers - reset_buffers

        # reset buffers by the reset input in front of them, which repair may have reached through inverter pairs
        reset_ports = {}
        for name in sorted(reset_buffers):
            port = design.source_port(design.pin_net(name, "A"), through_inverters=True)
            if port is None:
                raise CheckError(f"reset buffer {name} is fed from no input port")
            reset_ports[port] = reset_ports.get(port, 0) + 1

        # chains and their classes
        chains = []
        placed = set()
        for name in sorted(hold_buffers):
            if design.driving_instance(design.pin_net(name, "A")) in hold_buffers:
                continue
            buffers, pins, depth = follow_chain(design, name, hold_buffers)
            port = design.source_port(design.pin_net(name, "A"))
            classes = [pin_class(design, instance, pin, port) for instance, pin in pins]
            counts = {kind: classes.count(kind) for kind in CLASSES}
            chain_class = max(CLASSES, key=lambda kind: (counts[kind], -CLASSES.index(kind)))
            tied = sorted(counts.values())[-2] == counts[chain_class]
            chains.append({"head": name, "buffers": buffers, "pins": pins, "depth": depth, "port": port,
                           "class": chain_class, "counts": counts, "tied": tied,
                           "mixed": sum(1 for n in counts.values() if n) > 1})
            placed.update(buffers)
        if placed != hold_buffers:
            raise CheckError(f"{len(hold_buffers - placed)} hold buffers lie in no chain, among them "
                             f"{', '.join(sorted(hold_buffers - placed)[:5])}")
    except (CheckError, OSError) as error:
        print(f"FAIL hold buffers: cannot run: {error}")
        return 1

    # totals
    print(f"hold buffers: {args.netlist}")
    resets = ", ".join(f"{count} on {port}" for port, count in sorted(reset_ports.items())) or "none"
    print(f"RVT buffers {len(rvt_buffers)}: hold buffers {len(hold_buffers)} in {len(chains)} chains, "
          f"reset buffers {len(reset_buffers)} ({resets})")

    stems = {}
    for name in rvt_buffers:
        stem = re.sub(r"\d+$", "", name.lstrip("\\"))
        stems[stem] = stems.get(stem, 0) + 1
    print("RVT buffers by name: " + ", ".join(f"{stem} {count}" for stem, count in
                                              sorted(stems.items(), key=lambda item: -item[1])))
    cells = {}
    for name in rvt_buffers:
        master = instances[name][0]
        cells[master] = cells.get(master, 0) + 1
    print("RVT buffers by cell: " + ", ".join(f"{master} {count}" for master, count in
                                              sorted(cells.items(), key=lambda item: -item[1])))

    # per class
    # A mixed chain takes the class of most of its pins, and on a tie the class listed first, so a chain that serves
    # one scan input and one logic input counts as scan.
    print(f"{'class':<26} {'buffers':>8} {'chains':>7} {'mixed':>6} {'tied':>5} {'pins':>7} {'all pins':>9}")
    buffers_of = {}
    for kind in CLASSES:
        members = [chain for chain in chains if chain["class"] == kind]
        buffers_of[kind] = sum(len(chain["buffers"]) for chain in members)
        mixed = sum(chain["mixed"] for chain in members)
        tied = sum(chain["tied"] for chain in members)
        own_pins = sum(chain["counts"][kind] for chain in members)
        all_pins = sum(chain["counts"][kind] for chain in chains)
        print(f"{kind:<26} {buffers_of[kind]:>8} {len(members):>7} {mixed:>6} {tied:>5} {own_pins:>7} {all_pins:>9}")
    print(f"{'total':<26} {len(hold_buffers):>8} {len(chains):>7} {sum(c['mixed'] for c in chains):>6} "
          f"{sum(c['tied'] for c in chains):>5} {sum(len(c['pins']) for c in chains):>7}")
    print("pins: those of the class in its own chains; all pins: those of the class in any chain")

    # pin kinds behind logic inputs
    kinds = {}
    for chain in chains:
        for instance, pin in chain["pins"]:
            if pin_class(design, instance, pin, chain["port"]) == "logic input":
                kind = pin_kind(design, instance, pin)
                kinds[kind] = kinds.get(kind, 0) + 1
    print("logic input pins by kind: " + ", ".join(f"{kind} {count}" for kind, count in
                                                   sorted(kinds.items(), key=lambda item: -item[1])))

    # chain depth
    deepest = max((chain["depth"] for chain in chains), default=0)
    print(f"{'chains by depth':<26} " + " ".join(f"{depth:>5}" for depth in range(1, deepest + 1)))
    for kind in CLASSES:
        row = [sum(1 for chain in chains if chain["class"] == kind and chain["depth"] == depth)
               for depth in range(1, deepest + 1)]
        print(f"{kind:<26} " + " ".join(f"{count:>5}" for count in row))

    # input ports by the buffers in front of their registers
    ports = {}
    for chain in chains:
        if chain["class"] == "port register data input":
            name = chain["port"].split("[")[0]
            entry = ports.setdefault(name, [0, 0, set()])
            entry[0] += len(chain["buffers"])
            entry[1] += chain["counts"]["port register data input"]
            entry[2].add(chain["port"])
    print(f"input ports with the most buffers in front of their registers ({len(ports)} in all)")
    print(f"{'port':<22} {'buffers':>8} {'pins':>6} {'bits':>6}")
    for name, (count, pins, bits) in sorted(ports.items(), key=lambda item: (-item[1][0], item[0]))[:args.ports]:
        print(f"{name:<22} {count:>8} {pins:>6} {len(bits):>6}")

    # limits
    failures = []
    if args.max_total is not None and len(hold_buffers) > args.max_total:
        failures.append(f"{len(hold_buffers)} hold buffers, limit {args.max_total}")
    if args.max_scan is not None and buffers_of["scan input"] > args.max_scan:
        failures.append(f"{buffers_of['scan input']} on scan inputs, limit {args.max_scan}")
    for failure in failures:
        print(f"FAIL hold buffers: {failure}")
    if failures:
        return 1
    limits = [f"{name} {value}" for name, value in (("total", args.max_total), ("scan", args.max_scan))
              if value is not None]
    print(f"pass hold buffers: {len(hold_buffers)} in all, {buffers_of['scan input']} on scan inputs"
          + (f", limits {', '.join(limits)}" if limits else ", no limits given"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
