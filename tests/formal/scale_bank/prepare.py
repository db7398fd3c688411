#!/usr/bin/env python3
import argparse
import re
import sys

ENABLE = "assign scale_enable = scale_write || read_grant || (spill_grant && spill_scale) || (fill_grant && fill_scale);"
STUCK = "assign scale_enable = 1'b1 || (fill_grant && fill_scale);"


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"prepare: {what}: expected one match, found {count}")
    return text.replace(old, new)


def mutate(args):
    text = open(args.source).read()
    text = replace_once(text, "module mxc_stash (", "module mxc_stash_mutant (", "module name")
    text = replace_once(text, ENABLE, STUCK, "scale enable")
    if args.bad_address:
        text = replace_once(text, "scale_bank_address = read_scale_address;",
                            "scale_bank_address = ~read_scale_address;", "scale address")
    open(args.output, "w").write(text)


def late_capture(args):
    text = open(args.source).read()
    text = replace_once(text, "  // read capture\n",
                        "  // read capture\n  logic capture_late;\n"
                        "  always_ff @(posedge clk) capture_late <= fetch_valid && fetch_miss;\n", "capture")
    text = replace_once(text, ".enable      ((fetch_valid && fetch_miss) || rst),",
                        ".enable      (capture_late || rst),", "capture gate")
    open(args.output, "w").write(text)


# RTLIL of the flattened miter

class Netlist:
    def __init__(self, lines):
        self.lines = lines
        self.cells = []
        self.alias = {}
        cell = None
        for index, line in enumerate(lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "cell":
                cell = {"type": words[1], "name": words[2], "start": index, "params": {}, "ports": {}}
            elif cell is not None and words[0] == "parameter":
                cell["params"][words[1].lstrip("\\")] = " ".join(words[2:])
            elif cell is not None and words[0] == "connect":
                cell["ports"][words[1].lstrip("\\")] = " ".join(words[2:])
            elif cell is not None and words[0] == "end":
                cell["end"] = index
                self.cells.append(cell)
                cell = None
            elif cell is None and words[0] == "connect" and len(words) == 3:
                self.union(words[1], words[2])

    def find(self, name):
        while self.alias.get(name, name) != name:
            name = self.alias[name]
        return name

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right


FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}


def gates(args):
    lines = open(args.source).read().split("\n")
    netlist = Netlist(lines)
    gate_cells = [cell for cell in netlist.cells if cell["type"] == "\\ICGx1_ASAP7_75t_L"]
    by_clock = {netlist.find(cell["ports"]["GCLK"]): cell for cell in gate_cells}
    flops = [cell for cell in netlist.cells if cell["type"] in FLOPS]

    edits = {}
    added = []
    gated = 0
    for number, flop in enumerate(flops):
        gate = by_clock.get(netlist.find(flop["ports"]["CLK"]))
        if gate is None:
            continue
        if flop["type"] != "$dff":
            sys.exit(f"prepare: gated flop {flop['name']} is {flop['type']}")
        enable = f"$gate_enable${number}"
        added += [f"  wire {enable}",
                  f"  cell $or $gate_or${number}",
                  "    parameter \\A_SIGNED 0", "    parameter \\A_WIDTH 1",
                  "    parameter \\B_SIGNED 0", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {gate['ports']['ENA']}",
                  f"    connect \\B {gate['ports']['SE']}",
                  f"    connect \\Y {enable}",
                  "  end"]
        body = [f"  cell $dffe {flop['name']}",
                "    parameter \\CLK_POLARITY 1", "    parameter \\EN_POLARITY 1",
                f"    parameter \\WIDTH {flop['params']['WIDTH']}",
                f"    connect \\CLK {gate['ports']['CLK']}",
                f"    connect \\EN {enable}",
                f"    connect \\D {flop['ports']['D']}",
                f"    connect \\Q {flop['ports']['Q']}",
                "  end"]
        edits[flop["start"]] = (flop["end"], body)
        gated += 1
    for cell in gate_cells:
        edits[cell["start"]] = (cell["end"], [])

    by_output = {}
    for flop in flops:
        by_output[flop["ports"]["Q"]] = flop
    tainted = set()
    if args.tainted:
        for line in open(args.tainted):
            tainted.add(line.strip().split("/", 1)[-1])
    pairs = 0
    checked = 0
    reached = []
    unmatched = []
    # both copies start from one arbitrary state
    added += ["  wire $copies_init", "  cell $initstate $copies_initstate", "    connect \\Y $copies_init", "  end"]
    for flop in flops:
        output = flop["ports"]["Q"]
        if "original." not in output:
            continue
        other = by_output.get(output.replace("original.", "mutant."))
        if other is None:
            unmatched.append(output)
            continue
        width = flop["params"]["WIDTH"]
        added += [f"  wire $copies_equal${pairs}",
                  f"  cell $eq $copies_eq${pairs}",
                  "    parameter \\A_SIGNED 0", f"    parameter \\A_WIDTH {width}",
                  "    parameter \\B_SIGNED 0", f"    parameter \\B_WIDTH {width}", "    parameter \\Y_WIDTH 1",
                  f"    connect \\A {output}", f"    connect \\B {other['ports']['Q']}",
                  f"    connect \\Y $copies_equal${pairs}",
                  "  end",
                  f"  cell $assume $copies_assume${pairs}",
                  f"    connect \\A $copies_equal${pairs}",
                  "    connect \\EN $copies_init",
                  "  end"]
        # registers outside the read word's fan-out must agree in every cycle
        if flop["name"] in tainted or "u_scale_bank.u_macro.rd_out" in flop["name"]:
            reached.append(flop["name"])
        else:
            added += [f"  cell $assert $copies_assert${pairs}",
                      f"    connect \\A $copies_equal${pairs}",
                      "    connect \\EN 1'1",
                      "  end"]
            checked += 1
        pairs += 1
    if unmatched:
        sys.exit("prepare: registers of the original without a match in the mutant: " + ", ".join(unmatched[:10]))
    if not gate_cells or gated == 0:
        sys.exit("prepare: no clock gates found")

    result = []
    index = 0
    module_start = lines.index("module \\scale_bank_miter")
    module_end = lines.index("end", module_start)
    wires = [line for line in added if line.startswith("  wire ")]
    added = [line for line in added if not line.startswith("  wire ")]
    while index < len(lines):
        if index in edits:
            end, body = edits[index]
            result += body
            index = end + 1
            continue
        if index == module_end:
            result += added
        result.append(lines[index])
        if index == module_start:
            result += wires
        index += 1
    open(args.output, "w").write("\n".join(result))
    print(f"prepare: {len(gate_cells)} clock gates, {gated} gated flops, {pairs} register pairs, {checked} held equal")
    for name in sorted(reached):
        print(f"prepare: reached by the scale read word: {name}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("mutate")
command.add_argument("source")
command.add_argument("output")
command.add_argument("--bad-address", action="store_true")
command.set_defaults(run=mutate)
command = commands.add_parser("late-capture")
command.add_argument("source")
command.add_argument("output")
command.set_defaults(run=late_capture)
command = commands.add_parser("gates")
command.add_argument("source")
command.add_argument("output")
command.add_argument("--tainted")
command.set_defaults(run=gates)
arguments = parser.parse_args()
arguments.run(arguments)
