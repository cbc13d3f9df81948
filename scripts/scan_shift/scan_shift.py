#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced in a netlist and checked in simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# The reader beside this script is imported without leaving a bytecode
# folder in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist

CHAINS_PER_LEVEL = 20
CHAIN_LIMIT = 400

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
TILE_INSTANCE = re.compile(r"^u_tile_(\d+)$")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlists, models):
        self.modules = {}
        for path in netlists:
            self.modules.update(netlist.read_netlist(path))
        self.cells = {}
        for path in models:
            self.cells.update(netlist.read_directions(path))

    def outputs(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {name for name, direction in module.ports.items() if direction == "output"}
        if cell in self.cells:
            return self.cells[cell][1]
        raise TraceError(f"cell {cell} has no model")

    def drivers(self, module):
        """Output pins on each net of a module, built once."""
        if module.drivers is None:
            module.drivers = {}
            for instance in module.instances:
                outputs = self.outputs(instance.cell)
                for pin, bits in instance.pins.items():
                    if pin not in outputs:
                        continue
                    for position, (kind, net) in enumerate(bits):
                        if kind == "net":
                            module.drivers.setdefault(net, []).append((instance, pin, position))
        return module.drivers


def pin_net(instance, pin):
    """Net on a scalar pin, or None when the pin is open or tied."""
    bits = instance.pins.get(pin, [])
    if len(bits) != 1 or bits[0][0] != "net":
        return None
    return bits[0][1]


def bit_position(module, net):
    """Port name and position in its connection list of a port net."""
    match = PORT_BIT.match(net)
    if match and match.group(1) in module.ports and match.group(1) in module.ranges:
        name = match.group(1)
        return name, module.bits(name).index(net)
    if net in module.ports:
        return net, 0
    return None, None


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

class Chain:
    def __init__(self, out_port):
        self.out_port = out_port
        self.in_port = None
        self.flops = []
        self.inversions = 0
        self.level = None
        self.level_out = None
        self.level_in = None
        self.error = None


def trace(design, top, out_port):
    """Follows one scan output back to a scan input, through levels. A
    chain that cannot be followed keeps the flops found up to the fault."""
    chain = Chain(out_port)
    try:
        follow(design, top, chain)
    except TraceError as error:
        chain.error = str(error)
    return chain


def follow(design, top, chain):
    out_port = chain.out_port
    module = design.modules[top]
    path = []
    net = out_port
    boundary = {(): out_port}
    steps = 0

    while True:
        steps += 1
        if steps > 100000:
            raise TraceError("the path does not end")

        # Input port: the chain ends at the top, or leaves this level
        port, position = bit_position(module, net)
        if port is not None and module.ports[port] == "input":
            key = tuple(item.name for item, _ in path)
            if chain.flops and chain.level == key:
                chain.level_in = net
            if not path:
                chain.in_port = net
                return
            instance, parent = path.pop()
            bits = instance.pins.get(port, [])
            if position >= len(bits):
                raise TraceError(f"{'/'.join(item.name for item, _ in path + [(instance, None)])}: {net} is not connected")
            kind, outer = bits[position]
            if kind != "net":
                raise TraceError(f"{instance.name}.{net} is tied to {outer}")
            module = parent
            net = outer
            continue

        if net in module.assigns:
            kind, source = module.assigns[net]
            if kind != "net":
                raise TraceError(f"{net} in {module.name} is tied to {source}")
            net = source
            continue

        drivers = design.drivers(module).get(net, [])
        if not drivers:
            raise TraceError(f"net {net} in {module.name} has no driver")
        if len(drivers) > 1:
            raise TraceError(f"net {net} in {module.name} has {len(drivers)} drivers")
        instance, pin, position = drivers[0]
        cell = instance.cell

        # Lower level: go in at its output port
        if cell in design.modules:
            path.append((instance, module))
            module = design.modules[cell]
            net = module.bits(pin)[position]
            boundary[tuple(item.name for item, _ in path)] = net
            continue

        if SCAN_FLOP.match(cell) and pin == "QN":
            key = tuple(item.name for item, _ in path)
            if chain.level is None:
                chain.level = key
                chain.level_out = boundary.get(key, out_port)
            elif chain.level != key:
                raise TraceError(f"chain crosses from level {'/'.join(chain.level) or 'top'} "
                                 f"to {'/'.join(key) or 'top'} at {instance.name}")
            chain.flops.append(instance.name)
            chain.inversions += 1
            net = pin_net(instance, "SI")
        elif BUFFER.match(cell) and pin == "Y":
            net = pin_net(instance, "A")
        elif INVERTER.match(cell) and pin == "Y":
            chain.inversions += 1
            net = pin_net(instance, "A")
        else:
            raise TraceError(f"path passes through {instance.name} ({cell}, pin {pin})")
        if net is None:
            raise TraceError(f"input of {instance.name} ({cell}) is open or tied")


def source_port(design, module, net):
    """Input port of a module behind a net, through buffers and inverters,
    with the number of inversions, or the reason why there is none."""
    inversions = 0
    for _ in range(1000):
        port, _ = bit_position(module, net)
        if port is not None and module.ports[port] == "input":
            return net, inversions, None
        if net in module.assigns:
            kind, net = module.assigns[net]
            if kind != "net":
                return None, inversions, f"tied to {net}"
            continue
        drivers = design.drivers(module).get(net, [])
        if len(drivers) != 1:
            return None, inversions, f"{len(drivers)} drivers on {net}"
        instance, pin, _ = drivers[0]
        if BUFFER.match(instance.cell) and pin == "Y":
            net = pin_net(instance, "A")
        elif INVERTER.match(instance.cell) and pin == "Y":
            inversions += 1
            net = pin_net(instance, "A")
        else:
            return None, inversions, f"driven by {instance.name} ({instance.cell})"
        if net is None:
            return None, inversions, f"input of {instance.name} is open or tied"
    return None, inversions, "the path does not end"


def test_enables(design, module_name):
    """Clock gates, and faults of their test enables, in every module used
    below a level, each module once. A gate opens in shift only when its
    test enable is scan_en itself, buffered."""
    gates = 0
    faults = []
    pending = [module_name]
    done = set()
    while pending:
        module = design.modules[pending.pop()]
        if module.name in done:
            continue
        done.add(module.name)
        for instance in module.instances:
            if instance.cell in design.modules:
                pending.append(instance.cell)
                pin = "scan_en"
            elif CLOCK_GATE.match(instance.cell):
                gates += 1
                pin = "SE"
            else:
                continue
            net = pin_net(instance, pin)
            port, inversions, reason = source_port(design, module, net) if net else (None, 0, "open or tied")
            if reason is None and (port != "scan_en" or inversions % 2):
                reason = f"comes from {port}" + (", inverted" if inversions % 2 else "")
            if reason:
                faults.append(f"{module.name}: {pin} of {instance.name} {reason}")
    return gates, faults


def scan_flop_count(design, module_name, path=()):
    """Scan flops of each level instance below a module."""
    counts = {}
    module = design.modules[module_name]
    for instance in module.instances:
        if instance.cell in design.modules:
            counts.update(scan_flop_count(design, instance.cell, path + (instance.name,)))
        elif SCAN_FLOP.match(instance.cell):
            counts[path] = counts.get(path, 0) + 1
    return counts


# ----------------------------------------------------------------------------
# Chain order files
# ----------------------------------------------------------------------------

def read_order(path):
    """Chains of one level by output port, each from first to last flop."""
    chains = {}
    current = None
    if not os.path.isfile(path):
        raise SystemExit(f"scan_shift: no chain order file {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line[0].isspace():
                current.append(line.strip().replace("\\[", "[").replace("\\]", "]").replace("\\.", "."))
                continue
            fields = line.split()
            current = []
            chains[fields[2]] = current
    return chains


# ----------------------------------------------------------------------------
# Simulation log
# ----------------------------------------------------------------------------

def read_log(path, width):
    """Scan input before and scan output after each edge, by chain."""
    inputs = {}
    outputs = {}
    done = False
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] in ("IN", "OUT"):
                values = fields[2][::-1].lower()
                if len(values) != width:
                    raise SystemExit(f"scan_shift: {path}: {len(values)} bits in a line, expected {width}")
                (inputs if fields[0] == "IN" else outputs)[int(fields[1])] = values
            elif fields[:2] == ["SHIFT", "done"]:
                done = True
    if not done or not outputs:
        raise SystemExit(f"scan_shift: {path} does not show a finished shift")
    return inputs, outputs


def measure(inputs, outputs, bit):
    """Length and inversion that explain a scan output, if any."""
    cycles = max(outputs)
    for length in range(1, cycles - 31):
        for inverted in (0, 1):
            if all(outputs[edge][bit] == str(int(inputs[edge - length + 1][bit]) ^ inverted)
                   for edge in range(length, cycles + 1)):
                return length, inverted
    return None


def simulate_check(inputs, outputs, bit, length, inverted):
    """Mismatches of one chain against its expected length and polarity."""
    cycles = max(outputs)
    problems = []
    if length + 32 > cycles:
        return [f"{cycles} edges are too few for a chain of {length}"]
    for edge in range(1, cycles + 1):
        value = outputs[edge][bit]
        if edge < length:
            if value in "01":
                problems.append(f"known value {value} after {edge} edges, before the chain is full")
        else:
            expected = str(int(inputs[edge - length + 1][bit]) ^ inverted)
            if value != expected:
                problems.append(f"{value} after {edge} edges, expected {expected}")
    return problems


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def port_index(name):
    match = PORT_BIT.match(name)
    return int(match.group(2)) if match else 0


def level_offset(level):
    """First top port bit of a tile's chains: tile k takes bits 20k to
    20k+19. The top's own chains are on its ports as they are."""
    if not level:
        return 0
    match = TILE_INSTANCE.match(level[-1])
    return CHAINS_PER_LEVEL * int(match.group(1)) if match else -1


def command_check(args):
    design = Design(args.netlist, args.models)
    if args.top not in design.modules:
        raise SystemExit(f"scan_shift: no module {args.top} in the netlists")
    top = design.modules[args.top]
    orders = {}
    for item in args.order:
        module_name, _, path = item.partition("=")
        orders[module_name] = read_order(path)

    failed_chains = 0
    level_failures = []
    chains = []
    for out_port in top.bits("scan_out"):
        chains.append(trace(design, args.top, out_port))

    inputs, outputs = read_log(args.log, len(chains))

    # Chain by chain
    print(f"{'chain':<16} {'from':<16} {'level':<10} {'length':>6}  {'order':>6}  {'shift':>6}  polarity  result")
    for chain in sorted(chains, key=lambda item: port_index(item.out_port)):
        bit = port_index(chain.out_port)
        problems = []
        level = "/".join(chain.level) if chain.level else args.top
        length = len(chain.flops)
        inverted = chain.inversions % 2
        order_length = "-"
        if chain.error:
            problems.append(chain.error)
        elif not chain.flops:
            problems.append("no scan flop between the ports")
        elif port_index(chain.in_port) != port_index(chain.out_port):
            problems.append(f"ends at {chain.in_port}, not at the scan input of the same bit")
        elif port_index(chain.level_in) != port_index(chain.level_out):
            problems.append(f"enters its level at {chain.level_in} and leaves at {chain.level_out}")
        elif port_index(chain.out_port) != level_offset(chain.level) + port_index(chain.level_out):
            problems.append(f"level {level} chain {chain.level_out} is not on {chain.out_port}")
        elif not chain.level and port_index(chain.out_port) < len(chains) - CHAINS_PER_LEVEL:
            problems.append(f"the top's own chains take the last {CHAINS_PER_LEVEL} bits")

        # The stitcher's order, where the level has one
        module_name = args.top
        owner = top
        for name in chain.level or ():
            instance = next(i for i in owner.instances if i.name == name)
            module_name = instance.cell
            owner = design.modules[module_name]
        listed = None
        if chain.flops and module_name in orders:
            listed = orders[module_name].get(chain.level_out)
            if listed is None:
                problems.append(f"the chain order file of {module_name} has no chain at {chain.level_out}")
            else:
                order_length = len(listed)
                if not chain.error and listed != chain.flops[::-1]:
                    problems.append(f"flops differ from the chain order file of {module_name}")

        # A chain that could not be traced is still shifted against the
        # stitcher's length, with one inversion a flop
        if chain.error and listed is not None:
            length = len(listed)
            inverted = length % 2
        if length > CHAIN_LIMIT:
            problems.append(f"{length} flops, over the limit of {CHAIN_LIMIT}")

        shifted = "-"
        if length and (not chain.error or listed is not None):
            problems.extend(simulate_check(inputs, outputs, bit, length, inverted)[:3])
            found = measure(inputs, outputs, bit)
            shifted = found[0] if found else "none"
            if found and found[1] != inverted:
                shifted = f"{found[0]}~"
        result = "PASS" if not problems else "FAIL"
        polarity = "inverted" if inverted else "same"
        print(f"{chain.out_port:<16} {str(chain.in_port):<16} {level:<10} {length:>6}  {order_length!s:>6}  "
              f"{shifted!s:>6}  {polarity:<8}  {result}")
        for problem in problems:
            print(f"    {problem}")
        if problems:
            failed_chains += 1

    # Level by level
    counts = scan_flop_count(design, args.top)
    by_level = {}
    for chain in chains:
        if chain.level is not None:
            by_level.setdefault(chain.level, []).append(chain)
    print()
    print(f"{'level':<12} {'chains':>6} {'flops':>7} {'in chains':>9} {'longest':>7}")
    for level in sorted(set(counts) | set(by_level)):
        name = "/".join(level) if level else args.top
        level_chains = by_level.get(level, [])
        chained = sum(len(chain.flops) for chain in level_chains)
        longest = max((len(chain.flops) for chain in level_chains), default=0)
        print(f"{name:<12} {len(level_chains):>6} {counts.get(level, 0):>7} {chained:>9} {longest:>7}")
        if len(level_chains) != CHAINS_PER_LEVEL:
            level_failures.append(f"{name}: {len(level_chains)} chains, expected {CHAINS_PER_LEVEL}")
        if chained != counts.get(level, 0):
            level_failures.append(f"{name}: {counts.get(level, 0) - chained} scan flops are in no chain")

    # Clock gates in shift
    gates, faults = test_enables(design, args.top)
    print()
    print(f"clock gates: {gates} (each module once), test enables not on scan_en: {len(faults)}")
    for fault in faults[:10]:
        level_failures.append(fault)

    print()
    for failure in level_failures:
        print(f"FAIL {failure}")
    if failed_chains or level_failures:
        print(f"SCAN SHIFT FAIL: {failed_chains} of {len(chains)} chains failed, "
              f"{len(level_failures)} other problems")
        return 1
    print(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(len(c.flops) for c in chains)} flops, "
          f"{max(outputs)} shift edges")
    return 0


def command_break(args):
    """Copy of a netlist with the scan input of one flop cut from its chain."""
    design = Design([args.netlist], args.models)
    chain = trace(design, args.top, f"scan_out[{args.chain}]")
    if chain.error:
        raise SystemExit(f"scan_shift: chain {args.chain} cannot be traced: {chain.error}")
    if args.position >= len(chain.flops):
        raise SystemExit(f"scan_shift: chain {args.chain} has {len(chain.flops)} flops")
    flop = chain.flops[::-1][args.position]
    with open(args.netlist) as handle:
        text = handle.read()
    name = re.escape("\\" + flop + " ") if not re.match(r"^\w+$", flop) else re.escape(flop) + r"\b"
    pattern = re.compile(r"(" + name + r"\s*\((?:[^;]*?))\.SI\(([^)]*)\)", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + ".SI(scan_cut_open)", text, count=1)
    if count != 1:
        raise SystemExit(f"scan_shift: no SI pin found on {flop}")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_shift: cut the scan input of {flop}, flop {args.position} of chain {args.chain}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a netlist, traced and checked against a shift run.")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="trace the chains and judge a shift run")
    check.add_argument("--top", required=True)
    check.add_argument("--netlist", action="append", required=True)
    check.add_argument("--models", action="append", default=[], help="cell models, read for pin directions")
    check.add_argument("--order", action="append", default=[], help="MODULE=FILE, the stitcher's chain order")
    check.add_argument("--log", required=True, help="log of the shift run")

    cut = commands.add_parser("break", help="write a netlist with one chain link cut")
    cut.add_argument("--top", required=True)
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--models", action="append", default=[])
    cut.add_argument("--chain", type=int, default=7)
    cut.add_argument("--position", type=int, default=100)
    cut.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "check":
        return command_check(args)
    return command_break(args)


if __name__ == "__main__":
    sys.exit(main())
