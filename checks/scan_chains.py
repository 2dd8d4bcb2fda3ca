#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate netlist and write the shift bench's chain table."""
import argparse
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>\S)
""", re.S | re.X)

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise SystemExit(f"unexpected text {match.group()!r} at offset {match.start()}")
        yield kind, match.group()


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise SystemExit("unexpected end of the netlist")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise SystemExit(f"expected {expected!r}, found {value!r} near token {self.index}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or assign operand, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        word = self.take()
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            if base != "b":
                raise SystemExit(f"constant {word} is not binary")
            digits = digits.replace("_", "").rjust(int(size or 32), "0")
            return [f"'{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            else:
                low = high
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        return bits_of(module, word)


def bits_of(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def parse(text):
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        parser.skip_to(";")
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire"):
                span = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.ports[name] = word
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise SystemExit(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            elif word in ("supply0", "supply1", "tri", "reg"):
                parser.skip_to(";")
            else:
                cell = word
                if parser.peek() == "#":
                    raise SystemExit(f"{module.name}: parameters on {cell} are not expected in a netlist")
                name = parser.take()
                connections = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    connections[pin] = [] if parser.peek() == ")" else parser.expression(module)
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, connections))
        parser.take("endmodule")
        modules[module.name] = module
    return modules


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.aliases = {}
        self.by_name = {}
        for module in modules.values():
            loads = {}
            aliases = {}
            for left, right in module.assigns:
                aliases.setdefault(right, []).append(left)
                aliases.setdefault(left, []).append(right)
            for index, (cell, _name, connections) in enumerate(module.instances):
                for pin, bits in connections.items():
                    for position, bit in enumerate(bits):
                        if self.is_input(cell, pin, bits, position):
                            loads.setdefault(bit, []).append((index, pin, position))
            self.loads[module.name] = loads
            self.aliases[module.name] = aliases

    def is_input(self, cell, pin, bits, position):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "input"
        if SCAN_FLOP.match(cell):
            return pin == "SI"
        if BUFFER.match(cell) or INVERTER.match(cell):
            return pin == "A"
        return False

    def instance(self, module_name, name):
        if module_name not in self.by_name:
            self.by_name[module_name] = {entry[1]: entry for entry in self.modules[module_name].instances}
        return self.by_name[module_name][name]

    def port_bit(self, module, pin, position):
        """Name inside a module of bit `position` (MSB first) of its port `pin`."""
        bits = bits_of(self.modules[module], pin)
        return bits[position]

    def successors(self, path, net, inverted, seen, gates=(0, 0)):
        """Chain elements reached from a net: scan flops, and top-level outputs."""
        module_name = path[-1][0]
        module = self.modules[module_name]
        key = (tuple(name for _, name in path), net)
        if key in seen:
            return []
        seen.add(key)
        found = []
        for other in self.aliases[module_name].get(net, []):
            found += self.successors(path, other, inverted, seen, gates)
        for index, pin, position in self.loads[module_name].get(net, []):
            cell, name, connections = module.instances[index]
            if cell in self.modules:
                inner = self.port_bit(cell, pin, position)
                found += self.successors(path + [(cell, name)], inner, inverted, seen, gates)
            elif SCAN_FLOP.match(cell):
                found.append(("flop", path, index, inverted, gates))
            else:
                output = connections.get("Y", [])
                if len(output) == 1:
                    invert = bool(INVERTER.match(cell))
                    passed = (gates[0] + (not invert), gates[1] + invert)
                    found += self.successors(path, output[0], inverted ^ invert, seen, passed)
        port = net.split("[")[0]
        if module.ports.get(port) == "output":
            if len(path) == 1:
                if port == "scan_out":
                    found.append(("out", net, inverted, gates))
            else:
                position = bits_of(module, port).index(net)
                parent_cell, parent_name = path[-2][0], path[-1][1]
                _cell, _name, connections = self.instance(parent_cell, parent_name)
                outer = connections.get(port, [])
                if len(outer) == len(bits_of(module, port)):
                    found += self.successors(path[:-1], outer[position], inverted, seen, gates)
        return found

    def trace(self, start):
        path = [(self.top, "")]
        net = start
        inverted = False
        flops = []
        buffers = inverters = 0
        while True:
            found = self.successors(path, net, inverted, set())
            if len(found) != 1:
                places = ", ".join(describe(self, item) for item in found) or "nothing"
                raise ChainError(f"after {len(flops)} flops the chain from {start} reaches {places}")
            item = found[0]
            if item[0] == "out":
                return flops, item[1], item[2], (buffers + item[3][0], inverters + item[3][1])
            _, path, index, inverted, passed = item
            buffers += passed[0]
            inverters += passed[1]
            cell, name, connections = self.modules[path[-1][0]].instances[index]
            instance = ".".join([step for _, step in path[1:]] + [name])
            if instance in self.on_chain:
                raise ChainError(f"the chain from {start} meets {instance} a second time")
            self.on_chain.add(instance)
            flops.append(instance)
            inverted = not inverted
            output = connections.get("QN", [])
            if len(output) != 1:
                raise ChainError(f"{instance} has no QN net")
            net = output[0]

    def scan_flop_count(self, module_name):
        count = 0
        for cell, _name, _connections in self.modules[module_name].instances:
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flop_count(cell)
        return count


class ChainError(Exception):
    pass


def describe(design, item):
    if item[0] == "out":
        return f"port {item[1]}"
    path, index = item[1], item[2]
    name = design.modules[path[-1][0]].instances[index][1]
    return ".".join([step for _, step in path[1:]] + [name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--table", required=True, help="chain table for the bench (SystemVerilog)")
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        with open(path) as handle:
            modules.update(parse(handle.read()))
    if args.top not in modules:
        sys.exit(f"no module {args.top} in the netlists")
    design = Design(modules, args.top)
    design.on_chain = set()

    top = modules[args.top]
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        sys.exit(f"{args.top} has no scan_in and scan_out buses")
    starts = list(reversed(bits_of(top, "scan_in")))
    lengths = []
    inversions = []
    failed = 0
    for index, start in enumerate(starts):
        try:
            flops, end, inverted, (buffers, inverters) = design.trace(start)
        except ChainError as error:
            print(f"chain {index}: FAIL, {error}")
            failed += 1
            continue
        if end != f"scan_out[{index}]":
            print(f"chain {index}: FAIL, ends at {end}")
            failed += 1
            continue
        lengths.append(len(flops))
        inversions.append(int(inverted))
        print(f"chain {index}: {len(flops)} flops, {buffers} buffers, {inverters} inverters, {'inverting' if inverted else 'not inverting'}, "
              f"{flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

    total = design.scan_flop_count(args.top)
    print(f"scan flops: {total}, on chains: {len(design.on_chain)}")
    if failed:
        sys.exit(f"{failed} of {len(starts)} chains could not be traced")
    if len(design.on_chain) != total:
        sys.exit(f"{total - len(design.on_chain)} scan flops are on no chain")

    with open(args.table, "w") as table:
        table.write(f"localparam int CHAIN_COUNT = {len(lengths)};\n")
        table.write(f"localparam int PATTERN_BITS = {max(lengths) + args.extra};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        table.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{', '.join(map(str, inversions))}}};\n")


if __name__ == "__main__":
    main()
