#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys


def libraries(lib_dir, macros):
    files = []
    for vt in ("LVT", "SLVT", "RVT"):
        files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{vt}_SS_nldm_*.lib*")))
    files = [path for path in files if "FAKE" not in path]
    files += [os.path.join(lib_dir, f"{macro}.lib") for macro in macros]
    missing = [path for path in files if not os.path.exists(path)]
    if missing or not files:
        raise OSError(f"libraries missing: {missing or lib_dir}")
    return files


def without_port(netlist, port, output):
    # the port's nets stay as wires, so the chains still end somewhere, but the module no longer drives it
    text = open(netlist).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError(f"{netlist}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"{netlist}: no port {port}")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"\boutput\s+(\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;")
    if len(declaration.findall(text)) != 1:
        raise ValueError(f"{netlist}: no single declaration of output {port}")
    text = declaration.sub(lambda match: f"wire {match.group(1) or ''}{port};", text)
    open(output, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the check, outside any symbolic link")
    parser.add_argument("--stages", required=True, help="the stages folder of synthesis, as hints")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held during the check")
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    top = design["top"]
    sources = [os.path.realpath(path) for path in design["files"]]
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "inputs")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = libraries(os.path.realpath(arguments.lib_dir), design["macros"])

    # reference: the RTL as word-level cells, without the scan outputs that only the layout drives
    command = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(work, "ref_findings.txt")]
    for path in libs:
        command += ["--lib", path]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)

    # an x of the RTL (an undriven net, a read past the end of an array) lets the netlist hold any value there, so
    # those findings are printed for the designers to read
    open_bits = [line.strip() for line in open(os.path.join(work, "ref_findings.txt"))
                 if line.split()[:1] and line.split()[0] in ("x", "undriven", "full_case", "parallel_case")]
    for line in open_bits:
        print(f"equivalence: the RTL leaves open {line}")
    golden_x = "dont_care" if open_bits else "free"

    netlist = os.path.join(inputs, "net.v")
    shutil.copy(arguments.netlist, netlist)
    for port in arguments.remove_port:
        without_port(netlist, port, netlist)

    constants = {}
    for setting in arguments.constant:
        name, value = setting.split("=")
        constants[name] = int(value)
    clocks = [clock["port"] for clock in design["clocks"]]
    job = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        # with two clocks the pulse guard cannot run; glitches and crossings are left to the crossing checks
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        f"hints: ['{os.path.realpath(arguments.stages)}']",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdicts = {0: "equivalent", 1: "not equivalent", 2: "no answer", 3: "candidate refused",
                4: "job, library or reference refused", 5: "could not run"}
    print(f"equivalence: {verdicts.get(result.returncode, 'exit ' + str(result.returncode))}, "
          f"{os.path.basename(arguments.netlist)} against the RTL, log in {work}/eqcheck.log")
    # 1 stands only for a proven difference, so that a check expecting one cannot pass on no answer
    return {0: 0, 1: 1}.get(result.returncode, 2)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"equivalence: cannot run: {error}")
        sys.exit(2)
