#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, as simulator plusargs with the length and inversion of each."""

import argparse
import re
import sys

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=\#~])
  | (?P<other>\S)
""", re.VERBOSE)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")
PRIMITIVE = re.compile(r"^\s*(buf|not)\s*(?:\w+\s*)?\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", re.MULTILINE)
GATE = re.compile(r"^\s*(assign|and|or|nand|nor|xor|xnor|buf|not|bufif[01]|notif[01])\b|^\s*[A-Za-z_]\w*\s+\w*\s*\(",
                  re.MULTILINE)


class TraceError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.follow = None
        self.scan_output = None


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            cell = Cell(match.group(1))
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=[;)]|\b(?:input|output|inout)\b)",
                                           body, re.DOTALL):
                names = re.sub(r"\[[^\]]*\]|\b(wire|logic|reg|signed)\b", " ", declaration.group(2))
                for port in re.findall(r"[A-Za-z_]\w*", names):
                    (cell.outputs if declaration.group(1) == "output" else cell.inputs).add(port)

            # a single-input cell is followed only when its whole function is one buf or not primitive
            function = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.DOTALL)
            if len(cell.inputs) == 1 and len(cell.outputs) == 1:
                primitives = PRIMITIVE.findall(function)
                gates = GATE.findall(function)
                if len(primitives) == 1 and len(gates) == 1:
                    kind, output, source = primitives[0]
                    if output in cell.outputs and source in cell.inputs:
                        cell.follow = (source, output, kind == "not")

            # ASAP7 scan flops have QN only, which holds the complement of SI after a shift
            if "SI" in cell.inputs:
                if "QN" in cell.outputs:
                    cell.scan_output = ("QN", True)
                elif "Q" in cell.outputs:
                    cell.scan_output = ("Q", False)
            cells[cell.name] = cell
    return cells


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.constants = set()
        self.spelling = {}


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = match.lastgroup
        if kind == "escaped":
            yield "name", "\\" + match.group("escaped")
        else:
            yield kind, match.group(kind)


def statements(text):
    current = []
    for token in tokens(text):
        current.append(token)
        if token == ("mark", ";") or token == ("name", "endmodule"):
            yield current
            current = []
    if current:
        yield current


class Reader:
    def __init__(self, statement, netlist):
        self.items = statement
        self.at = 0
        self.netlist = netlist

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected is not None and token[1] != expected):
            raise TraceError(f"cannot read the netlist near '{' '.join(t[1] for t in self.items[:12])}'")
        self.at += 1
        return token[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self):
        """Net keys of one connection, most significant first, with None for a constant bit."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.bits()
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        if kind == "number":
            self.take()
            width = re.match(r"(\d*)'", value)
            return [None] * int(width.group(1) or 1) if width else [None]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{name}[{index}]"]
        width = self.netlist.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path, cells):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    for word in re.findall(r"\\\S+", text):
        netlist.spelling.setdefault(word, word + " ")

    for statement in statements(text):
        reader = Reader(statement, netlist)
        head = reader.peek()[1]
        if head == "module":
            if netlist.module is not None:
                raise TraceError("more than one module: the netlist is not flat")
            reader.take()
            netlist.module = reader.take()
        elif head == "endmodule":
            continue
        elif head in DIRECTIONS or head == "wire":
            reader.take()
            while reader.peek()[1] in ("wire", "logic", "reg", "signed"):
                reader.take()
            width = reader.range()
            while reader.peek()[1] not in (";", None):
                name = reader.take()
                if name == ",":
                    continue
                if width:
                    netlist.widths[name] = width
                if head in DIRECTIONS:
                    for key in Reader([("name", name)], netlist).bits():
                        netlist.ports[key] = head
        elif head == "assign":
            reader.take()
            target = reader.bits()
            reader.take("=")
            source = reader.bits()
            if reader.peek()[1] != ";" or len(target) != len(source):
                raise TraceError(f"cannot follow the assignment '{' '.join(t[1] for t in statement)}'")
            for left, right in zip(target, source):
                if right is None:
                    netlist.constants.add(left)
                else:
                    netlist.aliases.setdefault(right, []).append(left)
                    netlist.drivers.setdefault(left, []).append(("assign", right))
        elif head is not None:
            master = reader.take()
            if reader.peek()[1] == "#":
                raise TraceError(f"parameters on an instance of {master}")
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek()[1] != ")":
                if reader.peek()[1] == ",":
                    reader.take()
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.bits()
                reader.take(")")
            reader.take(")")
            netlist.instances[name] = (master, pins)
            cell = cells.get(master)
            for pin, bits in pins.items():
                connections = netlist.drivers if cell is not None and pin in cell.outputs else netlist.loads
                for key in bits:
                    if key is not None:
                        connections.setdefault(key, []).append((name, pin))
    if netlist.module is None:
        raise TraceError(f"no module in {path}")
    return netlist


def constant(netlist, cells, net, seen=()):
    """True when a net is driven by tie cells or literal constants alone."""
    if net in netlist.constants:
        return True
    if net in netlist.ports or net in seen:
        return False
    drivers = netlist.drivers.get(net, [])
    for instance, pin in drivers:
        if instance == "assign":
            if not constant(netlist, cells, pin, seen + (net,)):
                return False
            continue
        cell = cells.get(netlist.instances[instance][0])
        if cell is None or cell.inputs or not cell.outputs:
            return False
    return bool(drivers)


def spare(netlist, cells, name):
    """A flop whose inputs are all tied to constants and whose outputs reach nothing, whatever its name."""
    master, pins = netlist.instances[name]
    cell = cells[master]
    for pin in cell.inputs:
        bits = pins.get(pin)
        if not bits or not all(bit is None or constant(netlist, cells, bit) for bit in bits):
            return False
    for pin in cell.outputs:
        for bit in pins.get(pin, []):
            if bit is not None and (netlist.loads.get(bit) or bit in netlist.ports or bit in netlist.aliases):
                return False
    return True


def output_net(netlist, instance, pin):
    bits = netlist.instances[instance][1].get(pin, [])
    return bits[0] if len(bits) == 1 else None


def next_stops(netlist, cells, start, scan_out):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
    stops = []
    pending = [(start, False, 0, 0)]
    visited = set()
    while pending:
        net, inverted, buffers, inverters = pending.pop()
        if net in visited:
            raise TraceError(f"loop through buffers and inverters at net {net}")
        visited.add(net)
        if netlist.ports.get(net) == "output" and net.startswith(scan_out + "["):
            stops.append(("port", net, inverted, buffers, inverters))
        for alias in netlist.aliases.get(net, []):
            pending.append((alias, inverted, buffers, inverters))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.instances[instance][0]
            cell = cells.get(master)
            if cell is None:
                raise TraceError(f"net {net} feeds {instance}, whose cell {master} is not known")
            if pin not in cell.inputs:
                raise TraceError(f"{instance} ({master}) has no input pin {pin}")
            if cell.scan_output and pin == "SI":
                stops.append(("flop", instance, inverted, buffers, inverters))
            elif cell.follow and pin == cell.follow[0]:
                following = output_net(netlist, instance, cell.follow[1])
                if following is not None:
                    inverts = cell.follow[2]
                    pending.append((following, inverted ^ inverts, buffers + (not inverts), inverters + inverts))
            elif len(cell.inputs) == 1 and cell.outputs and not cell.follow:
                raise TraceError(f"net {net} feeds {instance}, a single-input cell {master} of unknown function")
    return stops


def trace(netlist, cells, chain, scan_in, scan_out, owner):
    start = f"{scan_in}[{chain}]"
    end = f"{scan_out}[{chain}]"
    if netlist.ports.get(start) != "input":
        raise TraceError(f"chain {chain}: no input port {start}")
    if netlist.ports.get(end) != "output":
        raise TraceError(f"chain {chain}: no output port {end}")

    net = start
    inverted = False
    flops = []
    buffers = inverters = 0
    while True:
        stops = next_stops(netlist, cells, net, scan_out)
        if not stops:
            where = f"after {flops[-1]}" if flops else f"at {start}"
            raise TraceError(f"chain {chain}: stops {where}, net {net} reaches no scan input and no scan output")
        if len(stops) > 1:
            names = ", ".join(stop[1] for stop in stops[:4])
            raise TraceError(f"chain {chain}: net {net} reaches {len(stops)} scan inputs or outputs ({names})")
        kind, name, polarity, more_buffers, more_inverters = stops[0]
        inverted ^= polarity
        buffers += more_buffers
        inverters += more_inverters
        if kind == "port":
            if name != end:
                raise TraceError(f"chain {chain}: reaches {name}, not {end}")
            return flops, inverted, buffers, inverters
        if name in owner:
            raise TraceError(f"chain {chain}: comes back to {name}, already on chain {owner[name]}")
        owner[name] = chain
        flops.append(name)
        master, pins = netlist.instances[name]
        pin, inverts = cells[master].scan_output
        net = output_net(netlist, name, pin)
        inverted ^= inverts
        if net is None:
            raise TraceError(f"chain {chain}: {pin} of {name} is not connected")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell in the netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--order", help="write every chain's flops in shift order, with their scan input nets")
    args = parser.parse_args()

    try:
        cells = read_models(args.models)
        netlist = read_netlist(args.netlist, cells)
        unknown = sorted({master for master, _ in netlist.instances.values()} - set(cells))
        if unknown:
            print(f"note: no model of {', '.join(unknown)}; a chain through these cells cannot be followed",
                  file=sys.stderr)

        owner = {}
        chains = [trace(netlist, cells, chain, args.scan_in, args.scan_out, owner) for chain in range(args.chains)]

        scan_flops = [name for name, (master, _) in netlist.instances.items()
                      if master in cells and cells[master].scan_output]
        off = [name for name in scan_flops if name not in owner]
        spares = {name for name in off if spare(netlist, cells, name)}
        missed = [name for name in off if name not in spares]
        if missed:
            raise TraceError(f"{len(missed)} scan flops are on no chain, the first {missed[0]}")
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL {args.netlist}: {error}", file=sys.stderr)
        return 1

    if args.order:
        with open(args.order, "w") as handle:
            handle.write("chain\tposition\tflop\tscan_input_net\n")
            for chain, (flops, *_) in enumerate(chains):
                for position, name in enumerate(flops):
                    net = netlist.instances[name][1]["SI"][0]
                    handle.write(f"{chain}\t{position}\t{name}\t{netlist.spelling.get(net, net)}\n")

    for chain, (flops, inverted, *_) in enumerate(chains):
        print(f"+length{chain}={len(flops)} +inverted{chain}={int(inverted)}")
    buffers = sum(chain[2] for chain in chains)
    inverters = sum(chain[3] for chain in chains)
    print(f"scan_chains: {len(chains)} chains, {len(owner)} scan flops, {buffers} buffers and {inverters} inverters "
          f"between them, {len(spares)} spare flip-flops off the chains", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
