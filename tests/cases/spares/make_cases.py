#!/usr/bin/env python3
import argparse
import os

DBU = 1000
DIE = (36000, 20000)
ROW_HEIGHT = 270
SITE = 54
GROUP = [
    ("nand2", "NAND2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("nor2", "NOR2x1_ASAP7_75t_L", ["A", "B"], "Y"),
    ("aoi22", "AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    ("oai22", "OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    ("ao22", "AO22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"], "Y"),
    ("inv0", "INVx1_ASAP7_75t_L", ["A"], "Y"),
    ("inv1", "INVx1_ASAP7_75t_L", ["A"], "Y"),
    ("buf", "BUFx2_ASAP7_75t_L", ["A"], "Y"),
    ("flop", "SDFHx1_ASAP7_75t_L", ["CLK", "D", "SE", "SI"], "QN"),
    ("tielo", "TIELOx1_ASAP7_75t_L", [], "L"),
]
WIDTHS = {"NAND2x1_ASAP7_75t_L": 324, "NOR2x1_ASAP7_75t_L": 324, "AOI22x1_ASAP7_75t_L": 540,
          "OAI22x1_ASAP7_75t_L": 540, "AO22x1_ASAP7_75t_L": 486, "INVx1_ASAP7_75t_L": 162,
          "BUFx2_ASAP7_75t_L": 270, "SDFHx1_ASAP7_75t_L": 1350, "TIELOx1_ASAP7_75t_L": 162}
# each case with what it holds and the line of the check that it must give
CASES = {
    "good": ("one group at the middle of a 36 x 20 um die among 700 inverters, 1.27% of the cells",
             "PASS spares: groups 1, cells 9, share 1.27%"),
    "missing_cell": ("group 0 lacks its ao22", "fault: group 0 lacks ao22"),
    "driven_output": ("spare_00_nand2 Y drives the input of inverter logic_0",
                      "fault: output spare_00_nand2/Y is on net spare_00_nand2_out"),
    "scan_flop": ("spare_00_flop SI is on the QN net of scan flop chain_flop, as in a scan chain",
                  "fault: spare flops not held out of the scan chains: spare_00_flop"),
    "far_group": ("the group stands at the west edge, 43 um in x plus y from the inverters at the east edge",
                  "fault: logic_34 lies 42.56 um from the nearest group centre"),
    "low_share": ("1,300 inverters, so the spares make 0.69% of the cells", "fault: spare share 0.69%"),
    "truncated": ("the file ends halfway through the tie net, inside the NETS section",
                  "FAIL spares: cannot run: "),
    "changed": ("a change takes spare_00_nand2 and stitches spare_00_flop into a chain, group 1 stays whole",
                "PASS spares: groups 2, cells 18, share 1.36%, 2 taken and 16 free"),
    "used_open_output": ("the change's spare_00_nand2 drives nothing", "fault: used spare_00_nand2: output Y is open"),
    "used_clock_tied": ("the change's spare_00_flop keeps CLK on its tie net",
                        "fault: used spare_00_flop: CLK is on spare_00_tie, not on a clock net"),
    "used_clock_data": ("the change's spare_00_flop takes CLK from inverter logic_4",
                        "fault: used spare_00_flop: CLK is on logic_4_out, which no clock port"),
    "used_enable_tied": ("the change's spare_00_flop takes SI from the chain and keeps SE tied",
                         "fault: used spare_00_flop: SI is on chain_hop and SE is on spare_00_tie, not on the scan_en"),
    "used_foreign_tie": ("the change's spare_00_nand2 takes B from the tie net of group 1",
                         "fault: used spare_00_nand2: input B is on spare_01_tie, the tie net of group 1"),
    "unlisted_used": ("the change's list leaves out spare_00_nand2",
                      "fault: spare_00_nand2 is connected and the change does not list it"),
    "listed_free": ("the change's list also names spare_01_inv0, which is still wholly tied",
                    "fault: used spare_01_inv0: listed as taken and still wholly tied"),
}
# cases of a changed layout, each with the change's list of the spares it takes
CHANGED = ["changed", "used_open_output", "used_clock_tied", "used_clock_data", "used_enable_tied",
           "used_foreign_tie", "unlisted_used", "listed_free"]


def write_case(path, case):
    changed = case in CHANGED
    logic_count = 1300 if case in ["low_share"] + CHANGED else 700
    components = []
    nets = []

    # inverters on a grid over the die, each row of the grid its own placement row
    columns = 35
    for index in range(logic_count):
        column, row = index % columns, index // columns
        x = (column * (DIE[0] - 400) // (columns - 1)) // SITE * SITE
        y = (row * 5) % (DIE[1] // ROW_HEIGHT) * ROW_HEIGHT
        components.append((f"logic_{index}", "INVx1_ASAP7_75t_L", x, y))
    components.append(("chain_flop", "SDFHx1_ASAP7_75t_L", 10000, 10800))

    # the group in one row, the tie cell last
    x = 1080 if case == "far_group" else (DIE[0] // 2 - 2160) // SITE * SITE
    y = 9990
    tie_loads = []
    for kind, master, inputs, output in GROUP:
        if case == "missing_cell" and kind == "ao22":
            continue
        name = f"spare_00_{kind}"
        components.append((name, master, x, y))
        x += WIDTHS[master]
        for pin in inputs:
            if case == "scan_flop" and kind == "flop" and pin == "SI":
                continue
            tie_loads.append((name, pin))
        if case == "driven_output" and kind == "nand2":
            nets.append(("spare_00_nand2_out", [(name, output), ("logic_0", "A")]))
    nets.append(("spare_00_tie", [("spare_00_tielo", "L")] + tie_loads))
    if case == "scan_flop":
        nets.append(("chain_net", [("chain_flop", "QN"), ("spare_00_flop", "SI")]))
    ports = []
    used = []
    if changed:
        used = write_change(case, components, nets)
        ports = [("core_clk", "INPUT"), ("scan_en", "INPUT")]

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN spares_{case} ;",
             f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(DIE[1] // ROW_HEIGHT):
        orientation = "FS" if row % 2 == 0 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {orientation} DO {DIE[0] // SITE} BY 1 "
                     f"STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        orientation = "FS" if (y // ROW_HEIGHT) % 2 == 0 else "N"
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")
    if ports:
        lines.append(f"PINS {len(ports)} ;")
        for name, direction in ports:
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;")
        lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {name} {pins} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    if case == "truncated":
        lines = lines[:lines.index("END NETS")]
        lines[-1] = lines[-1][:len(lines[-1]) // 2]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if used:
        centres = {name: (x + WIDTHS[master] / 2, y + ROW_HEIGHT / 2) for name, master, x, y in components}
        masters = {name: master for name, master, _, _ in components}
        with open(path[:-len(".def")] + ".used", "w") as stream:
            for label, name in used:
                x, y = centres[name]
                stream.write(f"{label}\t{name}\t{name.split('_')[1]}\t{masters[name]}\t{x / DBU:.2f}\t"
                             f"{y / DBU:.2f}\n")


def unhook(nets, name, pin):
    for _, connections in nets:
        if (name, pin) in connections:
            connections.remove((name, pin))


# A second group at the west edge, left whole, and the change on group 0: the NAND2 takes A from inverter logic_1,
# keeps B tied and drives D of the spare flop, which is clocked from core_clk through a buffer and stitched between
# chain_flop and chain_next.
def write_change(case, components, nets):
    x = 1080
    y = 9990
    tie_loads = []
    for kind, master, inputs, _ in GROUP:
        name = f"spare_01_{kind}"
        components.append((name, master, x, y))
        x += WIDTHS[master]
        tie_loads.extend((name, pin) for pin in inputs)
    nets.append(("spare_01_tie", [("spare_01_tielo", "L")] + tie_loads))
    components.append(("chain_next", "SDFHx1_ASAP7_75t_L", 12000, 10800))
    components.append(("clock_buffer", "BUFx2_ASAP7_75t_L", 11000, 10800))

    nets.append(("core_clk", [("PIN", "core_clk"), ("clock_buffer", "A")]))
    nets.append(("clock_leaf", [("clock_buffer", "Y"), ("chain_flop", "CLK"), ("chain_next", "CLK")]))
    nets.append(("scan_en", [("PIN", "scan_en"), ("chain_flop", "SE"), ("chain_next", "SE")]))
    nets.append(("logic_1_out", [("logic_1", "Y")]))
    nets.append(("logic_4_out", [("logic_4", "Y"), ("logic_5", "A")]))
    nets.append(("chain_hop", [("chain_flop", "QN")]))
    nets.append(("eco_flop", [("spare_00_flop", "QN"), ("chain_next", "SI")]))
    nets.append(("eco_gate", [("spare_00_nand2", "Y")]))
    byname = dict(nets)

    def move(name, pin, net):
        unhook(nets, name, pin)
        byname[net].append((name, pin))

    move("spare_00_nand2", "A", "logic_1_out")
    if case == "used_foreign_tie":
        move("spare_00_nand2", "B", "spare_01_tie")
    if case == "used_open_output":
        unhook(nets, "spare_00_nand2", "Y")
    else:
        move("spare_00_flop", "D", "eco_gate")
    if case == "used_clock_data":
        move("spare_00_flop", "CLK", "logic_4_out")
    elif case != "used_clock_tied":
        move("spare_00_flop", "CLK", "clock_leaf")
    move("spare_00_flop", "SI", "chain_hop")
    if case != "used_enable_tied":
        move("spare_00_flop", "SE", "scan_en")
    nets[:] = [(name, connections) for name, connections in nets if connections]

    used = [("gate", "spare_00_nand2"), ("flop", "spare_00_flop")]
    if case == "unlisted_used":
        used = used[1:]
    if case == "listed_free":
        used.append(("idle", "spare_01_inv0"))
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    with open(os.path.join(args.out, "expected.txt"), "w") as stream:
        for case, (text, line) in CASES.items():
            if os.path.exists(os.path.join(args.out, f"{case}.used")):
                os.remove(os.path.join(args.out, f"{case}.used"))
            write_case(os.path.join(args.out, f"{case}.def"), case)
            stream.write(f"{case} {line}\n")
            print(f"{case}.def: {text}")


if __name__ == "__main__":
    main()
