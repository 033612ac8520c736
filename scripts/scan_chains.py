#!/usr/bin/env python3
"""Scan chains of a routed netlist."""

import argparse
import collections
import re
import sys

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")

# Cells a chain may pass, as (pattern, input pin, output pin, kind)
# A flop's kind is the clock edge it samples on, a latch's the clock level
# at which it is open. Every scan flop drives the chain from QN.
CHAIN_CELLS = [
    (re.compile(r"SDFH"), "SI", "QN", "rise"),
    (re.compile(r"SDFL"), "SI", "QN", "fall"),
    (re.compile(r"DLL"), "D", "Q", "open_low"),
    (re.compile(r"DHL"), "D", "Q", "open_high"),
    (re.compile(r"(BUF|HB)"), "A", "Y", "buffer"),
    (re.compile(r"(CKINV|INV)"), "A", "Y", "inverter"),
]
INVERTING = {"rise", "fall", "inverter"}
FLOPS = {"rise", "fall"}
LATCHES = {"open_low", "open_high"}

Element = collections.namedtuple("Element", "name kind clock_inverted lower")

# Cells a clock may pass, as (pattern, input pin, output pin, inverts)
CLOCK_CELLS = [
    (re.compile(r"(BUF|HB)"), "A", "Y", False),
    (re.compile(r"(CKINV|INV)"), "A", "Y", True),
    (re.compile(r"ICG"), "CLK", "GCLK", False),
]


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}

    def add(self, cell, instance, pins):
        base = FLAVOUR.sub("", cell)
        self.cells[instance] = (base, pins)
        for pin, net in pins.items():
            self.loads[net].append((instance, pin))

    def index_clock_drivers(self):
        for instance, (base, pins) in self.cells.items():
            role = cell_role(base, CLOCK_CELLS)
            if role and role[1] in pins:
                self.drivers[pins[role[1]]] = instance


def cell_role(base, table):
    for pattern, in_pin, out_pin, kind in table:
        if pattern.match(base):
            return in_pin, out_pin, kind
    return None


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


# Read the modules of a netlist
def read_netlist(path, modules):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.split(r"\bendmodule\b", text):
        header = re.search(r"\bmodule\s+(\\\S+|\w+)", body)
        if not header:
            continue
        module = Module(header[1])
        for statement in body[header.end():].split(";"):
            match = STATEMENT.match(statement)
            if not match or match[1] in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in PIN.findall(match[3]) if net.strip()}
            module.add(match[1], match[2], pins)
        modules[module.name] = module
        print(f"scan_chains: {path}: module {module.name}, {len(module.cells)} instances")


# Find a clock pin's polarity at the module's clock port
def clock_inverted(module, net, clock_port):
    inverted = False
    seen = set()
    while net != clock_port:
        if net in seen or net not in module.drivers:
            raise ChainError(f"{module.name}: clock net {net} does not lead back to {clock_port}")
        seen.add(net)
        instance = module.drivers[net]
        base, pins = module.cells[instance]
        role = cell_role(base, CLOCK_CELLS)
        if role is None:
            raise ChainError(f"{module.name}: clock net {net} is driven by {instance} ({base})")
        in_pin, _, inverts = role
        inverted ^= inverts
        net = pins[in_pin]
    return inverted


# Trace one chain from its input net to its output net
# The search follows scan inputs, latch and buffer inputs, and the scan
# pins of lower modules, so functional fanout ends where it meets a gate.
def trace(module, modules, start, finish, clock_port, lower_chains):
    parent = {start: None}
    queue = collections.deque([start])
    while queue and finish not in parent:
        net = queue.popleft()
        for instance, pin in module.loads.get(net, ()):
            base, pins = module.cells[instance]
            if base in modules:
                if pin != "scan_in" or "scan_out" not in pins:
                    continue
                following = pins["scan_out"]
            else:
                role = cell_role(base, CHAIN_CELLS)
                if role is None or pin != role[0] or role[1] not in pins:
                    continue
                following = pins[role[1]]
            if following in parent:
                raise ChainError(f"{module.name}: net {following} is reached twice from {start}")
            parent[following] = (net, instance)
            queue.append(following)
    if finish not in parent:
        raise ChainError(f"{module.name}: no scan path from {start} to {finish}")

    # Walk back and expand lower modules
    steps = []
    net = finish
    while parent[net] is not None:
        net, instance = parent[net]
        steps.append(instance)
    elements = []
    for instance in reversed(steps):
        base, pins = module.cells[instance]
        name = instance.lstrip("\\")
        if base in modules:
            if clock_port not in pins:
                raise ChainError(f"{module.name}: {instance} has no {clock_port} pin")
            if base not in lower_chains:
                inner = trace(modules[base], modules, "scan_in", "scan_out", clock_port, lower_chains)
                check_coverage(modules[base], inner)
                lower_chains[base] = inner
            inverted = clock_inverted(module, pins[clock_port], clock_port)
            for element in lower_chains[base]:
                elements.append(Element(f"{name}/{element.name}", element.kind,
                                        element.clock_inverted ^ inverted, True))
            continue
        kind = cell_role(base, CHAIN_CELLS)[2]
        inverted = False
        if kind not in ("buffer", "inverter"):
            inverted = clock_inverted(module, pins["CLK"], clock_port)
        elements.append(Element(name, kind, inverted, False))
    return elements


# Check that every scan flop of a module is on exactly one of its chains
def check_coverage(module, elements):
    flops = {name.lstrip("\\") for name, (base, _) in module.cells.items()
             if (cell_role(base, CHAIN_CELLS) or (None, None, None))[2] in FLOPS}
    stitched = collections.Counter(element.name for element in elements
                                   if element.kind in FLOPS and not element.lower)
    missing = sorted(flops - set(stitched))
    twice = sorted(name for name, count in stitched.items() if count > 1)
    if missing or twice:
        raise ChainError(f"{module.name}: {len(missing)} scan flops on no chain, {len(twice)} on more "
                         f"than one (first: {' '.join(missing[:3] + twice[:3])})")
    print(f"scan_chains: all {len(flops)} scan flops of {module.name} are on a chain")


# Count a chain's shift cycles and inversions
# Time runs in half periods, rising edges even. The bench drives scan_in
# on a falling edge (time 1) and samples scan_out on the next ones, so the
# last change must come on a rising edge. A latch whose data changes on its
# closing edge holds the old bit, as the lockups rely on.
def shift_cycles(elements):
    time = 1
    inversions = 0
    for element in elements:
        if element.kind in INVERTING:
            inversions += 1
        if element.kind in FLOPS:
            edge = (element.kind == "fall") ^ element.clock_inverted
            time += 1 if (time + 1) % 2 == edge else 2
        elif element.kind in LATCHES:
            level = (element.kind == "open_low") ^ element.clock_inverted
            time += 0 if time % 2 == level else 1
    if time % 2:
        raise ChainError("scan_out changes on the falling edge, where the bench samples it")
    return time // 2, inversions % 2


# Read the shift period from the constraints
def shift_period(path, clock_port):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = words[2]
        match = re.search(r"create_clock.*-period\s+(\S+).*get_ports\s+\{?(\w+)", line)
        if match and match[2] == clock_port:
            period = match[1]
            if period.startswith("$"):
                period = values.get(period[1:], period)
            try:
                period = float(period)
            except ValueError:
                raise ChainError(f"{path}: cannot read the period {match[1]}")
            if period != int(period) or int(period) % 2:
                raise ChainError(f"{path}: period {period} is not an even number of picoseconds")
            return int(period)
    raise ChainError(f"{path}: no clock on {clock_port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlists, the top module's first")
    parser.add_argument("--top", required=True, help="module whose scan ports are shifted")
    parser.add_argument("--sdc", required=True, help="shift mode constraints")
    parser.add_argument("--clock", default="core_clk", help="clock port")
    parser.add_argument("--options", required=True, help="simulator options file to write")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlists:
            read_netlist(path, modules)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {' '.join(args.netlists)}")
        for module in modules.values():
            module.index_clock_drivers()
        top = modules[args.top]
        period = shift_period(args.sdc, args.clock)

        # trace each chain
        chains = 0
        while f"scan_in[{chains}]" in top.loads:
            chains += 1
        ports = [(f"scan_in[{k}]", f"scan_out[{k}]") for k in range(chains)] or [("scan_in", "scan_out")]
        lengths = []
        inverts = []
        lower_chains = {}
        everything = []
        for index, (start, finish) in enumerate(ports):
            elements = trace(top, modules, start, finish, args.clock, lower_chains)
            length, invert = shift_cycles(elements)
            count = collections.Counter((element.kind, element.lower) for element in elements)
            here = count["rise", False] + count["fall", False]
            below = count["rise", True] + count["fall", True]
            latches = count["open_low", False] + count["open_high", False]
            print(f"scan_chains: chain {index}: {here} flops and {latches} lockup latches here, "
                  f"{below} flops below, {length} cycles, parity {invert}")
            lengths.append(length)
            inverts.append(invert)
            everything += elements
        check_coverage(top, everything)
    except ChainError as error:
        sys.exit(f"scan_chains: FAIL: {error}")

    with open(args.options, "w") as options:
        options.write(f"-G CHAINS={len(ports)}\n")
        options.write(f"-G PERIOD={period}\n")
        options.write(f"+define+SCAN_TOP={args.top}\n")
        options.write(f"+define+SCAN_LENGTHS={','.join(map(str, lengths))}\n")
        options.write(f"+define+SCAN_INVERTS={','.join(map(str, inverts))}\n")
    print(f"scan_chains: {len(ports)} chain(s), {period} ps shift period, wrote {args.options}")


if __name__ == "__main__":
    main()
