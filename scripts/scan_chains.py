#!/usr/bin/env python3
"""Scan chain lengths and polarity, traced through a netlist"""

import argparse
import re
import sys

# Cells that pass a chain on, and whether they invert it
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
# Routed netlists put port, repair and hold buffers on the scan paths, nine in a row at the top
SEARCH_DEPTH = 64


class ChainError(Exception):
    pass


def split_connections(body):
    """Return {pin: expression} of an instance's named connections."""
    connections = {}
    index = 0
    while True:
        start = body.find(".", index)
        if start < 0:
            return connections
        open_at = body.find("(", start)
        pin = body[start + 1:open_at].strip()
        depth = 0
        for position in range(open_at, len(body)):
            if body[position] == "(":
                depth += 1
            elif body[position] == ")":
                depth -= 1
                if depth == 0:
                    break
        connections[pin] = body[open_at + 1:position].strip()
        index = position + 1


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.instances = {}
        self.aliases = {}

    def bits(self, expression):
        """Bit nets of a connection expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in split_concatenation(expression[1:-1]) for bit in self.bits(part)]
        if expression.startswith("\\"):
            return [expression]
        match = re.match(r"^([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", expression)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if expression in self.widths and self.widths[expression]:
            high, low = self.widths[expression]
            return [f"{expression}[{bit}]" for bit in range(high, low - 1, -1)]
        return [expression]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        statement = ""
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if module is None:
                    match = re.match(r"^module\s+(\S+?)\s*\(", stripped)
                    if match:
                        module = Module(match.group(1))
                        modules[module.name] = module
                        statement = ""
                        inside_header = not stripped.endswith(");")
                        while inside_header:
                            inside_header = not next(text).strip().endswith(");")
                    continue
                if stripped.startswith("endmodule"):
                    module = None
                    continue
                statement += " " + line.rstrip("\n")
                if not re.search(r";\s*$", line):
                    continue
                read_statement(module, statement.strip())
                statement = ""
    return modules


def read_statement(module, statement):
    declaration = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*);$", statement)
    if declaration:
        width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
        for name in declaration.group(5).split(","):
            module.widths[name.strip()] = width
            if declaration.group(1) == "output":
                module.outputs.add(name.strip())
        return
    assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*?)\s*;$", statement)
    if assignment:
        for target, source in zip(module.bits(assignment.group(1)), module.bits(assignment.group(2))):
            module.aliases.setdefault(source, []).append(target)
        return
    instance = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", statement)
    if instance:
        module.instances[instance.group(2)] = (instance.group(1), split_connections(instance.group(3)))


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def index(self, module):
        """Map each net to the chain pins that it feeds."""
        if module.name in self.cache:
            return self.cache[module.name]
        table = {}
        for name, (master, connections) in module.instances.items():
            for pin, expression in connections.items():
                if master in self.modules and pin == "scan_in":
                    block = self.modules[master]
                    high = (block.widths.get(pin) or (0, 0))[0]
                    for offset, bit in enumerate(module.bits(expression)):
                        table.setdefault(bit, []).append(("block", name, high - offset))
                elif pin == "SI" and SCAN_FLOP.match(master):
                    table.setdefault(expression, []).append(("flop", name, pin))
                elif pin == "A" and PASS_CELLS.match(master):
                    table.setdefault(expression, []).append(("pass", name, pin))
        self.cache[module.name] = table
        return table

    def next_stop(self, module, net, end):
        """Follow buffers and inverters from a net to the next flop, block or the chain's end."""
        table = self.index(module)
        frontier = [(net, 0)]
        for _ in range(SEARCH_DEPTH):
            stops = []
            passes = []
            for current, inversions in frontier:
                if current == end or end in module.aliases.get(current, []):
                    stops.append(("end", None, None, inversions))
                for kind, name, pin in table.get(current, []):
                    if kind == "pass":
                        master, connections = module.instances[name]
                        passes.append((connections["Y"], inversions + master.startswith("INV")))
                    else:
                        stops.append((kind, name, pin, inversions))
            if len(stops) == 1:
                return stops[0]
            if len(stops) > 1:
                raise ChainError(f"{module.name}: net {net} feeds {len(stops)} chain pins")
            frontier = passes
            if not frontier:
                break
        raise ChainError(f"{module.name}: net {net} reaches no scan flop and not {end}")

    def trace(self, module_name, chain):
        """Length and inversions of chain 'chain' from scan_in to scan_out of a module."""
        module = self.modules[module_name]
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        seen = set()
        while True:
            kind, name, pin, passed = self.next_stop(module, net, end)
            inversions += passed
            if kind == "end":
                return length, inversions
            if name in seen:
                raise ChainError(f"{module_name}: chain {chain} loops at {name}")
            seen.add(name)
            master, connections = module.instances[name]
            if kind == "flop":
                length += 1
                inversions += 1
                net = connections.get("QN")
                if net is None:
                    raise ChainError(f"{module_name}: {name} has no QN")
            else:
                inner_length, inner_inversions = self.trace(master, pin)
                length += inner_length
                inversions += inner_inversions
                bits = module.bits(connections["scan_out"])
                high = (self.modules[master].widths.get("scan_out") or (0, 0))[0]
                net = bits[high - pin]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--plusargs", help="file of simulator plusargs to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in {', '.join(args.netlists)}")
        top = modules[args.top]
        count = top.widths["scan_in"][0] + 1
        tracer = Tracer(modules)
        chains = []
        for chain in range(count):
            length, inversions = tracer.trace(args.top, chain)
            print(f"scan chains: {args.top} chain {chain}: {length} flops, {'inverting' if inversions % 2 else 'same polarity'}")
            chains.append((length, inversions % 2))
    except (ChainError, OSError, KeyError) as error:
        print(f"scan chains: {error}")
        return 1
    if args.plusargs:
        with open(args.plusargs, "w") as plusargs:
            plusargs.write(f"+chains={count}\n")
            for chain, (length, invert) in enumerate(chains):
                plusargs.write(f"+length{chain}={length}\n+invert{chain}={invert}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
