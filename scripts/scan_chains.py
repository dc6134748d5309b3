#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_MUX = re.compile(r"^AO22x\d+_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
TRACED_CELLS = (SCAN_FLOP, BUFFER, INVERTER, CLOCK_GATE, CLOCK_MUX, TIE, LOCKUP)
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L"}
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def reference(name):
    if PLAIN_NAME.match(name):
        return name
    return "\\" + name + " "


class Module:
    def __init__(self):
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = {}
        self.instances = []


def read_module(path, name):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{path}: no module {name}")
    end = text.find("endmodule", start.end())
    return text[start.end():end]


def bits(connection, width):
    # one net a bit, least significant first
    connection = connection.strip()
    if connection.startswith("{"):
        parts = [plain(part) for part in connection.strip("{}").split(",")]
        return list(reversed(parts))
    ranged = re.match(r"^(\S+)\[(\d+):(\d+)\]$", plain(connection))
    if ranged:
        name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        return [f"{name}[{index}]" for index in range(low, high + 1)]
    if width > 1:
        return [f"{plain(connection)}[{index}]" for index in range(width)]
    return [plain(connection)]


def parse(body, partition_names):
    # cells that a chain, its clock or the mux select passes through, and the
    # instances of hardened partitions with their connections a bit
    module = Module()
    for statement in body.split(";"):
        statement = statement.strip()
        declared = re.match(r"^(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        if declared:
            width = int(declared.group(3)) + 1 if declared.group(2) else 1
            module.ports[plain(declared.group(5))] = (declared.group(1), width)
            continue
        alias = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if alias:
            module.aliases[plain(alias.group(1))] = plain(alias.group(2))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            continue
        cell, name, connections = instance.groups()
        name = plain(name)
        pins = {plain(pin): net for pin, net in re.findall(r"\.(\\\S+|\w+)\s*\(\s*([^()]*?)\s*\)", connections)}
        if cell in partition_names:
            module.instances.append((name, cell, pins))
            continue
        if not any(kind.match(cell) for kind in TRACED_CELLS):
            continue
        pins = {pin: plain(net) for pin, net in pins.items()}
        module.cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                module.drivers[net] = name
    return module


class Design:
    # the top with every partition instance expanded, keyed by (instance, name)
    def __init__(self, top, partitions):
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = top.ports
        self.pins = set()
        self.add("", top)
        for instance, cell, connections in top.instances:
            partition = partitions[cell]
            self.add(instance, partition)
            for pin, connection in connections.items():
                if pin not in partition.ports:
                    sys.exit(f"{instance} ({cell}): no port {pin}")
                direction, width = partition.ports[pin]
                inner_bits = [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width)]
                outer_bits = bits(connection, width)
                if len(outer_bits) != width:
                    sys.exit(f"{instance}: {len(outer_bits)} nets on the {width} bits of {pin}")
                for inner, outer in zip(inner_bits, outer_bits):
                    if re.match(r"^\d+'", outer):
                        continue
                    self.pins.add((instance, inner))
                    if direction == "input":
                        self.aliases[(instance, inner)] = ("", outer)
                    else:
                        self.aliases[("", outer)] = (instance, inner)

    def add(self, scope, module):
        for name, (cell, pins) in module.cells.items():
            self.cells[(scope, name)] = (cell, {pin: (scope, net) for pin, net in pins.items()})
        for net, name in module.drivers.items():
            self.drivers[(scope, net)] = (scope, name)
        for net, source in module.aliases.items():
            self.aliases[(scope, net)] = (scope, source)

    def driver_of(self, net, passed=None):
        while net not in self.drivers and net in self.aliases:
            if passed is not None and net in self.pins:
                passed.append(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def scan_mode_value(self, net):
        # the value of a net with scan_mode set, where that alone decides it
        inverted = 0
        while True:
            net, key = self.driver_of(net)
            if key is None:
                return 1 ^ inverted if net == ("", "scan_mode") else None
            cell, pins = self.cells[key]
            if TIE.match(cell):
                return (1 if cell.startswith("TIEHI") else 0) ^ inverted
            if BUFFER.match(cell):
                net = pins["A"]
            elif INVERTER.match(cell):
                inverted ^= 1
                net = pins["A"]
            else:
                return None

    def clock_path(self, flop):
        # the clock gates between a flop and its clock port with scan_mode set
        gates = []
        net = self.cells[flop][1]["CLK"]
        while True:
            net, key = self.driver_of(net)
            if key is None:
                return gates, net
            cell, pins = self.cells[key]
            if CLOCK_GATE.match(cell):
                gates.append(key)
                net = pins["CLK"]
            elif BUFFER.match(cell):
                net = pins["A"]
            elif CLOCK_MUX.match(cell):
                selects = (self.scan_mode_value(pins["A2"]), self.scan_mode_value(pins["B2"]))
                if selects == (1, 0):
                    net = pins["A1"]
                elif selects == (0, 1):
                    net = pins["B1"]
                else:
                    sys.exit(f"{name_of(flop)}: scan_mode does not decide the clock mux {name_of(key)} (selects {selects})")
            else:
                sys.exit(f"{name_of(flop)}: clock through {name_of(key)} ({cell}), which the bench cannot follow")


def name_of(key):
    scope, name = key
    return f"{scope}/{name}" if scope else name


def trace_chain(index, design):
    # from the scan output back to the scan input
    scan_in = ("", f"scan_in[{index}]")
    net = ("", f"scan_out[{index}]")
    flops = []
    pins = []
    lockups = []
    inverted = 0
    while True:
        net, key = design.driver_of(net, pins)
        if net == scan_in:
            break
        if key is None and net[0] == "" and design.ports.get(re.sub(r"\[\d+\]$", "", net[1]), ("",))[0] == "input":
            sys.exit(f"chain {index}: starts at the input port {net[1]}, not at {scan_in[1]}")
        if key is None:
            sys.exit(f"chain {index}: net {name_of(net)} has no scan flop, buffer or inverter driving it")
        cell, cell_pins = design.cells[key]
        if SCAN_FLOP.match(cell):
            inverted += 1
            flops.append((key, inverted))
            net = cell_pins.get("SI")
        elif BUFFER.match(cell):
            net = cell_pins.get("A")
        elif INVERTER.match(cell):
            inverted += 1
            net = cell_pins.get("A")
        elif LOCKUP.match(cell):
            # a latch open while its clock is low, which passes the bit ahead of it within the same cycle
            lockups.append((key, len(flops)))
            net = cell_pins.get("D")
        else:
            sys.exit(f"chain {index}: {name_of(key)} ({cell}) drives the chain")
        if net is None or len(flops) > len(design.cells):
            sys.exit(f"chain {index}: broken at {name_of(key)}")
    flops.reverse()
    pins.reverse()
    lockups = [(key, len(flops) - after) for key, after in reversed(lockups)]
    return flops, inverted, pins, lockups


def stitched_order(path, lockups=None):
    chains = {}
    current = None
    for line in open(path):
        heading = re.match(r"^chain (\d+) length (\d+)(?: lockup (\S+))?\s*$", line)
        if heading:
            current = int(heading.group(1))
            chains[current] = []
            if lockups is not None:
                lockups[current] = heading.group(3)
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


def pair(text):
    if "=" not in text:
        raise argparse.ArgumentTypeError(f"'{text}' is not MODULE=FILE")
    return tuple(text.split("=", 1))


def main():
    parser = argparse.ArgumentParser(description="Traces scan chains through a netlist and writes the shift bench's chain table.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan port bits, such as 0-3")
    parser.add_argument("--partition", type=pair, action="append", default=[], help="MODULE=NETLIST of a hardened partition")
    parser.add_argument("--stitch-report", help="chain order written by the stitch step, to compare")
    parser.add_argument("--partition-report", type=pair, action="append", default=[],
                        help="MODULE=REPORT, the partition's own stitch report, to compare")
    parser.add_argument("--scope", default="dut", help="the bench's path to the top instance")
    parser.add_argument("--clocks", required=True, help="clock ports in the order of the bench's clock bits, such as ref_clk,hclk")
    parser.add_argument("--list", required=True, help="chain table for reading")
    parser.add_argument("--bench", required=True, help="SystemVerilog include for the shift bench")
    args = parser.parse_args()

    partition_files = dict(args.partition)
    partitions = {name: parse(read_module(path, name), set()) for name, path in partition_files.items()}
    top = parse(read_module(args.netlist, args.top), set(partition_files))
    used = {cell for _, cell, _ in top.instances}
    if used != set(partitions):
        sys.exit(f"{args.top} places {sorted(used) or 'no partition'}, and the netlists given are of {sorted(partitions) or 'none'}")
    design = Design(top, partitions)

    chains = chain_list(args.chains)
    width = top.ports.get("scan_out", ("output", 0))[1]
    if any(index >= width for index in chains):
        sys.exit(f"{args.top} has {width} scan outputs, fewer than the chains asked for")

    traced = {index: trace_chain(index, design) for index in chains}
    failed = False

    # a chain through a partition leaves and enters it on the same chain's pins
    for index in chains:
        pins = traced[index][2]
        if not pins:
            continue
        instances = {scope for scope, _ in pins}
        numbers = {re.sub(r"^scan_(in|out)", "", name) for _, name in pins}
        names = sorted(re.sub(r"\[\d+\]$", "", name) for _, name in pins)
        if len(pins) != 2 or len(instances) != 1 or len(numbers) != 1 or names != ["scan_in", "scan_out"]:
            print(f"chain {index}: passes the partition pins {[name_of(pin) for pin in pins]}", file=sys.stderr)
            failed = True
        if any(scope not in instances for (scope, _), _ in traced[index][0]):
            print(f"chain {index}: holds flops outside {sorted(instances)}", file=sys.stderr)
            failed = True

    # the database's chains against the order of the stitch steps
    if args.stitch_report:
        stitched_lockups = {}
        stitched = stitched_order(args.stitch_report, stitched_lockups)
        for index in chains:
            if traced[index][2]:
                continue
            names = [name for (_, name), _ in traced[index][0]]
            if stitched.get(index) != names:
                print(f"chain {index}: the netlist's order differs from the stitch report", file=sys.stderr)
                failed = True
            lockup_names = [name for (_, name), _ in traced[index][3]]
            reported = [stitched_lockups[index]] if stitched_lockups.get(index) else []
            if lockup_names != reported:
                print(f"chain {index}: lockup latches {lockup_names} in the netlist, {reported} in the stitch report", file=sys.stderr)
                failed = True
    partition_orders = {name: stitched_order(path) for name, path in args.partition_report}
    for index in chains:
        pins = traced[index][2]
        if not pins:
            continue
        instance = pins[0][0]
        cell = next(cell for name, cell, _ in top.instances if name == instance)
        if cell not in partition_orders:
            continue
        partition_chain = int(re.search(r"\[(\d+)\]$", pins[0][1]).group(1))
        names = [name for (_, name), _ in traced[index][0]]
        if partition_orders[cell].get(partition_chain) != names:
            print(f"chain {index}: the order in {instance} differs from the stitch report of {cell} chain {partition_chain}", file=sys.stderr)
            failed = True

    seen = set()
    for index in chains:
        for key, _ in traced[index][0]:
            if key in seen:
                print(f"{name_of(key)} is in two chains", file=sys.stderr)
                failed = True
            seen.add(key)
    unchained = [key for key, (cell, _) in design.cells.items() if SCAN_FLOP.match(cell) and key not in seen]
    if unchained:
        print(f"{len(unchained)} scan flops are on no chain traced, such as {name_of(unchained[0])}", file=sys.stderr)
        failed = True

    # clocks in shift
    # Every flop of a chain must shift on one clock port. A lockup latch must
    # take the clock of the flop ahead of it, through the same clock gates, so
    # that it opens half a cycle after that flop's edge.
    clocks = {}
    paths = {}
    for index in chains:
        roots = set()
        for key, _ in traced[index][0]:
            gates, root = design.clock_path(key)
            paths[key] = gates
            roots.add(root)
        for key, position in traced[index][3]:
            gates, root = design.clock_path(key)
            roots.add(root)
            if position == 0:
                print(f"chain {index}: the lockup latch {name_of(key)} has no flop ahead of it", file=sys.stderr)
                failed = True
                continue
            ahead = traced[index][0][position - 1][0]
            ahead_gates, ahead_root = design.clock_path(ahead)
            if (gates, root) != (ahead_gates, ahead_root):
                print(f"chain {index}: the lockup latch {name_of(key)} is clocked from {name_of(root)} through {[name_of(gate) for gate in gates]}, "
                      f"the flop ahead of it {name_of(ahead)} from {name_of(ahead_root)} through {[name_of(gate) for gate in ahead_gates]}", file=sys.stderr)
                failed = True
        if len(roots) != 1 or next(iter(roots))[0] != "" or design.ports.get(next(iter(roots))[1], ("",))[0] != "input":
            print(f"chain {index}: shifts on {sorted(name_of(root) for root in roots)}, not on one clock port", file=sys.stderr)
            failed = True
        clocks[index] = ", ".join(sorted(name_of(root) for root in roots))

    # capture pulses one clock at a time, so every clock port must carry a chain
    clock_ports = args.clocks.split(",")
    if len(set(clock_ports)) != len(clock_ports):
        sys.exit(f"--clocks names a port twice: {args.clocks}")
    for index in chains:
        if clocks[index] not in clock_ports:
            print(f"chain {index}: shifts on {clocks[index]}, which is not among the bench's clocks {clock_ports}", file=sys.stderr)
            failed = True
    for port in clock_ports:
        if port not in clocks.values():
            print(f"clock {port}: no chain shifts on it", file=sys.stderr)
            failed = True

    with open(args.list, "w") as table:
        for index in chains:
            flops, inverted, pins, lockups = traced[index]
            through = f" through {' and '.join(name_of(pin) for pin in pins)}" if pins else ""
            table.write(f"chain {index} length {len(flops)} inversions {inverted} clock {clocks[index]}{through}\n")
            latches = {}
            for key, position in lockups:
                latches.setdefault(position, []).append(key)
            for position, (key, after) in enumerate(flops):
                table.write(f"  {position} {name_of(key)} {after}\n")
                for latch in latches.get(position + 1, []):
                    table.write(f"  lockup {name_of(latch)}\n")

    # bench include
    # A flop's stored value reaches the scan output inverted 'after' times.
    # At capture a flop takes D when all its clock gates are open, and
    # otherwise keeps its value, which is the complement of QN.
    def path(key):
        scope, name = key
        return ".".join([args.scope] + ([reference(scope)] if scope else []) + [reference(name)])

    longest = max(len(traced[index][0]) for index in chains)
    with open(args.bench, "w") as bench:
        bench.write(f"// generated by scripts/scan_chains.py from {args.netlist}\n")
        bench.write(f"localparam int SCAN_PORTS = {width};\n")
        bench.write(f"localparam int CHAINS = {len(chains)};\n")
        bench.write(f"localparam int MAX_LENGTH = {longest};\n")
        bench.write("localparam int CHAIN_PORT [CHAINS] = '{" + ", ".join(str(index) for index in chains) + "};\n")
        bench.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(traced[index][0])) for index in chains) + "};\n")
        bench.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(traced[index][1] % 2) for index in chains) + "};\n")
        bench.write(f"localparam int CLOCKS = {len(clock_ports)};\n")
        bench.write("localparam string CLOCK_NAME [CLOCKS] = '{" + ", ".join(f'"{port}"' for port in clock_ports) + "};\n")
        chain_clocks = (clock_ports.index(clocks[index]) if clocks[index] in clock_ports else -1 for index in chains)
        bench.write("localparam int CHAIN_CLOCK [CHAINS] = '{" + ", ".join(str(clock) for clock in chain_clocks) + "};\n")
        bench.write("\n")
        bench.write("task automatic expected_capture(output logic [MAX_LENGTH-1:0] value [CHAINS], output logic [MAX_LENGTH-1:0] decided [CHAINS]);\n")
        bench.write("  logic open;\n")
        for slot, index in enumerate(chains):
            for position, (key, after) in enumerate(traced[index][0]):
                flop = path(key)
                gates = paths[key]
                if gates:
                    enables = " & ".join(f"({path(gate)}.ENA | {path(gate)}.SE)" for gate in gates)
                    bench.write(f"  open = {enables};\n")
                else:
                    bench.write("  open = 1'b1;\n")
                bench.write(f"  value[{slot}][{position}] = (open ? {flop}.D : ~{flop}.QN) ^ 1'b{after % 2};\n")
                bench.write(f"  decided[{slot}][{position}] = open !== 1'bx;\n")
        bench.write("endtask\n")

    for index in chains:
        flops, inverted, pins, lockups = traced[index]
        through = f", through {pins[0][0]}" if pins else ""
        closed = "".join(f", lockup latch {name_of(key)} after flop {position - 1}" for key, position in lockups)
        print(f"chain {index}: {len(flops)} flops, {inverted} inversions, shifts on {clocks[index]}{through}{closed}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
