#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Inputs and verdict of the scan shift simulation
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# The platform ships RVT models only; LVT and SLVT cells behave alike.
FLAVOURS = ["L", "SL"]
RVT_NAME = re.compile(r"_ASAP7_75t_R\b")

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL)$")
MODULE = re.compile(r"^module\s+(\w+)(.*?)^endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|\w+)\s*\(", re.MULTILINE)
PORT = r"^\s*{direction}\s+\[(\d+):0\]\s+{name}\s*;"

# chain tracing in the routed netlist
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CELL_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
ASSIGNMENT = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.MULTILINE)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.MULTILINE)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# Inverters may pass a chain too, in pairs after repair; the simulation
# finds an odd count by the chain's polarity.
PASS_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_(?:R|L|SL)$")

CHAIN_LINE = re.compile(r"^scan_shift: chain (\d+) (?:length (\d+) )?.*\b(PASS|FAIL)\b")
VERDICT = re.compile(r"^SCAN SHIFT (PASS|FAIL)")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

def port_width(text, direction, name):
    match = re.search(PORT.format(direction=direction, name=name), text, re.MULTILINE)
    if not match:
        fail(f"the netlist has no {direction} bus {name}")
    return int(match.group(1)) + 1


# Scan flops below a module, hardened blocks counted once an instance.
# Spare flops (instances named spare_*) stand outside the chains by
# design and are counted apart; one that a chain held would then show as
# a flop too many.
SPARE_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL))\s+(spare_\w+)\s*\(", re.MULTILINE)


def scan_flops(modules, name, taken=()):
    total = 0
    for cell in INSTANCE.findall(modules[name]):
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += scan_flops(modules, cell)
    return total - len(spare_flops(modules[name], taken))


# A spare flop that a change in metal has taken into the logic (--taken)
# is a chain flop like any other.
def spare_flops(text, taken=()):
    return [name for master, name in SPARE_FLOP.findall(text) if name not in taken]


def prepare(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(MODULE.findall(handle.read()))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    # chains and scan flops of the netlist
    chains = port_width(modules[arguments.top], "input", "scan_in")
    if port_width(modules[arguments.top], "output", "scan_out") != chains:
        fail("scan_in and scan_out differ in width")
    missing = [name for name in arguments.taken
               if name not in [found for master, found in SPARE_FLOP.findall(modules[arguments.top])]]
    if missing:
        fail(f"no spare flop {missing[0]} in {arguments.top}")
    flops = scan_flops(modules, arguments.top, arguments.taken)
    if flops == 0:
        fail(f"no scan flops below {arguments.top}")
    spares = len(spare_flops(modules[arguments.top], arguments.taken))
    if spares:
        print(f"scan_shift: {spares} spare scan flops outside the chains")
    if arguments.taken:
        print(f"scan_shift: {len(arguments.taken)} spare scan flops taken into the logic and chained")

    # run-time copies of the cell models under the other flavours
    models = sorted(
        os.path.join(arguments.cells, name)
        for name in os.listdir(arguments.cells)
        if name.startswith("asap7sc7p5t_") and name.endswith(".v")
    )
    if not models:
        fail(f"no cell models in {arguments.cells}")
    files = list(models) + [os.path.join(arguments.cells, "empty.v")]
    for flavour in FLAVOURS:
        for model in models:
            with open(model) as handle:
                renamed = RVT_NAME.sub(f"_ASAP7_75t_{flavour}", handle.read())
            copy = os.path.join(arguments.out, os.path.basename(model).replace("_RVT_", f"_{flavour}VT_"))
            with open(copy, "w") as handle:
                handle.write(renamed)
            files.append(copy)
    files += arguments.models + arguments.netlist + [arguments.bench]

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write(f"{chains}\n")
    with open(os.path.join(arguments.out, "scan_flops.txt"), "w") as handle:
        handle.write(f"{flops}\n")
    print(f"scan_shift: {chains} chains, {flops} scan flops below {arguments.top}")


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def verdict(arguments):
    if not os.path.exists(arguments.log):
        fail(f"no simulation log {arguments.log}")
    chains = {}
    overall = None
    with open(arguments.log) as handle:
        for line in handle:
            line = line.strip()
            match = CHAIN_LINE.match(line)
            if match:
                print(line)
                chains[int(match.group(1))] = match.group(3)
                continue
            if line.startswith("scan_shift: total"):
                print(line)
            match = VERDICT.match(line)
            if match:
                overall = match.group(1)
                print(line)

    # a run that stopped early has missing lines, and fails
    missing = [chain for chain in range(arguments.chains) if chain not in chains]
    if missing:
        fail(f"no result for chains {missing}")
    if overall is None:
        fail("the simulation gave no verdict")
    failed = [chain for chain, result in sorted(chains.items()) if result != "PASS"]
    if failed:
        fail(f"chains {failed} failed")
    if overall != "PASS":
        fail("the chains do not hold every scan flop")


# ----------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------

def bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [part.strip() for part in value.strip("{}").split(",")]
    return [value]


def port_directions(text):
    directions = {}
    for direction, high, low, name in DECLARATION.findall(text):
        if high:
            for index in range(int(low), int(high) + 1):
                directions[f"{name}[{index}]"] = direction
        else:
            directions[name] = direction
    return directions


# Driver of every net, and the pins of every instance by bit
def connections(modules, top):
    blocks = {name: port_directions(text) for name, text in modules.items() if name != top}
    drivers = {}
    instances = {}
    for cell, name, body in CELL_INSTANCE.findall(modules[top]):
        name = name.strip().lstrip("\\")
        pins = {}
        for pin, value in PIN_CONNECTION.findall(body):
            nets = bits(value)
            if len(nets) == 1:
                pins[pin] = nets[0]
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if cell in blocks:
                output = blocks[cell].get(pin) == "output"
            else:
                output = pin in CELL_OUTPUTS
            if output and net:
                drivers[net] = (name, pin)
    for target, source in ASSIGNMENT.findall(modules[top]):
        drivers[target] = (None, source)
    return drivers, instances


# Walk back from scan_out[chain] to the scan_in port that feeds it. The
# flops are listed from scan_out back, so the chain's last flop comes first.
def trace_chain(chain, drivers, instances, limit):
    net = f"scan_out[{chain}]"
    flops = []
    blocks = []
    while len(flops) <= limit:
        if net.startswith("scan_in["):
            return net, flops, blocks, None
        if net not in drivers:
            return None, flops, blocks, f"net {net} has no driver"
        name, pin = drivers[net]
        if name is None:
            net = pin
            continue
        cell, pins = instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif PASS_CELL.match(cell) and pin == "Y":
            net = pins.get("A", "")
        elif pin.startswith("scan_out["):
            blocks.append(f"{name} {pin}")
            net = pins.get(pin.replace("scan_out", "scan_in"), "")
        else:
            return None, flops, blocks, f"{name} ({cell}) pin {pin} drives the chain"
    return None, flops, blocks, f"more than {limit} flops"


def trace(arguments):
    modules = {}
    for path in arguments.netlist:
        with open(path) as handle:
            modules.update(MODULE.findall(handle.read()))
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
    chains = port_width(modules[arguments.top], "output", "scan_out")
    drivers, instances = connections(modules, arguments.top)
    first_stage = re.compile(arguments.first_stage)

    failures = 0
    for chain in range(chains):
        source, flops, blocks, lost = trace_chain(chain, drivers, instances, arguments.limit)
        faults = [lost] if lost else []
        if flops and first_stage.search(flops[0]):
            faults.append(f"ends on the synchronizer first stage {flops[0]}")
        if not lost and source != f"scan_in[{chain}]":
            faults.append(f"fed from {source}")

        if faults:
            failures += 1
            print(f"scan_trace: chain {chain} FAIL {'; '.join(faults)}")
        elif blocks:
            print(f"scan_trace: chain {chain} through {', '.join(blocks)} PASS")
        elif flops:
            print(f"scan_trace: chain {chain} length {len(flops)} starts {flops[-1]} ends {flops[0]} PASS")
        else:
            failures += 1
            print(f"scan_trace: chain {chain} FAIL no flop between the ports")
    if failures:
        fail(f"{failures} of {chains} chains traced with faults")
    print(f"scan_trace: PASS {chains} chains traced")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("prepare", help="file list, chain and flop counts")
    inputs.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    inputs.add_argument("--top", required=True)
    inputs.add_argument("--cells", required=True, help="folder of the platform's cell models")
    inputs.add_argument("--bench", required=True)
    inputs.add_argument("--models", nargs="*", default=[], help="macro models")
    inputs.add_argument("--out", required=True)
    inputs.add_argument("--taken", nargs="*", default=[], help="spare flops that a change in metal chained")

    result = commands.add_parser("verdict", help="check the simulation log")
    result.add_argument("--log", required=True)
    result.add_argument("--chains", type=int, required=True)

    ends = commands.add_parser("trace", help="where each chain starts and ends")
    ends.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    ends.add_argument("--top", required=True)
    ends.add_argument("--limit", type=int, default=1000, help="flops after which a chain counts as lost")
    ends.add_argument("--first-stage", default=r"\.stage1\b",
                      help="instance names of synchronizer first stages")

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    elif arguments.command == "trace":
        trace(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
