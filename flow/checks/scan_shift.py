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


# Scan flops below a module, hardened blocks counted once an instance
def scan_flops(modules, name):
    total = 0
    for cell in INSTANCE.findall(modules[name]):
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += scan_flops(modules, cell)
    return total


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
    flops = scan_flops(modules, arguments.top)
    if flops == 0:
        fail(f"no scan flops below {arguments.top}")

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

    result = commands.add_parser("verdict", help="check the simulation log")
    result.add_argument("--log", required=True)
    result.add_argument("--chains", type=int, required=True)

    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        verdict(arguments)


if __name__ == "__main__":
    main()
