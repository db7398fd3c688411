#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CheckError, Netlist, pin_directions, require_file, run_simulator, write_cell_models

BENCH_TOP = "scan_shift_tb"
BENCH_CHAINS = 16
CHAIN_LINE = re.compile(r"^chain (\d+): (\d+) bits compared, (\d+) mismatches")
REPORT_LINE = re.compile(r"scan stitch: chain (\d+) has (\d+) flops, from (\S+) to (\S+)\s*$")
HOP_LINE = re.compile(r"^scan hop: (\S+) between (\S+) and (\S+) on (\S+)\s*$")
SPARE_FLOP = re.compile(r"^spare_\d+_flop$")


# instance and net names as the router writes them, with the netlist's and the database's escapes taken off
def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def drivers(netlist, directions):
    driven = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            raise CheckError(f"no model gives the pins of {cell}")
        for pin, nets in pins.items():
            if pin not in directions[cell]:
                raise CheckError(f"{cell} has no pin {pin} ({name})")
            if directions[cell][pin] != "output":
                continue
            for net in nets:
                if net in driven:
                    raise CheckError(f"net {net} has two drivers")
                driven[net] = (name, pin)
    for target, source in netlist.assigns:
        if target in driven:
            raise CheckError(f"net {target} has two drivers")
        driven[target] = (None, source)
    return driven


# each chain is followed back from its scan output through buffers and inverters to the scan input, and every scan
# flop on the way counts one stage
def trace_chain(netlist, driven, chain):
    net = f"scan_out[{chain}]"
    stages = []
    inversions = 0
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited:
            raise CheckError(f"chain {chain} loops at net {net}")
        visited.add(net)
        if netlist.ports.get(net.split("[")[0], ("",))[0] == "input":
            raise CheckError(f"chain {chain} reaches input {net} instead of scan_in[{chain}]")
        if net not in driven:
            raise CheckError(f"chain {chain} is cut: net {net} has no driver, {len(stages)} stages from scan_out")
        instance, pin = driven[net]
        if instance is None:
            net = pin
            continue
        cell, pins = netlist.instances[instance]
        if cell.startswith("SDFH") and pin == "QN":
            stages.append(instance)
            inversions += 1
            net = pins["SI"][0]
        elif re.match(r"(BUFx|HB\dxp67)", cell) and pin == "Y":
            net = pins["A"][0]
        elif re.match(r"(INVx|CKINVDCx)", cell) and pin == "Y":
            inversions += 1
            net = pins["A"][0]
        else:
            raise CheckError(f"chain {chain} passes through {cell} {instance} at net {net}, "
                             f"{len(stages)} stages from scan_out")
    stages.reverse()
    return stages, inversions % 2


def read_chain_report(path, chains):
    found = {}
    with open(require_file(path, "chain report")) as stream:
        for line in stream:
            match = REPORT_LINE.search(line)
            if match:
                names = [plain(name) for name in match.group(3, 4)]
                found[int(match.group(1))] = (int(match.group(2)), names[0], names[1])
    if sorted(found) != list(range(chains)):
        raise CheckError(f"{path} reports chains {sorted(found)}, expected 0 to {chains - 1}")
    return found


# a metal-only change's stitches, each spare flop between two neighbours of a chain on one clock leaf
def read_hops(path):
    hops = []
    with open(require_file(path, "scan hop list")) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            match = HOP_LINE.match(line)
            if not match:
                raise CheckError(f"{path} line {number}: unread line '{line.strip()[:100]}'")
            hops.append(tuple(plain(name) for name in match.groups()))
    spares = [hop[0] for hop in hops]
    if len(set(spares)) != len(spares):
        raise CheckError(f"{path} names a spare flop twice")
    return hops


# Each hop's spare stands between its source and sink, all three clocked from the hop's leaf, and every spare flop
# in a chain is one of the hops. Returns the count of hops in each chain.
def check_hops(netlist, chains, hops, path):
    places = {}
    for chain, (stages, _) in enumerate(chains):
        for place, stage in enumerate(stages):
            if SPARE_FLOP.match(plain(stage)):
                places[plain(stage)] = (chain, place)
    named = {hop[0] for hop in hops}
    unnamed = sorted(set(places) - named)
    if unnamed:
        raise CheckError(f"spare flops {', '.join(unnamed)} stand in the chains, and "
                         + (f"{path} does not name them" if path else "no scan hop list is given"))
    added = [0] * len(chains)
    names = {plain(name): name for name in netlist.instances}
    for spare, source, sink, leaf in hops:
        if spare not in places:
            raise CheckError(f"hop {spare} between {source} and {sink}: the spare stands in no chain")
        chain, place = places[spare]
        stages = [plain(stage) for stage in chains[chain][0]]
        before = stages[place - 1] if place > 0 else f"scan_in[{chain}]"
        after = stages[place + 1] if place + 1 < len(stages) else f"scan_out[{chain}]"
        if (before, after) != (source, sink):
            raise CheckError(f"hop {spare}: the list puts it between {source} and {sink}, chain {chain} between "
                             f"{before} and {after}")
        for flop in (spare, source, sink):
            clock = netlist.instances[names[flop]][1].get("CLK", [None])[0]
            if clock is None or plain(clock) != leaf:
                raise CheckError(f"hop {spare}: {flop} is clocked from {clock}, not from {leaf}")
        added[chain] += 1
        print(f"spare flop {spare} in chain {chain}: place {place + 1} of {len(stages)} from scan_in[{chain}], "
              f"between {source} and {sink} on {leaf}")
    return added


# per chain: alternating bits, a walking one, a walking zero, random bits and bits in threes, each as long as the
# longest chain, so that every chain is filled and flushed at least twice
def patterns(chains, longest, seed):
    streams = []
    for chain in range(chains):
        generator = random.Random(seed * 1000 + chain)
        position = (longest * chain) // chains
        stream = [(cycle + chain) % 2 for cycle in range(longest)]
        stream += [int(cycle == position) for cycle in range(longest)]
        stream += [int(cycle != position) for cycle in range(longest)]
        stream += [generator.randint(0, 1) for _ in range(longest)]
        stream += [(cycle // 3 + chain) % 2 for cycle in range(longest)]
        streams.append(stream)
    return streams


def write_words(path, words):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{word:04x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place of its inputs")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--memory-models", default="sim")
    parser.add_argument("--chain-report", help="flow log with the stitch step's chain lines, checked when given")
    parser.add_argument("--scan-hops", help="a metal-only change's list of the spare flops it stitches into the "
                                            "chains of the chain report's layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        os.makedirs(args.work, exist_ok=True)
        require_file(args.bench, "bench")
        netlist = Netlist(args.netlist)
        if netlist.ports.get("scan_in", (None, 0))[1] != BENCH_CHAINS or \
                netlist.ports.get("scan_out", (None, 0))[1] != BENCH_CHAINS:
            raise CheckError(f"the bench drives {BENCH_CHAINS} chains and the netlist's scan ports differ")
        memory_models = sorted(glob.glob(os.path.join(args.memory_models, "*.sv")))
        if not memory_models:
            raise CheckError(f"no memory models in {args.memory_models}")

        # cell models and pin directions
        cell_models = os.path.join(args.work, "cells.v")
        count = write_cell_models(netlist.cells(), os.path.join(args.platform, "verilog/stdcell"),
                                  os.path.join(args.platform, "lib/NLDM"), cell_models, 0.02)
        print(f"cell models: {count} cells written to {cell_models}")
        directions = pin_directions([cell_models] + memory_models)

        # chains from the netlist
        driven = drivers(netlist, directions)
        chains = []
        for chain in range(BENCH_CHAINS):
            stages, inversion = trace_chain(netlist, driven, chain)
            if not stages:
                raise CheckError(f"chain {chain} holds no scan flop")
            chains.append((stages, inversion))
            print(f"chain {chain}: {len(stages)} stages, {'inverting' if inversion else 'not inverting'}, "
                  f"from {stages[0]} to {stages[-1]}")
        members = [stage for stages, _ in chains for stage in stages]
        scan_flops = [name for name, (cell, _) in netlist.instances.items()
                      if cell.startswith("SDFH") and not SPARE_FLOP.match(plain(name))]
        spare_flops = [name for name, (cell, _) in netlist.instances.items()
                       if cell.startswith("SDFH") and SPARE_FLOP.match(plain(name))]
        if len(set(members)) != len(members):
            raise CheckError("a scan flop stands in two chains")
        outside = sorted(set(scan_flops) - set(members))
        if outside:
            raise CheckError(f"{len(outside)} scan flops are in no chain, among them {', '.join(outside[:5])}")
        chained_spares = sorted(set(spare_flops) & set(members))
        print(f"chains hold all {len(scan_flops)} scan flops and {len(chained_spares)} of {len(spare_flops)} spare "
              f"flops, the others held out")

        # spare flops in the chains, each named by the change's hop list
        hops = read_hops(args.scan_hops) if args.scan_hops else []
        if args.scan_hops and not args.chain_report:
            raise CheckError("a scan hop list needs the chain report of the layout that the change starts from")
        added = check_hops(netlist, chains, hops, args.scan_hops)
        if args.scan_hops:
            print(f"spare flops taken into the chains: {len(hops)}, from {args.scan_hops}")

        if args.chain_report:
            report = read_chain_report(args.chain_report, BENCH_CHAINS)
            for chain, (stages, inversion) in enumerate(chains):
                length, first, last = report[chain]
                if (length + added[chain], first, last) != (len(stages), plain(stages[0]), plain(stages[-1])):
                    raise CheckError(f"chain {chain}: the netlist gives {len(stages)} stages from {stages[0]} to "
                                     f"{stages[-1]}, the chain report {length} from {first} to {last}"
                                     + (f" and {added[chain]} hops" if added[chain] else ""))
                if added[chain]:
                    print(f"chain {chain}: {len(stages)} stages ({length} in the chain report, {added[chain]} spare "
                          f"stitched in), now {'inverting' if inversion else 'not inverting'}")
            print(f"chain report {args.chain_report}" + (f" and hop list {args.scan_hops}" if args.scan_hops else "")
                  + (" agree" if args.scan_hops else " agrees") + " on every chain")

        # stimulus and expected scan outputs
        longest = max(len(stages) for stages, _ in chains)
        streams = patterns(BENCH_CHAINS, longest, args.seed)
        cycles = len(streams[0])
        stimulus = [0] * cycles
        expected = [0] * cycles
        compared = [0] * cycles
        expected_checks = []
        for chain, (stages, inversion) in enumerate(chains):
            length = len(stages)
            for cycle in range(cycles):
                stimulus[cycle] |= streams[chain][cycle] << chain
                if cycle >= length:
                    expected[cycle] |= (streams[chain][cycle - length] ^ inversion) << chain
                    compared[cycle] |= 1 << chain
            expected_checks.append(cycles - length)
        files = {}
        for name, words in (("stimulus", stimulus), ("expected", expected), ("compared", compared)):
            files[name] = os.path.abspath(os.path.join(args.work, f"scan_{name}.hex"))
            write_words(files[name], words)
        print(f"patterns: {cycles} shift cycles, longest chain {longest}")

        # shift simulation
        plusargs = " ".join(f"+{name}={path}" for name, path in files.items()) + f" +cycles={cycles}"
        template = args.simulator.replace("{plusargs}", plusargs)
        if "{files}" not in template or "{top}" not in template or plusargs not in template:
            raise CheckError("the simulator command needs {files}, {top} and {plusargs}")
        status, output = run_simulator(template, [cell_models] + memory_models + [args.netlist, args.bench],
                                       BENCH_TOP, args.work, os.path.join(args.work, "scan_shift.log"),
                                       args.timeout)

        # results
        results = {}
        for line in output.splitlines():
            match = CHAIN_LINE.match(line)
            if match:
                print(line)
                results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        failures = []
        if status != 0:
            failures.append(f"simulator exit status {status}")
        if sorted(results) != list(range(BENCH_CHAINS)):
            failures.append(f"results for chains {sorted(results)} only")
        for chain, (checks, mismatches) in sorted(results.items()):
            if checks != expected_checks[chain]:
                failures.append(f"chain {chain}: {checks} bits compared, {expected_checks[chain]} expected")
            if mismatches:
                failures.append(f"chain {chain}: {mismatches} mismatches")
        verdicts = [line.strip() for line in output.splitlines() if "SCAN SHIFT" in line]
        if verdicts != ["SCAN SHIFT PASS"]:
            failures.append("the bench did not end with SCAN SHIFT PASS")
        if failures:
            raise CheckError("; ".join(failures))
    except CheckError as error:
        print(f"scan shift: FAIL: {error}")
        return 1
    print(f"scan shift: PASS, {BENCH_CHAINS} chains of {min(len(s) for s, _ in chains)} to {longest} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
