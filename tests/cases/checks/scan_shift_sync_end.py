#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift_sync_end.py
# Netlist copy with a top chain ending on a synchronizer
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=170)
    parser.add_argument("--flop", default="u_core_reset.u_sync.stage1",
                        help="start of the synchronizer flop's instance name")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    instances = list(INSTANCE.finditer(text))

    # output net of the synchronizer's first stage
    flop_net = None
    for instance in instances:
        if instance.group(2).lstrip("\\").startswith(arguments.flop):
            flop_net = dict(PIN.findall(instance.group(3))).get("QN", "").strip()
            break
    if not flop_net:
        sys.exit(f"scan_shift_sync_end: no flop {arguments.flop} with a QN pin")

    # the buffer that drives the scan_out port, fed from that flop
    port = f"scan_out[{arguments.chain}]"
    for instance in instances:
        pins = dict(PIN.findall(instance.group(3)))
        if pins.get("Y", "").strip() != port or "A" not in pins:
            continue
        body = re.sub(r"\.A\([^()]*\)", lambda match: f".A({flop_net})", instance.group(3), count=1)
        with open(arguments.output, "w") as handle:
            handle.write(text[:instance.start(3)] + body + text[instance.end(3):])
        print(f"scan_shift_sync_end: {instance.group(2).strip()} drives {port} from {arguments.flop} ({flop_net})")
        return
    sys.exit(f"scan_shift_sync_end: no buffer drives {port}")


if __name__ == "__main__":
    main()
