#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CheckError, Netlist, require_file, write_cell_models

WRAPPER_TOP = "power_dump"
DURATION = re.compile(r"\(DURATION\s+(\d+)\)")
TIMESCALE = re.compile(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)")


def bench_run(design, test):
    with open(require_file(design, "design description")) as stream:
        bench = json.load(stream)["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if f"+test={test} " in plusargs + " "]
    if len(runs) != 1:
        raise CheckError(f"{design} lists {len(runs)} bench runs of test {test}, expected one")
    files = [require_file(path, "bench file") for path in bench["files"]]
    return files, runs[0], bench.get("seconds", 60)


def run(command, cwd, log_path, timeout_s, what):
    print(f"{what}:", " ".join(shlex.quote(word) for word in command))
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout_s)
    except FileNotFoundError as error:
        raise CheckError(f"{what}: command not found: {error}")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} passed its time limit of {timeout_s} s, log in {log_path}")
    print(f"{what} took {time.monotonic() - start:.1f} s, exit status {result.returncode}, log in {log_path}")
    with open(log_path, errors="replace") as stream:
        output = stream.read()
    if result.returncode != 0:
        print("\n".join(output.splitlines()[-20:]))
        raise CheckError(f"{what} failed with exit status {result.returncode}")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat gate-level netlist of the design")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--test", default="workload", help="bench run of the design description")
    parser.add_argument("--build", required=True,
                        help="simulator build command with {files}, {top}, {build} and {threads} in place")
    parser.add_argument("--run", required=True, help="command of the built bench with {build} and {plusargs}")
    parser.add_argument("--wrapper", default="sim/power_dump.sv")
    parser.add_argument("--memory-models", default="sim")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--cases", default="tests/cases")
    # The bench flags every output that changes away from a clock edge, so the flops switch at the edge itself.
    parser.add_argument("--flop-delay", type=float, default=0.0, help="delay of each flop output in ns")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True, help="SAIF file to write")
    args = parser.parse_args()

    try:
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        # the dump takes its name only once it is checked, so that a cut run leaves no file to be taken up later
        final_output = os.path.abspath(args.output)
        output = final_output + ".part"
        for path in (output, final_output):
            if os.path.exists(path):
                os.remove(path)
        bench_files, plusargs, bench_seconds = bench_run(args.design, args.test)
        require_file(args.wrapper, "dump wrapper")
        require_file(os.path.join(args.cases, "quant_tiles.hex"), "bench case file")
        netlist = Netlist(args.netlist)
        if netlist.top != "mxc":
            raise CheckError(f"{args.netlist} holds module {netlist.top}, the bench instantiates mxc")
        memory_models = sorted(glob.glob(os.path.join(args.memory_models, "fakeram*.sv")))
        if not memory_models:
            raise CheckError(f"no memory models in {args.memory_models}")

        # cell models, then the file list in compile order
        cell_models = os.path.join(work, "cells.v")
        count = write_cell_models(netlist.cells(), os.path.join(args.platform, "verilog/stdcell"),
                                  os.path.join(args.platform, "lib/NLDM"), cell_models, args.flop_delay)
        print(f"cell models: {count} cells written to {cell_models}")
        files = [cell_models] + memory_models + [args.netlist] + bench_files + [args.wrapper]
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as stream:
            stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")

        build_dir = os.path.join(work, "obj")
        fill = {"files": file_list, "top": WRAPPER_TOP, "build": build_dir, "threads": str(args.threads)}
        run(shlex.split(args.build.format(**fill)), os.getcwd(), os.path.join(work, "build.log"), 3600,
            "simulator build")

        # the bench's own plusargs, its case folder and the dump file
        bench_args = f"{plusargs} +cases={os.path.abspath(args.cases)} +saif={output}"
        command = shlex.split(args.run.format(build=build_dir, plusargs=bench_args))
        log = run(command, os.getcwd(), os.path.join(work, "run.log"), max(600, 20 * bench_seconds), "bench run")
        if "BENCH PASS" not in log:
            raise CheckError(f"the bench run did not end with BENCH PASS, log in {work}/run.log")
        for line in log.splitlines():
            if line.startswith("INFO 0 errors") or line.startswith("INFO test "):
                print(line)

        # the dump must cover the run and hold the design's cells
        if not os.path.isfile(output) or os.path.getsize(output) == 0:
            raise CheckError(f"the bench run wrote no activity file {output}")
        with open(output) as stream:
            head = stream.read(4096)
        duration = DURATION.search(head)
        timescale = TIMESCALE.search(head)
        if not duration or not timescale or int(duration.group(1)) == 0:
            raise CheckError(f"{output} gives no duration and time scale in its header")
        instances = 0
        with open(output) as stream:
            for line in stream:
                if line.lstrip().startswith("(INSTANCE "):
                    instances += 1
        if instances < len(netlist.instances) // 2:
            raise CheckError(f"{output} holds {instances} instances against {len(netlist.instances)} in the netlist")
        os.replace(output, final_output)
        print(f"activity: {final_output}, {os.path.getsize(final_output) / 1e6:.1f} MB, duration {duration.group(1)} x "
              f"{timescale.group(1)} {timescale.group(2)}, {instances} instances, netlist {args.netlist}")
    except CheckError as error:
        sys.exit(f"FAIL power activity: {error}")


if __name__ == "__main__":
    main()
