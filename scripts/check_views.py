#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SLACK_TOLERANCE_PS = 0.5
EDGES = ("north", "south", "east", "west")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 1e-6
SHOWN = 12


class ViewError(Exception):
    pass


# the view files carry the level's name, which main() sets from --name; the cell, module and abstract keep the design's
VIEW_NAME = [None]


# the functional models keep release 1.0's names, the shift models carry the mode
def model_name(mode, corner, top=None):
    name = VIEW_NAME[0] or top
    return f"{name}_{corner}" if mode == "func" else f"{name}_{mode}_{corner}"


def view_files(top):
    name = VIEW_NAME[0] or top
    return [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}.spef",
            *(f"{model_name(mode, corner, top)}.lib" for mode in MODES for corner in CORNERS),
            *(f"{name}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS)]


def need(path):
    if not path.is_file():
        raise ViewError(f"{path}: missing")
    return path


def report(problems, section, lines):
    for line in lines[:SHOWN]:
        problems.append(f"{section}: {line}")
    if len(lines) > SHOWN:
        problems.append(f"{section}: and {len(lines) - SHOWN} more")


# manifest

def check_manifest(views, top, problems):
    path = need(views / "MANIFEST.txt")
    header = {}
    changed = []
    sums = {}
    bad = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("run", "commit", "dirty", "layout") and words[0] not in header:
            header[words[0]] = words[1]
        elif len(words) >= 2 and words[0] == "changed":
            changed.append(line)
        elif (len(words) == 3 and words[0] == "sha256" and re.fullmatch(r"[0-9a-f]{64}", words[1])
              and "/" not in words[2] and words[2] not in sums):
            sums[words[2]] = words[1]
        else:
            bad.append(f"line {number} unparsed: {line!r}")
    for key in ("run", "commit", "dirty", "layout"):
        if key not in header:
            bad.append(f"no {key} line")
    if "layout" in header and not re.fullmatch(r"[0-9a-f]{64}", header["layout"]):
        bad.append(f"layout {header['layout']} is not a sha256 sum")
    if "commit" in header and not re.fullmatch(r"[0-9a-f]{40}", header["commit"]):
        bad.append(f"commit {header['commit']} is not a full hash")
    if header.get("dirty") not in (None, "yes", "no"):
        bad.append(f"dirty {header['dirty']} is neither yes nor no")
    if (header.get("dirty") == "yes") != bool(changed):
        bad.append(f"dirty {header.get('dirty')} with {len(changed)} changed files listed")
    for name in view_files(top):
        if name not in sums:
            bad.append(f"{name} not listed")
    for name, listed in sorted(sums.items()):
        file = views / name
        if not file.is_file():
            bad.append(f"{name} listed but missing")
            continue
        digest = hashlib.sha256()
        with open(file, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        if digest.hexdigest() != listed:
            bad.append(f"{name} sha256 {digest.hexdigest()} differs from the listed {listed}")
    for file in sorted(views.iterdir()):
        if file.name not in sums and file.name != path.name and file.suffix != ".log":
            bad.append(f"{file.name} in the folder but not listed")
    report(problems, "manifest", bad)
    if not bad:
        print(f"manifest: run {header['run']}, commit {header['commit'][:12]}, dirty {header['dirty']}, "
              f"{len(sums)} files, every sum matches")


# netlist ports

def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", need(path).read_text())
    modules = re.findall(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if len(modules) != 1:
        raise ViewError(f"{path}: {len(modules)} modules named {top}")
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ViewError(f"{path}: no endmodule after module {top}")
    ports = {}
    buses = set()
    other = []
    for statement in text[header.end():end].split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith(("input", "output", "inout")):
            other.append(statement)
            continue
        declared = re.fullmatch(r"(input|output|inout)(?: wire)? ?(?:\[(\d+):(\d+)\] ?)?([\w$]+(?: ?, ?[\w$]+)*)",
                                statement)
        if not declared:
            raise ViewError(f"{path}: unparsed declaration {statement!r}")
        direction, msb, lsb, group = declared.groups()
        for name in re.split(r" ?, ?", group):
            if name not in names:
                raise ViewError(f"{path}: {name} declared but not in the port list")
            if msb is None:
                ports[name] = direction
            else:
                buses.add(name)
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
    undeclared = [name for name in names if name not in ports and name not in buses]
    if undeclared:
        raise ViewError(f"{path}: ports without a direction: {' '.join(undeclared)}")
    return ports, ";".join(other)


def is_read(body, port):
    base, _, index = port.partition("[")
    for found in re.finditer(r"(?<![\w$\\])" + re.escape(base) + r"(?![\w$])\s*(\[[^\]]*\])?", body):
        select = found.group(1)
        if select is None or ":" in select or select.strip("[] ") == index.rstrip("]"):
            return True
    return False


# abstract

def read_lef(path, top):
    state = "top"
    size = None
    foreign = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        where = f"{path}: line {number} unparsed in {state}: {line.strip()!r}"
        if not words or words[0].startswith("#"):
            continue
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if words == ["UNITS"]:
                state = "units"
            elif words == ["MACRO", top]:
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise ViewError(where)
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                continue
            if words != ["END", "UNITS"]:
                raise ViewError(where)
            state = "top"
        elif state == "macro":
            if words[0] == "FOREIGN" and len(words) == 5 and words[-1] == ";":
                foreign = (words[1], float(words[2]), float(words[3]))
            elif words == ["CLASS", "BLOCK", ";"]:
                pass
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in pins:
                    raise ViewError(f"{path}: line {number}: pin {words[1]} twice")
                pin = pins[words[1]] = {"direction": None, "use": None, "shapes": []}
                name = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", top]:
                state = "top"
            else:
                raise ViewError(where)
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pin[words[0].lower()] = words[1]
            elif words == ["PORT"]:
                state = "port"
                layer = None
            elif words == ["END", name]:
                state = "macro"
            else:
                raise ViewError(where)
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[-1] == ";" and layer:
                if state == "port":
                    pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise ViewError(where)
        else:
            raise ViewError(where)
    if state not in ("top", "done") or size is None:
        raise ViewError(f"{path}: macro {top} incomplete (ended in {state}, size {size})")
    if foreign != (top, 0.0, 0.0):
        raise ViewError(f"{path}: FOREIGN {foreign} is not {top} at the origin")
    return size, pins


# pin plan

def dictionary_key(name):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part.lower())
            for part in re.findall(r"\d+|\D+", name)] + [(2, 0, name)]


def read_pin_plan(path):
    text = need(path).read_text().replace("\\\n", " ")
    groups = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith(("place_pin", "place_pins", "set_io_pin_constraint", "set_pin_")):
            raise ViewError(f"{path}: logical line {number} places pins outside the plan's groups: {line[:60]!r}")
        if not line.startswith("spread_pins "):
            continue
        call = re.match(r"spread_pins \[ports_like ([^\]]+)\] \{([^}]+)\} (\w+) ", " ".join(line.split()))
        if not call or call.group(3) not in EDGES:
            raise ViewError(f"{path}: logical line {number} unparsed: {line[:80]!r}")
        groups.append((call.group(1).split(), call.group(2).split(), call.group(3)))
    if not groups:
        raise ViewError(f"{path}: no spread_pins groups")
    return groups


def planned_pins(groups, ports):
    planned = {}
    for patterns, layers, edge in groups:
        names = []
        for pattern in patterns:
            matched = sorted((port for port in ports if fnmatch.fnmatchcase(port, pattern)), key=dictionary_key)
            if not matched:
                raise ViewError(f"pin plan: no port matches {pattern}")
            names += matched
        for index, name in enumerate(names):
            if name in planned:
                raise ViewError(f"pin plan: {name} placed twice")
            planned[name] = (edge, layers[index % len(layers)])
    return planned


def edge_of(rect, size):
    x_low, y_low, x_high, y_high = rect
    width, height = size
    if x_low < -TOLERANCE or y_low < -TOLERANCE or x_high > width + TOLERANCE or y_high > height + TOLERANCE:
        return "outside the die"
    touched = [edge for edge, on in (("west", abs(x_low) < TOLERANCE), ("east", abs(x_high - width) < TOLERANCE),
                                     ("south", abs(y_low) < TOLERANCE), ("north", abs(y_high - height) < TOLERANCE))
               if on]
    return touched[0] if len(touched) == 1 else "no single edge"


def check_abstract(size, pins, top, ports, groups, problems):
    planned = planned_pins(groups, ports)
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    bad = []
    edges = {}
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name] or not pin["shapes"]:
                bad.append(f"supply {name} has use {pin['use']} and {len(pin['shapes'])} shapes")
            continue
        if name not in ports:
            bad.append(f"pin {name} is no port of the netlist")
            continue
        if pin["use"] != "SIGNAL" or pin["direction"] != directions[ports[name]]:
            bad.append(f"pin {name} is {pin['use']} {pin['direction']}, the netlist has {ports[name]}")
        if name not in planned:
            bad.append(f"pin {name} is in no group of the pin plan")
            continue
        edge, layer = planned[name]
        if not pin["shapes"]:
            bad.append(f"pin {name} has no shape")
        for shape_layer, rect in pin["shapes"]:
            found = edge_of(rect, size)
            if found != edge or shape_layer != layer:
                bad.append(f"pin {name} on {found} {shape_layer} at {' '.join(f'{value:g}' for value in rect)}, "
                           f"the pin plan puts it on {edge} {layer}")
        edges[edge] = edges.get(edge, 0) + 1
    for name in sorted(set(ports) - set(pins), key=dictionary_key):
        bad.append(f"port {name} of the netlist has no pin")
    for name in sorted(set(SUPPLIES) - set(pins)):
        bad.append(f"no supply pin {name}")
    report(problems, "lef", bad)
    if not bad:
        counts = ", ".join(f"{edge} {edges[edge]}" for edge in EDGES if edge in edges)
        print(f"lef: {top} {size[0]:g} x {size[1]:g} um, {len(ports)} signal pins match the netlist's names and "
              f"directions, each on the edge and layer of the pin plan ({counts}), supplies {' '.join(SUPPLIES)}")


# layout

def check_layout(views, top, size, problems):
    path = need(views / f"{VIEW_NAME[0]}.gds")
    try:
        import klayout.db
    except ImportError as error:
        raise ViewError(f"gds: no klayout module in {sys.executable} ({error})")
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    bad = []
    if tops != [top]:
        bad.append(f"top cells {' '.join(tops) or 'none'}, expected {top} alone")
    else:
        box = layout.top_cell().dbbox()
        found = (box.left, box.bottom, box.right, box.top)
        if any(abs(value - wanted) > layout.dbu for value, wanted in zip(found, (0.0, 0.0, *size))):
            bad.append(f"bounding box {' '.join(f'{value:g}' for value in found)} differs from the LEF's SIZE "
                       f"{size[0]:g} BY {size[1]:g}")
    report(problems, "gds", bad)
    if not bad:
        print(f"gds: top cell {top}, bounding box 0 0 {size[0]:g} {size[1]:g} equals the LEF's SIZE")


# parasitics

def check_parasitics(views, top, ports, problems):
    path = need(views / f"{VIEW_NAME[0]}.spef")
    design = None
    names = {}
    found = {}
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.replace("\\", "").split()
            if not words:
                continue
            if re.fullmatch(r"\*[A-Z_]+", words[0]):
                if section == "*PORTS" or words[0] == "*D_NET":
                    break
                section = words[0]
                if section == "*DESIGN":
                    design = " ".join(words[1:]).strip('"')
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                found[names.get(words[0], words[0])] = words[1]
            else:
                raise ViewError(f"{path}: unparsed line in {section}: {line.strip()!r}")
    codes = {"input": "I", "output": "O", "inout": "B"}
    bad = []
    if design != top:
        bad.append(f"design {design}, expected {top}")
    if not found:
        bad.append("no *PORTS section before the first net")
    for name in sorted(set(ports) | set(found), key=dictionary_key):
        if found.get(name) != codes.get(ports.get(name)):
            bad.append(f"port {name} is {found.get(name)} in the SPEF and {ports.get(name)} in the netlist")
    report(problems, "spef", bad)
    if not bad:
        print(f"spef: design {top}, {len(found)} ports match the netlist's names and directions")


# constraints

def check_constraints(views, top, problems):
    bad = []
    clocks = {mode: {} for mode in MODES}
    constants = {mode: {} for mode in MODES}
    for mode in MODES:
        for corner in CORNERS:
            path = need(views / f"{VIEW_NAME[0]}_{mode}_{corner}.sdc")
            text = path.read_text().replace("\\\n", " ")
            for number, line in enumerate(text.splitlines(), 1):
                words = line.split()
                if words[:1] == ["source"]:
                    bad.append(f"{path.name} line {number} sources {' '.join(words[1:])}")
                if corner != CORNERS[0]:
                    continue
                if words[:1] == ["create_clock"]:
                    clock = re.fullmatch(r"create_clock -name (\S+) -period \S+ \[get_ports (\S+)\]", " ".join(words))
                    if not clock:
                        bad.append(f"{path.name} line {number} unparsed: {line.strip()!r}")
                    else:
                        clocks[mode][clock.group(2)] = clock.group(1)
                elif words[:1] == ["set_case_analysis"]:
                    case = re.fullmatch(r"set_case_analysis ([01]) \[get_ports (\S+)\]", " ".join(words))
                    if not case:
                        bad.append(f"{path.name} line {number} unparsed: {line.strip()!r}")
                    else:
                        constants[mode][case.group(2)] = case.group(1)
        if not clocks[mode]:
            bad.append(f"{VIEW_NAME[0]}_{mode}_{CORNERS[0]}.sdc creates no clock")
    report(problems, "sdc", bad)
    if not bad:
        modes = "; ".join(f"{mode} clocks {' '.join(sorted(clocks[mode]))}, case analysis "
                          f"{' '.join(f'{port} {value}' for port, value in sorted(constants[mode].items())) or 'none'}"
                          for mode in MODES)
        print(f"sdc: {len(MODES) * len(CORNERS)} files of modes {' '.join(MODES)} at {' '.join(CORNERS)} source no "
              f"file; {modes}")
    return clocks, constants


# hand-off timing: each mode's constraints with the netlist, the parasitics and the kit's Liberty as the sign-off
# read it, in a session that does not read the sign-off's helper, against the sign-off's slack of the same layout

THRESHOLDS = ("LVT", "SLVT", "RVT")

# The kit's clock gates give CLK to GCLK a falling arc under "(ENA) + (!ENA * SE)" beside a default arc of both
# edges. With SE or ENA held at 1, as scan_en holds every gate's SE in shift mode, the open timer finds that condition
# true and disables the default arc, so no rising edge passes the gate and its registers drop out of the timing. The
# condition is taken out of copies of the Liberty, as the sign-off does, and each file read must be the one that the
# sign-off run read.
GATE_FALL_CONDITION = re.compile(r'(timing_type : combinational_fall;\s+)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def kit_libraries(lib_dir, corner):
    chosen = []
    for threshold in THRESHOLDS:
        groups = set()
        for path in sorted(lib_dir.glob(f"asap7sc7p5t_*_{threshold}_{corner}_nldm_*")):
            group = re.match(r"asap7sc7p5t_([A-Z]+)_", path.name)
            if group and group.group(1) not in groups:
                groups.add(group.group(1))
                chosen.append(path)
    if not chosen:
        raise ViewError(f"handoff: no Liberty of corner {corner} in {lib_dir}")
    return chosen


def timer_libraries(lib_dir, corner, signoff_folder, work, problems):
    work.mkdir(parents=True, exist_ok=True)
    libraries = []
    mended = {}
    bad = []
    for path in kit_libraries(lib_dir, corner):
        read = path
        text = None
        if path.suffix == ".lib":
            text, count = GATE_FALL_CONDITION.subn(r"\1", path.read_text(errors="replace"))
            if count:
                read = work / path.name
                read.write_text(text)
                mended[path.name] = count
        libraries.append(read)
        signoff_copy = signoff_folder / "liberty" / path.resolve().relative_to("/")
        if signoff_copy.is_file():
            if read == path:
                bad.append(f"the sign-off read its own copy of {path.name}, which this check reads unchanged")
            elif signoff_copy.read_text(errors="replace") != text:
                bad.append(f"{path.name} with {mended[path.name]} clock-gate conditions taken out differs from the "
                           f"sign-off's copy {signoff_copy}")
        elif read != path:
            bad.append(f"the sign-off read the kit's {path.name}, in which this check takes out "
                       f"{mended[path.name]} clock-gate conditions")
    report(problems, f"handoff liberty {corner}", bad)
    if not bad:
        print(f"handoff liberty {corner}: {len(libraries)} files as the sign-off read them, the clock gates' falling "
              f"arc condition taken out in {', '.join(f'{name} ({count})' for name, count in mended.items()) or 'none'}")
    return libraries


HANDOFF_SCRIPT = r"""
foreach library [split $::env(CHECK_LIBERTY) "\n"] {
  read_liberty $library
}
foreach macro [split $::env(CHECK_MACROS) ","] {
  read_liberty $::env(CHECK_LIB_DIR)/$macro.lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
read_spef $::env(CHECK_SPEF)
if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]]} {
  error "the mean-arrival helper is loaded"
}
puts "check sdc begin"
read_sdc $::env(CHECK_SDC)
puts "check sdc end"
if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]]} {
  puts "check helper loaded"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    puts "check ideal [get_name $clock]"
  }
}
puts "check setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "check hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "check end"
"""


def signoff_slack(path):
    try:
        figures = json.loads(need(path).read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise ViewError(f"handoff: {path} holds no figures: {error}")
    return figures


def check_handoff_timing(views, top, timer, lib_dir, macros, signoff_report, problems):
    figures = signoff_slack(signoff_report)
    liberty = tempfile.TemporaryDirectory()
    libraries = {corner: timer_libraries(lib_dir, corner, signoff_report.parent, Path(liberty.name) / corner, problems)
                 for corner in CORNERS}
    for mode in MODES:
        for corner in CORNERS:
            name = f"{VIEW_NAME[0]}_{mode}_{corner}.sdc"
            with tempfile.TemporaryDirectory() as work:
                script = Path(work) / "handoff.tcl"
                script.write_text(HANDOFF_SCRIPT)
                environment = dict(os.environ, CHECK_LIB_DIR=str(lib_dir),
                                   CHECK_LIBERTY="\n".join(str(path) for path in libraries[corner]),
                                   CHECK_MACROS=",".join(macros),
                                   CHECK_NETLIST=str(need(views / f"{VIEW_NAME[0]}.v").resolve()),
                                   CHECK_TOP=top, CHECK_SPEF=str(need(views / f"{VIEW_NAME[0]}.spef").resolve()),
                                   CHECK_SDC=str(need(views / name).resolve()))
                try:
                    run = subprocess.run(shlex.split(timer) + [str(script)], env=environment, capture_output=True,
                                         text=True, timeout=1200)
                except (OSError, subprocess.TimeoutExpired) as error:
                    raise ViewError(f"handoff {name}: the timer did not run: {error}")
            lines = (run.stdout + run.stderr).splitlines()
            if run.returncode != 0 or "check end" not in lines:
                tail = "\n".join(lines[-8:])
                raise ViewError(f"handoff {name}: the timer stopped (exit {run.returncode}):\n{tail}")
            bad = []
            slack = {}
            reading = False
            for line in lines:
                if line == "check sdc begin":
                    reading = True
                elif line == "check sdc end":
                    reading = False
                elif reading and re.search(r"warning|error", line, re.IGNORECASE):
                    bad.append(f"reading it: {line.strip()}")
                elif line == "check helper loaded":
                    bad.append("reading it loads the mean-arrival helper")
                elif line.startswith("check ideal "):
                    bad.append(f"clock {line.split()[2]} is not propagated")
                elif line.startswith("check setup ") or line.startswith("check hold "):
                    kind, value = line.split()[1:3]
                    try:
                        slack[kind] = float(value)
                    except ValueError:
                        raise ViewError(f"handoff {name}: unparsed timer line {line!r}")
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    bad.append(f"the sign-off report {signoff_report} has no {key}")
                    continue
                if kind not in slack:
                    bad.append(f"no {kind} slack from the timer")
                    continue
                reference = float(figures[key]) * 1000.0
                if abs(slack[kind] - reference) > SLACK_TOLERANCE_PS:
                    bad.append(f"{kind} slack {slack[kind]:.2f} ps, sign-off {reference:.2f} ps, "
                               f"{abs(slack[kind] - reference):.2f} ps apart")
            report(problems, f"handoff {name}", bad)
            if not bad:
                print(f"handoff {name}: reads without the helper, no warning; setup {slack['setup']:+.2f} ps "
                      f"(sign-off {float(figures[f'setup_slack_{mode}_{corner}_ns']) * 1000:+.2f}), hold "
                      f"{slack['hold']:+.2f} ps (sign-off {float(figures[f'hold_slack_{mode}_{corner}_ns']) * 1000:+.2f})")
    liberty.cleanup()


# timing models

TIMER_SCRIPT = r"""
set loaded {}
foreach path [split $::env(CHECK_LIBERTY) ","] name [split $::env(CHECK_LIBRARIES) ","] {
  if {[catch {read_liberty $path} message]} {
    puts "check unread $name|[string map {"\n" " " "|" " "} $message]"
  } else {
    lappend loaded $name
  }
}
foreach name $loaded {
  if {![llength [get_libs -quiet $name]]} {
    puts "check nolibrary $name"
    continue
  }
  foreach other [get_lib_cells -quiet $name/*] {
    puts "check libcell $name|[$other name]"
  }
  set cell [lindex [get_lib_cells -quiet $name/$::env(CHECK_TOP)] 0]
  if {$cell eq ""} continue
  puts "check cell $name"
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      puts "check port $name|[$bit name]|[sta::liberty_port_direction $bit]"
    }
  }
  $ports finish
  foreach arcs [$cell timing_arc_sets] {
    puts "check arc $name|[[$arcs from] name]|[[$arcs to] name]|[$arcs role]"
  }
}
puts "check end"
"""

SEQUENTIAL = {"setup", "hold", "Reg Clk to Q", "recovery", "removal"}
CLOCK_ONLY = {"width", "period", "min clock tree path", "max clock tree path"}


def check_models(views, top, timer, ports, body, clocks, constants, problems):
    modes = {model_name(mode, corner): mode for mode in MODES for corner in CORNERS}
    libraries = []
    for name in modes:
        if (views / f"{name}.lib").is_file():
            libraries.append(name)
        else:
            problems.append(f"liberty {name}: {views / f'{name}.lib'} missing")
    if not libraries:
        return
    paths = [views / f"{name}.lib" for name in libraries]
    with tempfile.TemporaryDirectory() as work:
        script = Path(work) / "models.tcl"
        script.write_text(TIMER_SCRIPT)
        environment = dict(os.environ, CHECK_LIBERTY=",".join(str(path.resolve()) for path in paths),
                           CHECK_LIBRARIES=",".join(libraries), CHECK_TOP=top)
        try:
            run = subprocess.run(shlex.split(timer) + [str(script)], env=environment, capture_output=True,
                                 text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ViewError(f"liberty: the timer did not run: {error}")
    lines = run.stdout.splitlines()
    if run.returncode != 0 or "check end" not in lines:
        tail = "\n".join((run.stdout + run.stderr).splitlines()[-8:])
        raise ViewError(f"liberty: the timer stopped (exit {run.returncode}):\n{tail}")
    seen = {name: {} for name in libraries}
    arcs = {name: [] for name in libraries}
    names = {name: set() for name in libraries}
    cells = set()
    unread = {}
    missing = set()
    for line in lines:
        if not line.startswith("check ") or line == "check end":
            continue
        kind, _, rest = line[6:].partition(" ")
        fields = rest.split("|")
        if kind == "cell" and len(fields) == 1 and fields[0] in seen:
            cells.add(fields[0])
        elif kind == "libcell" and len(fields) == 2 and fields[0] in seen:
            names[fields[0]].add(fields[1])
        elif kind == "unread" and len(fields) == 2 and fields[0] in seen:
            unread[fields[0]] = fields[1]
        elif kind == "nolibrary" and len(fields) == 1 and fields[0] in seen:
            missing.add(fields[0])
        elif kind == "port" and len(fields) == 3 and fields[0] in seen:
            seen[fields[0]][fields[1]] = fields[2]
        elif kind == "arc" and len(fields) == 4 and fields[0] in seen:
            arcs[fields[0]].append(tuple(fields[1:]))
        else:
            raise ViewError(f"liberty: unparsed timer line {line!r}")
    for name in libraries:
        mode = modes[name]
        if name in unread:
            problems.append(f"liberty {name}: does not load: {unread[name]}")
            continue
        if name in missing:
            problems.append(f"liberty {name}: {name}.lib holds no library named {name}")
            continue
        bad = []
        if names[name] != {top}:
            bad.append(f"cells {' '.join(sorted(names[name])) or 'none'} in the library, not {top} alone")
        if name not in cells:
            report(problems, f"liberty {name}", bad + [f"cell {top} not loaded"])
            continue
        pins = {port: direction for port, direction in seen[name].items() if direction not in ("power", "ground")}
        for port in sorted(set(ports) | set(pins), key=dictionary_key):
            if pins.get(port) != ports.get(port):
                bad.append(f"port {port} is {pins.get(port)} in the model and {ports.get(port)} in the netlist")
        roles = {}
        for source, sink, role in arcs[name]:
            if role in SEQUENTIAL:
                roles.setdefault(sink, set()).add((role, source))
            elif role == "combinational":
                roles.setdefault(sink, set()).add((role, source))
                roles.setdefault(source, set()).add(("drives", sink))
            elif role not in CLOCK_ONLY:
                bad.append(f"arc {source} to {sink} of role {role!r} unparsed")
        model_clocks = {source for source, sink, role in arcs[name] if role in SEQUENTIAL}
        if model_clocks != set(clocks[mode]):
            bad.append(f"clocks {' '.join(sorted(model_clocks))} differ from the {mode} constraints' "
                       f"{' '.join(sorted(clocks[mode]))}")
        untimed = []
        for port, direction in sorted(ports.items(), key=lambda item: dictionary_key(item[0])):
            if port in clocks[mode]:
                continue
            kinds = {role for role, other in roles.get(port, ())}
            if direction == "input":
                timed = {"setup", "hold"} <= kinds or "drives" in kinds
            else:
                timed = "Reg Clk to Q" in kinds or "combinational" in kinds
            if timed:
                continue
            if kinds:
                bad.append(f"{direction} {port} has only {' '.join(sorted(kinds))}")
            elif direction == "input" and port in constants[mode]:
                untimed.append(f"{port} (case analysis {constants[mode][port]})")
            elif direction == "input" and not is_read(body, port):
                untimed.append(f"{port} (read nowhere in the netlist)")
            else:
                bad.append(f"{direction} {port} has no arc")
        report(problems, f"liberty {name}", bad)
        if not bad:
            timed = len(ports) - len(clocks[mode]) - len(untimed)
            print(f"liberty {name}: loads in the timer, cell {top} alone, {len(pins)} ports match the netlist, "
                  f"{timed} timed, clocks {' '.join(sorted(clocks[mode]))}, "
                  f"without arcs {', '.join(untimed) or 'none'}")


def attempt(problems, check, *arguments):
    try:
        return check(*arguments)
    except ViewError as error:
        problems.append(str(error))
        return None


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and compare them.")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--top", required=True, help="the cell, module and abstract's name")
    parser.add_argument("--name", help="the view files' name, the level's; the top's by default")
    parser.add_argument("--pins", type=Path, required=True, help="the floorplan's pin plan")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--handoff-timer", required=True,
                        help="command that runs a Tcl script in the timer that times the hand-off constraints")
    parser.add_argument("--lib-dir", type=Path, required=True, help="the kit's Liberty folder")
    parser.add_argument("--macros", required=True, help="the macros' cell names, comma separated")
    parser.add_argument("--signoff-report", type=Path, required=True,
                        help="report.json of the sign-off run of the same layout")
    arguments = parser.parse_args()
    views, top = arguments.views, arguments.top
    VIEW_NAME[0] = arguments.name or top
    problems = []

    attempt(problems, check_manifest, views, top, problems)
    constraints = attempt(problems, check_constraints, views, top, problems)
    netlist = attempt(problems, read_netlist, views / f"{VIEW_NAME[0]}.v", top)
    if netlist is None:
        problems.append("lef, gds, spef and liberty not compared, since the netlist was not read")
    else:
        ports, body = netlist
        inputs = sum(direction == "input" for direction in ports.values())
        print(f"netlist: {len(ports)} ports, {inputs} inputs and {len(ports) - inputs} outputs")
        abstract = attempt(problems, read_lef, views / f"{VIEW_NAME[0]}.lef", top)
        groups = attempt(problems, read_pin_plan, arguments.pins)
        if abstract is None:
            problems.append("pins and gds not compared, since the LEF was not read")
        else:
            size, pins = abstract
            if groups is None:
                problems.append("pins not compared, since the pin plan was not read")
            else:
                attempt(problems, check_abstract, size, pins, top, ports, groups, problems)
            attempt(problems, check_layout, views, top, size, problems)
        attempt(problems, check_parasitics, views, top, ports, problems)
        if constraints is None:
            problems.append("liberty not checked, since the models' constraints were not read")
        else:
            attempt(problems, check_models, views, top, arguments.timer, ports, body, *constraints, problems)
        attempt(problems, check_handoff_timing, views, top, arguments.handoff_timer, arguments.lib_dir,
                arguments.macros.split(","), arguments.signoff_report, problems)

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"views in {views}: {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
