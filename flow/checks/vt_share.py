#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py
# SLVT share of standard cells in a netlist or DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ASAP7 cell names end in the threshold flavour
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)\b")

# Physical-only cells carry no logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def count_cells(path):
    counts = {"SL": 0, "L": 0, "R": 0}
    with open(path) as handle:
        for line in handle:
            for master in re.findall(r"\b(\w+_ASAP7_75t_(?:SL|L|R))\b", line):
                if PHYSICAL.match(master):
                    continue
                counts[FLAVOUR.search(master).group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--max-pct", type=float, default=35.0)
    arguments = parser.parse_args()

    counts = count_cells(arguments.design)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL no ASAP7 standard cells found in {arguments.design}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"vt_share: cells {total}  SLVT {counts['SL']}  LVT {counts['L']}  RVT {counts['R']}")
    print(f"vt_share: SLVT {share:.1f}% (limit {arguments.max_pct:.1f}%)")
    if share > arguments.max_pct:
        print("vt_share: FAIL")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
