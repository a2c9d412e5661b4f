#!/usr/bin/env python3
import argparse
import re
import sys

import liberty

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


# NETLIST READER

def tokenize(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(0)
        if kind == "escaped":
            value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []  # (master, name, {pin: terms})
        self.assigns = []  # (left terms, right terms)


class Reader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def until(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self):
        """Returns the raw terms; bits are resolved once every declaration is known."""
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression()
                self.take("}")
                return [("repeat", count, inner)]
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        kind, value = self.tokens[self.position]
        self.position += 1
        if kind == "constant":
            return [("constant", value)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return [("select", value, high, low)]
        return [("name", value)]

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def declaration(self, module, keyword):
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if bits:
                module.ranges[name] = bits
            if self.peek() == "=":
                self.take("=")
                module.assigns.append(([("name", name)], self.expression()))
            if self.take() in (";", ")"):
                return

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_parentheses()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    keyword = self.take()
                    if self.peek() in ("wire", "reg", "logic"):
                        self.take()
                    bits = self.range()
                    name = self.take()
                    module.directions[name] = keyword
                    if bits:
                        module.ranges[name] = bits
                    module.ports.append(name)
                elif self.peek() == ",":
                    self.take()
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")

        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    module.assigns.append((left, self.expression()))
                    if self.take() == ";":
                        break
            elif keyword in ("parameter", "localparam", "defparam"):
                self.until(";")
            else:
                self.instance(module, keyword)

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise NetlistError(f"{module.name}/{name}: only named connections are read")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            try:
                modules.update(Reader(tokenize(stream.read())).modules())
            except NetlistError as error:
                raise NetlistError(f"{path}: {error}") from None
    return modules


def bits_of(module, terms):
    bits = []
    for term in terms:
        if term[0] == "constant":
            size, _, value = term[1].replace(" ", "").partition("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base in "bho":
                digit_bits = {"b": 1, "o": 3, "h": 4}[base]
                text = "".join(char * digit_bits if char in "xXzZ?" else format(int(char, 16), f"0{digit_bits}b")
                               for char in digits)
            else:
                text = format(int(digits), "b")
            width = int(size) if size else len(text)
            text = text.rjust(width, "0")[-width:]
            bits += [f"'{char.lower()}" for char in text]
        elif term[0] == "repeat":
            bits += bits_of(module, term[2]) * term[1]
        elif term[0] == "select":
            _, name, high, low = term
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            name = term[1]
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits.append(name)
    return bits


def port_bits(module, port):
    return bits_of(module, [("name", port)])


# FLATTENING

class Design:
    def __init__(self, modules, top, cells):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.instances = {}  # path -> (master, {pin bit: net})
        self.top = modules[top]
        self.flatten(self.top, "")
        self.directions = {}
        self.connections = {}
        for path, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                self.connections.setdefault(self.find(net), []).append((path, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay the representative of their class.
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def net(self, prefix, bit):
        return bit if bit.startswith("'") else prefix + bit

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for left_bit, right_bit in zip(bits_of(module, left), bits_of(module, right)):
                self.union(self.net(prefix, left_bit), self.net(prefix, right_bit))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                for pin, terms in pins.items():
                    for outer, inner in zip(bits_of(module, terms), port_bits(child, pin)):
                        self.union(self.net(prefix, outer), self.net(path + "/", inner))
                self.flatten(child, path + "/")
                continue
            connected = {}
            for pin, terms in pins.items():
                bits = bits_of(module, terms)
                if len(bits) == 1:
                    connected[pin] = self.net(prefix, bits[0])
                else:
                    for index, bit in enumerate(bits):
                        connected[f"{pin}[{len(bits) - 1 - index}]"] = self.net(prefix, bit)
            self.instances[path] = (master, connected)

    def direction(self, path, pin):
        master = self.instances[path][0]
        if master not in self.directions:
            cell = self.cells.get(master)
            self.directions[master] = liberty.directions(cell) if cell else {}
        return self.directions[master].get(pin)

    def drivers(self, net):
        found = []
        for path, pin in self.connections.get(net, []):
            if self.direction(path, pin) == "output":
                found.append((path, pin))
        return found


# CELL ROLES

def scan_flop(cell):
    """Scan input pin and the output pins with their polarity, or None."""
    if not cell.find("ff"):
        return None
    pins = cell.pins()
    scan_input = [name for name, pin in pins.items() if pin.attrs.get("nextstate_type") == "scan_in"]
    for test_cell in cell.find("test_cell"):
        scan_input += [name for name, pin in test_cell.pins().items()
                       if pin.attrs.get("signal_type") == "test_scan_in"]
    if not scan_input:
        return None
    state, state_n = cell.find("ff")[0].args
    outputs = {}
    for name, pin in pins.items():
        if pin.attrs.get("function") == state:
            outputs[name] = False
        elif pin.attrs.get("function") == state_n:
            outputs[name] = True
    return scan_input[0], outputs


def buffer(cell):
    """Input pin and polarity of a one-input buffer or inverter, or None."""
    pins = cell.pins()
    inputs = [name for name, pin in pins.items() if pin.attrs.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.attrs.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell.find("ff") or cell.find("latch"):
        return None
    function = outputs[0].attrs.get("function", "").replace(" ", "")
    if function in (inputs[0], f"({inputs[0]})"):
        return inputs[0], False
    if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"({inputs[0]})'", f"{inputs[0]}'"):
        return inputs[0], True
    return None


# TRACING

def trace(design, chain, scan_in, scan_out):
    """Walks from scan_out back to scan_in through scan flops, buffers and inverters."""
    flops = []
    buffers = 0
    inverted = False
    net = design.find(scan_out)
    start = design.find(scan_in)
    seen = set()
    while net != start:
        if net.startswith("'"):
            raise NetlistError(f"chain {chain}: tied to constant {net[1:]} after {len(flops)} flops")
        if net in design.top_inputs:
            raise NetlistError(f"chain {chain}: reaches port {design.top_inputs[net]} after {len(flops)} flops")
        drivers = design.drivers(net)
        if not drivers:
            raise NetlistError(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        if len(drivers) > 1:
            raise NetlistError(f"chain {chain}: net {net} has {len(drivers)} drivers")
        path, pin = drivers[0]
        if path in seen:
            raise NetlistError(f"chain {chain}: loop through {path}")
        seen.add(path)
        master, pins = design.instances[path]
        cell = design.cells[master]
        flop = scan_flop(cell)
        through = buffer(cell)
        if flop and pin in flop[1]:
            flops.append(path)
            inverted ^= flop[1][pin]
            next_pin = flop[0]
        elif through:
            buffers += 1
            inverted ^= through[1]
            next_pin = through[0]
        else:
            raise NetlistError(f"chain {chain}: net {net} is driven by {path}/{pin} ({master}), "
                               f"after {len(flops)} flops")
        if next_pin not in pins:
            raise NetlistError(f"chain {chain}: {path}/{next_pin} ({master}) is unconnected")
        net = design.find(pins[next_pin])
    flops.reverse()
    return flops, buffers, inverted


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains through a gate-level netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="file of 'chain length inverted' lines")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    cells = liberty.cells(args.liberty)
    try:
        modules = read_netlists(args.netlists)
    except (NetlistError, ValueError) as error:
        print(f"chains: FAIL the netlists cannot be read: {error}")
        return 1
    if args.top not in modules:
        print(f"chains: module {args.top} is not in the netlists")
        return 1
    design = Design(modules, args.top, cells)
    top = modules[args.top]
    design.top_inputs = {design.find(bit): bit for port, direction in top.directions.items()
                         if direction == "input" for bit in port_bits(top, port)}
    unknown = sorted({master for master, _ in design.instances.values() if master not in cells})
    if unknown:
        print(f"chains: cells without Liberty, taken as black boxes: {' '.join(unknown)}")

    partitions = {name for master, name, _ in top.instances if master in modules}
    scan_in = port_bits(top, "scan_in")[::-1]
    scan_out = port_bits(top, "scan_out")[::-1]
    if not scan_in or len(scan_in) != len(scan_out):
        print("chains: the top has no matching scan_in and scan_out ports")
        return 1

    # CHAINS
    failures = 0
    owner = {}
    lines = []
    for chain, (chain_in, chain_out) in enumerate(zip(scan_in, scan_out)):
        try:
            flops, buffers, inverted = trace(design, chain, chain_in, chain_out)
        except NetlistError as error:
            print(f"chains: FAIL {error}")
            failures += 1
            lines.append(f"{chain} -1 0")
            continue
        for flop in flops:
            if flop in owner:
                print(f"chains: FAIL {flop} is in chains {owner[flop]} and {chain}")
                failures += 1
            owner[flop] = chain
        blocks = {}
        for flop in flops:
            block = flop.split("/")[0]
            block = block if block in partitions else args.top
            blocks[block] = blocks.get(block, 0) + 1
        where = ", ".join(f"{count} in {block}" for block, count in blocks.items()) or "no flops"
        print(f"chains: chain {chain}: {len(flops)} flops ({where}), {buffers} buffers or inverters"
              f"{', inverted' if inverted else ''}")
        lines.append(f"{chain} {len(flops)} {int(inverted)}")

    # FLOPS OUTSIDE THE CHAINS
    # A scan flop outside every chain means a swapped or looped scan input, since every flop is stitched.
    scan_flops = [path for path, (master, _) in design.instances.items()
                  if master in cells and scan_flop(cells[master])]
    outside = [path for path in scan_flops if path not in owner]
    plain = [path for path, (master, _) in design.instances.items()
             if master in cells and cells[master].find("ff") and not scan_flop(cells[master])]
    print(f"chains: {len(scan_flops)} scan flops, {len(owner)} in chains, {len(outside)} outside, "
          f"{len(plain)} flops without scan")
    if outside:
        failures += 1
        print(f"chains: FAIL scan flops outside every chain, first: {' '.join(sorted(outside)[:5])}")
    if plain:
        failures += 1
        print(f"chains: FAIL flops without scan, first: {' '.join(sorted(plain)[:5])}")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
