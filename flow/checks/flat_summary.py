#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_summary.py
# Verdict of the flat timing runs
# ----------------------------------------------------------------------

import sys


def main():
    failures = 0
    if len(sys.argv) < 2:
        print("flat_summary: FAIL no summary given")
        return 1
    for path in sys.argv[1:]:
        with open(path) as handle:
            lines = [line for line in handle if not line.startswith("#")]
        fields = " ".join(lines).split()
        if len(fields) != 5:
            print(f"flat_summary: FAIL unreadable summary {path}")
            failures += 1
            continue
        mode, corner, kind, worst, total = fields
        worst = float(worst)
        total = float(total)
        verdict = "PASS" if worst >= 0.0 else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"flat_summary: {mode:5s} {corner} {kind:5s} worst {worst:8.1f} ps  total {total:10.1f} ps  {verdict}")
    print("FLAT TIMING " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
