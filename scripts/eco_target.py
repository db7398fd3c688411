#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+ |\S+) \($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_\w+$")


class TargetError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_dump(path):
    flops = {}
    plain_flops = {}
    outputs = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop" and len(fields) == 5 and fields[3] in ("flop", "port"):
                flops[fields[1]] = (fields[2], fields[3], fields[4])
            elif fields[0] == "plain" and len(fields) == 3:
                plain_flops[fields[1]] = fields[2]
            elif fields[0] == "out" and len(fields) == 3:
                outputs[fields[1]] = fields[2]
            else:
                raise TargetError(f"{path}: cannot read line {line.strip()!r}")
    if not flops or not outputs:
        raise TargetError(f"{path} holds no scan flops or no scan outputs")
    return flops, plain_flops, outputs


# instances as (cell, name, first line, last line, pins) over the lines of the netlist
def read_instances(lines):
    instances = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        first = index
        pins = {}
        index += 1
        while lines[index].strip() != ");":
            pin = PIN.match(lines[index])
            if not pin:
                raise TargetError(f"line {index + 1}: cannot read pin {lines[index].strip()!r}")
            pins[pin.group(1)] = pin.group(2).strip()
            index += 1
        instances.append((match.group(1), plain(match.group(2)), first, index, pins))
        index += 1
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--scan", required=True, help="scan flops and chains of the start database")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        dump, plain_flops, outputs = read_dump(args.scan)
        with open(args.netlist) as stream:
            lines = stream.read().split("\n")
        instances = read_instances(lines)
        by_name = {name: (cell, first, last, pins) for cell, name, first, last, pins in instances}
        flops = {name for cell, name, _, _, pins in instances if FLOP.match(cell)}

        # the chain link of a flop that the patch removed passes on to the flop before it
        def kept_source(name):
            seen = set()
            kind, source = dump[name][1:]
            while kind == "flop" and source not in flops:
                if source in seen or source not in dump:
                    raise TargetError(f"the chain before {name} cannot be followed back from {source}")
                seen.add(source)
                kind, source = dump[source][1:]
            return kind, source

        # QN nets, with a wire of its own for a flop whose QN the netlist leaves open
        new_wires = []
        qn_nets = {}
        for name in flops:
            if name not in dump and not any(source == name for source in outputs.values()):
                continue
            net = by_name[name][3].get("QN", "")
            if net == "":
                net = f"eco_scan_{len(new_wires)}"
                new_wires.append(net)
            qn_nets[name] = net

        def source_net(kind, source):
            return source if kind == "port" else qn_nets[source]

        # flops of the start database take its master and its scan connections
        edits = {}
        kept = 0
        for name in sorted(flops & set(dump)):
            cell, first, last, pins = by_name[name]
            master = dump[name][0]
            kind, source = kept_source(name)
            pins = dict(pins)
            pins["QN"] = qn_nets[name]
            pins["SE"] = "scan_en"
            pins["SI"] = source_net(kind, source)
            body = [f"  {master} {escaped(name)}("]
            body += [f"    .{pin}({net})," for pin, net in pins.items()]
            body[-1] = body[-1].rstrip(",")
            body.append("  );")
            edits[first] = (last, body)
            kept += 1

        # flops that the start database keeps out of the chains take its master alone
        for name in sorted(flops & set(plain_flops)):
            cell, first, last, pins = by_name[name]
            body = [f"  {plain_flops[name]} {escaped(name)}("]
            body += [f"    .{pin}({net})," for pin, net in pins.items()]
            body[-1] = body[-1].rstrip(",")
            body.append("  );")
            edits[first] = (last, body)

        # scan outputs from the last flop of each chain, through a buffer as in the start database
        scan_out_drivers = [(name, first, last) for cell, name, first, last, pins in instances
                            if re.match(r"scan_out\[\d+\]$", pins.get("Y", ""))]
        if len(scan_out_drivers) != len(outputs):
            raise TargetError(f"{len(scan_out_drivers)} cells drive scan outputs in the netlist, "
                              f"{len(outputs)} in the start database")
        for name, first, last in scan_out_drivers:
            edits[first] = (last, [])
        buffers = []
        for port, last_flop in sorted(outputs.items()):
            if last_flop not in flops:
                kind, source = kept_source(last_flop)
                if kind == "port":
                    raise TargetError(f"{port} would be left with no flop in its chain")
                last_flop = source
            chain = re.search(r"\d+", port).group(0)
            buffers += [f"  BUFx2_ASAP7_75t_L scan_out_buffer_{chain} (", f"    .Y({port}),",
                        f"    .A({qn_nets[last_flop]})", "  );"]

        # the netlist with the edits, and the new wires and buffers before endmodule
        output = []
        index = 0
        while index < len(lines):
            if index in edits:
                last, body = edits[index]
                output += body
                index = last + 1
                continue
            if lines[index].strip() == "endmodule":
                output += buffers
            output.append(lines[index])
            if re.match(r"^  wire ", lines[index]) and new_wires:
                output += [f"  wire {wire};" for wire in new_wires]
                new_wires = []
            index += 1
        with open(args.output, "w") as stream:
            stream.write("\n".join(output))

        new_flops = sorted(flops - set(dump) - set(plain_flops))
        gone = sorted((set(dump) | set(plain_flops)) - flops)
        print(f"eco target: {kept} flops take their scan master and chain links from the start database")
        print(f"eco target: {len(new_flops)} new flops stay without scan, {len(gone)} flops of the start are gone")
        for name in new_flops:
            print(f"new flop {name}")
        for name in gone:
            print(f"gone flop {name}")
    except (OSError, TargetError, KeyError) as error:
        print(f"eco target: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
