#!/usr/bin/env python3
# ----------------------------------------------------------------------
# report_figures.py
# Figures of sign-off, scan and bench runs for the reports
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([0-9.]+)\s*%\s*\(at most ([0-9.]+)\)(.*)$")
CHAIN = re.compile(r"^scan_shift: chain (\d+) length (\d+) (\S+) (PASS|FAIL)")
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$")


class Unreadable(Exception):
    pass


def named(entries):
    return [entry.split("=", 1) for entry in entries]


# ----------------------------------------------------------------------
# Static drop of each level against its share
# ----------------------------------------------------------------------

def drops(entries):
    failures = 0
    for design, path in named(entries):
        report = json.load(open(path))
        check = report["checks"].get("ir")
        if not check or not check.get("items"):
            raise Unreadable(f"{path} has no ir items")
        found = 0
        for item in check["items"]:
            if not item["name"].startswith("drop/"):
                continue
            match = DROP.match(item["text"])
            if not match:
                raise Unreadable(f"{path}: unreadable ir item {item['name']}: {item['text']}")
            drop, share, where = float(match[1]), float(match[2]), match[3].strip(", ")
            verdict = "PASS" if drop <= share else "FAIL"
            failures += verdict == "FAIL"
            found += 1
            print(f"ir_share: {design:10s} {item['name'][5:]:5s} {drop:.3f}% against its share of "
                  f"{share:.1f}% {verdict} ({where})")
        if not found:
            raise Unreadable(f"{path} has no drop items")
    return failures


# ----------------------------------------------------------------------
# Scan chains and their shift
# ----------------------------------------------------------------------

def chains(entries):
    failures = 0
    for design, path in named(entries):
        lengths = []
        verdict = None
        for line in open(path):
            match = CHAIN.match(line)
            if match:
                lengths.append(int(match[2]))
                failures += match[4] == "FAIL"
            if line.startswith("SCAN SHIFT"):
                verdict = line.strip()
        if not lengths or verdict is None:
            raise Unreadable(f"{path} has no chain lines or no verdict")
        failures += "PASS" not in verdict
        print(f"scan: {design:10s} {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops; {verdict}")
    return failures


# ----------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------

def figures(entries, names):
    for design, path in named(entries):
        found = {}
        for line in open(path):
            match = FIGURE.match(line.strip())
            if match:
                found[match[1]] = match[2]
        missing = [name for name in names if name not in found]
        if missing:
            raise Unreadable(f"{path} has no FIGURE {' '.join(missing)}")
        for name in names:
            print(f"bench: {design:10s} {name} {found[name]} ({path})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["drops", "chains", "figures"])
    parser.add_argument("inputs", nargs="+", help="design=file")
    parser.add_argument("--names", nargs="*", default=["mac_gbps", "mac1_gbps"], help="bench figures")
    arguments = parser.parse_args()
    try:
        if arguments.kind == "drops":
            failures = drops(arguments.inputs)
        elif arguments.kind == "chains":
            failures = chains(arguments.inputs)
        else:
            failures = figures(arguments.inputs, arguments.names)
    except (OSError, KeyError, ValueError, Unreadable) as error:
        print(f"report_figures: FAIL {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
