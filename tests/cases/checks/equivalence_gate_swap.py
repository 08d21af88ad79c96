#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equivalence_gate_swap.py
# Netlist copy with one next-state gate's function changed
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

# Each kind becomes one with the same pins and another function; the
# longer prefixes come first, so AOI is not read as AO.
SWAPS = [
    ("NAND", "NOR"), ("NOR", "NAND"), ("XNOR", "XOR"), ("XOR", "XNOR"),
    ("AOI", "OAI"), ("OAI", "AOI"), ("AND", "OR"), ("OR", "AND"),
    ("AO", "OA"), ("OA", "AO"), ("INV", "BUF"), ("BUF", "INV"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="u_egress.out_valid",
                        help="start of the register's instance name")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # data net of the register
    instances = list(INSTANCE.finditer(text))
    data_net = None
    for instance in instances:
        name = instance.group(2).lstrip("\\").strip()
        if name.startswith(arguments.register):
            pins = dict(PIN.findall(instance.group(3)))
            data_net = pins.get("D", "").strip()
            break
    if not data_net:
        sys.exit(f"equivalence_gate_swap: no register {arguments.register} with a D pin")

    # the gate that drives it, under another function
    for instance in instances:
        pins = dict(PIN.findall(instance.group(3)))
        if pins.get("Y", "").strip() != data_net:
            continue
        cell = instance.group(1)
        for old, new in SWAPS:
            if re.match(old + r"[0-9x]", cell):
                swapped = new + cell[len(old):]
                start = instance.start(1)
                with open(arguments.output, "w") as handle:
                    handle.write(text[:start] + swapped + text[instance.end(1):])
                print(f"equivalence_gate_swap: {instance.group(2).strip()} {cell} -> {swapped}, "
                      f"driving {arguments.register} D")
                return
        sys.exit(f"equivalence_gate_swap: no swap for {cell}")
    sys.exit(f"equivalence_gate_swap: nothing drives net {data_net}")


if __name__ == "__main__":
    main()
