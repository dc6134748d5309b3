#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"QN", "Y", "GCLK"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def escaped(name):
    return "\\" + name + " "


def read_module(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def parse(body):
    # instances of the cells that a chain or its clock passes through
    cells = {}
    drivers = {}
    aliases = {}
    widths = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declared = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declared:
            widths[declared.group(5)] = int(declared.group(3)) + 1 if declared.group(2) else 1
            continue
        alias = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if alias:
            aliases[plain(alias.group(1))] = plain(alias.group(2))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, name, connections = instance.groups()
        if not (SCAN_FLOP.match(cell) or BUFFER.match(cell) or INVERTER.match(cell) or CLOCK_GATE.match(cell)):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)}
        name = plain(name)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return cells, drivers, aliases, widths


def driver_of(net, drivers, aliases):
    while net not in drivers and net in aliases:
        net = aliases[net]
    return net, drivers.get(net)


def trace_chain(index, cells, drivers, aliases):
    # from the scan output back to the scan input
    scan_in = f"scan_in[{index}]"
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    flops = []
    inverted = 0
    while True:
        net, name = driver_of(net, drivers, aliases)
        if net == scan_in:
            break
        if name is None:
            sys.exit(f"chain {index}: net {net} has no scan flop, buffer or inverter driving it")
        cell, pins = cells[name]
        if SCAN_FLOP.match(cell):
            inverted += 1
            flops.append((name, inverted))
            net = pins.get("SI")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverted += 1
            net = pins.get("A")
        else:
            sys.exit(f"chain {index}: {name} ({cell}) drives the chain")
        if net is None or len(flops) > len(cells):
            sys.exit(f"chain {index}: broken at {name}")
    flops.reverse()
    return flops, inverted


def clock_gates(flop, cells, drivers, aliases):
    # the clock gates between the clock port and a flop
    gates = []
    net = cells[flop][1]["CLK"]
    while True:
        net, name = driver_of(net, drivers, aliases)
        if name is None:
            return gates
        cell, pins = cells[name]
        if CLOCK_GATE.match(cell):
            gates.append(name)
            net = pins["CLK"]
        elif BUFFER.match(cell):
            net = pins["A"]
        else:
            sys.exit(f"{flop}: clock through {name} ({cell}), which the bench cannot follow")


def stitched_order(path):
    chains = {}
    current = None
    for line in open(path):
        heading = re.match(r"^chain (\d+) length (\d+)", line)
        if heading:
            current = int(heading.group(1))
            chains[current] = []
        elif line.strip() and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def chain_list(text):
    chains = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            chains.extend(range(int(first), int(last) + 1))
        else:
            chains.append(int(part))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Traces scan chains through a netlist and writes the shift bench's chain table.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan port bits, such as 0-3")
    parser.add_argument("--stitch-report", help="chain order written by the stitch step, to compare")
    parser.add_argument("--list", required=True, help="chain table for reading")
    parser.add_argument("--bench", required=True, help="SystemVerilog include for the shift bench")
    args = parser.parse_args()

    cells, drivers, aliases, widths = parse(read_module(args.netlist, args.top))
    chains = chain_list(args.chains)
    width = widths.get("scan_out", 0)
    if any(index >= width for index in chains):
        sys.exit(f"{args.top} has {width} scan outputs, fewer than the chains asked for")

    traced = {index: trace_chain(index, cells, drivers, aliases) for index in chains}

    # the database's chains against the order of the stitch step
    failed = False
    if args.stitch_report:
        stitched = stitched_order(args.stitch_report)
        for index in chains:
            names = [name for name, _ in traced[index][0]]
            if stitched.get(index) != names:
                print(f"chain {index}: the netlist's order differs from the stitch report", file=sys.stderr)
                failed = True

    seen = set()
    for index in chains:
        for name, _ in traced[index][0]:
            if name in seen:
                print(f"{name} is in two chains", file=sys.stderr)
                failed = True
            seen.add(name)
    unchained = [name for name, (cell, _) in cells.items() if SCAN_FLOP.match(cell) and name not in seen]
    if unchained:
        print(f"{len(unchained)} scan flops are on no chain traced, such as {unchained[0]}", file=sys.stderr)
        failed = True

    with open(args.list, "w") as table:
        for index in chains:
            flops, inverted = traced[index]
            table.write(f"chain {index} length {len(flops)} inversions {inverted}\n")
            for position, (name, after) in enumerate(flops):
                table.write(f"  {position} {name} {after}\n")

    # bench include
    # A flop's stored value reaches the scan output inverted 'after' times.
    # At capture a flop takes D when all its clock gates are open, and
    # otherwise keeps its value, which is the complement of QN.
    longest = max(len(traced[index][0]) for index in chains)
    with open(args.bench, "w") as bench:
        bench.write(f"// generated by scripts/scan_chains.py from {args.netlist}\n")
        bench.write(f"localparam int SCAN_PORTS = {width};\n")
        bench.write(f"localparam int CHAINS = {len(chains)};\n")
        bench.write(f"localparam int MAX_LENGTH = {longest};\n")
        bench.write("localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(str(index) for index in chains) + "};\n")
        bench.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(traced[index][0])) for index in chains) + "};\n")
        bench.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(traced[index][1] % 2) for index in chains) + "};\n")
        bench.write("\n")
        bench.write("task automatic expected_capture(output logic [MAX_LENGTH-1:0] value [CHAINS], output logic [MAX_LENGTH-1:0] decided [CHAINS]);\n")
        bench.write("  logic open;\n")
        for slot, index in enumerate(chains):
            for position, (name, after) in enumerate(traced[index][0]):
                flop = "dut." + escaped(name)
                gates = clock_gates(name, cells, drivers, aliases)
                if gates:
                    enables = " & ".join(f"(dut.{escaped(gate)}.ENA | dut.{escaped(gate)}.SE)" for gate in gates)
                    bench.write(f"  open = {enables};\n")
                else:
                    bench.write("  open = 1'b1;\n")
                bench.write(f"  value[{slot}][{position}] = (open ? {flop}.D : ~{flop}.QN) ^ 1'b{after % 2};\n")
                bench.write(f"  decided[{slot}][{position}] = open !== 1'bx;\n")
        bench.write("endtask\n")

    for index in chains:
        flops, inverted = traced[index]
        print(f"chain {index}: {len(flops)} flops, {inverted} inversions")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
