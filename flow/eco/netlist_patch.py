#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_patch.py
# Cells of a new unit, as a patch for a routed database
# ----------------------------------------------------------------------
"""Reads a synthesized structural netlist, flattens it with the layout
database's instance names, and writes as Tcl the cells of one unit kept
whole by synthesis, together with the combinational cells between the
unit's inputs and the registers, ports or tie cells that drive them."""

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------
# Cell classes of the kit
# ----------------------------------------------------------------------

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# ----------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []


def parse(path):
    stream = list(tokens(open(path).read()))
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        position += 1
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected!r}, found {token!r} at token {position}")
        return token

    def peek():
        return stream[position]

    def width():
        if peek() != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return (high, low)

    def expression():
        # list of bits: ("net", name) or ("const", value)
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if take() == "}":
                    return bits
        token = take()
        constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
        if constant:
            size = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""),
                        {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            return [("const", (value >> bit) & 1) for bit in reversed(range(size))]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [("net", f"{token}[{bit}]") for bit in range(high, low + step, step)]
            take("]")
            return [("net", f"{token}[{high}]")]
        return [("net", token)]

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.ports.append(token)
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                bits = width()
                while True:
                    name = take()
                    module.widths[name] = bits
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                raise SyntaxError(f"{path}: assign statements are not expected in {module.name}")
            else:
                cell = keyword
                if peek() == "#":
                    raise SyntaxError(f"{path}: parameters are not expected on {cell}")
                name = take()
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    pins[pin] = expression() if peek() != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
    return modules


def bits_of(module, name):
    bounds = module.widths.get(name)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

# ----------------------------------------------------------------------
# Flattening with the database's names
# ----------------------------------------------------------------------


class Flat:
    def __init__(self):
        self.parent = {}
        self.cells = {}        # flat name -> (master, {pin: net id or ("const", v)})
        self.ports = {}        # top port bit -> net id
        self.port_dirs = {}

    def find(self, net):
        while self.parent.setdefault(net, net) != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    flat = Flat()

    def walk(module, prefix, bindings):
        def net(bit):
            kind, value = bit
            if kind == "const":
                return ("const", value)
            return bindings.get(value, prefix + value)

        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(bits_of(child, pin), bits):
                        parent_net = net(bit)
                        local = f"{prefix}{name}/{port_bit}"
                        if isinstance(parent_net, tuple):
                            child_bindings[port_bit] = parent_net
                        else:
                            flat.union(parent_net, local)
                            child_bindings[port_bit] = local
                walk(child, f"{prefix}{name}/", child_bindings)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = net(bits[0])
                    for index, bit in enumerate(bits if len(bits) > 1 else []):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = net(bit)
                flat.cells[prefix + name] = (cell, connections)

    root = modules[top]
    for port in root.ports:
        for bit in bits_of(root, port):
            flat.ports[bit] = bit
            flat.port_dirs[bit] = root.directions[port]
    walk(root, "", {})
    return flat

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--unit", required=True, help="flat instance path of the unit, e.g. u_regs/u_mac_stats")
    parser.add_argument("--clock", required=True, help="top port of the clock")
    parser.add_argument("--outputs", required=True, help="output port of the unit that the patch reads, e.g. read_value")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = parse(args.netlist)
    flat = flatten(modules, args.top)

    drivers = {}
    readers = defaultdict(list)
    for name, (master, connections) in flat.cells.items():
        for pin, net in connections.items():
            if isinstance(net, tuple):
                continue
            net = flat.find(net)
            if not STANDARD_CELL.search(master):
                readers[net].append((name, pin))
            elif pin in OUTPUT_PINS:
                if net in drivers:
                    raise SystemExit(f"net {net}: driven by {drivers[net]} and {name}/{pin}")
                drivers[net] = (name, pin)
            else:
                readers[net].append((name, pin))
    port_nets = {flat.find(net): port for port, net in flat.ports.items()}
    clock = flat.find(flat.ports[args.clock])

    prefix = args.unit + "/"
    unit = sorted(name for name in flat.cells if name.startswith(prefix))
    if not unit:
        raise SystemExit(f"no cell under {prefix}")

    # Combinational cells between the unit's inputs and their sources
    copied = set(unit)
    boundary = {}
    pending = [net for name in unit for pin, net in flat.cells[name][1].items()
               if pin not in OUTPUT_PINS and not isinstance(net, tuple)]
    while pending:
        net = flat.find(pending.pop())
        if net in boundary or net == clock:
            continue
        driver = drivers.get(net)
        if driver and driver[0] in copied:
            continue
        if net in port_nets:
            boundary[net] = ("port", port_nets[net])
            continue
        if driver is None:
            blocks = [reader for reader in readers[net] if not STANDARD_CELL.search(flat.cells[reader[0]][0])]
            if len(blocks) != 1:
                raise SystemExit(f"net {net} read by the unit has no driver")
            boundary[net] = ("pin", *blocks[0])
            continue
        name, pin = driver
        master = flat.cells[name][0]
        if TIE.match(master):
            boundary[net] = ("const", 1 if master.startswith("TIEHI") else 0)
            continue
        if SEQUENTIAL.match(master) or not STANDARD_CELL.search(master):
            boundary[net] = ("pin", name, pin)
            continue
        copied.add(name)
        pending += [source for input_pin, source in flat.cells[name][1].items()
                    if input_pin not in OUTPUT_PINS and not isinstance(source, tuple)]

    # The unit's outputs that the patch reads
    outputs = {}
    unit_module = None
    for module in modules.values():
        for cell, name, _ in module.instances:
            if name == args.unit.split("/")[-1] and cell in modules:
                unit_module = modules[cell]
    if unit_module is None:
        raise SystemExit(f"no module instance {args.unit}")
    for port_bit in bits_of(unit_module, args.outputs):
        outputs[port_bit] = flat.find(f"{args.unit}/{port_bit}")

    # Internal nets get names of their own
    local = {}

    def net_ref(net):
        if isinstance(net, tuple):
            return ["const", str(net[1])]
        net = flat.find(net)
        if net == clock:
            return ["clock"]
        if net in boundary:
            kind = boundary[net]
            if kind[0] == "const":
                return ["const", str(kind[1])]
            return list(kind)
        if net not in local:
            local[net] = f"eco_net_{len(local)}"
        return ["net", local[net]]

    lines = ["# Generated by flow/eco/netlist_patch.py from " + args.netlist, ""]
    names = {}
    lines.append("set ::eco_cells {")
    for index, name in enumerate(sorted(copied)):
        new_name = name if name in unit else f"{args.unit}_cone_{index}"
        names[name] = new_name
        master, connections = flat.cells[name]
        pins = " ".join(tcl_word(pin + " " + " ".join(tcl_word(word) for word in net_ref(net)))
                        for pin, net in sorted(connections.items()))
        lines.append(f"  {{{tcl_word(new_name)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set ::eco_outputs {")
    for port_bit, net in outputs.items():
        lines.append(f"  {tcl_word(port_bit)} {{{' '.join(tcl_word(w) for w in net_ref(net))}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    registers = sum(1 for name in copied if SEQUENTIAL.match(flat.cells[name][0]))
    print(f"netlist patch: {len(unit)} cells of {args.unit}, {len(copied) - len(unit)} cells of its input cones, "
          f"{registers} sequential, {len(boundary)} inputs, {len(outputs)} outputs, {len(local)} new nets")
    for net, kind in sorted(boundary.items()):
        print("  input", net, "from", " ".join(str(word) for word in kind))


if __name__ == "__main__":
    sys.exit(main())
