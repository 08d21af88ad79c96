#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_readme.py
# README of the hand-off folder: files, makers and checks
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

# file name pattern, what made it, how it is checked
FILES = [
    (r"(frag_slice|frag_top)\.gds$",
     "GDS of the routed {0} with the cells' layouts merged{1} (the flow's GDS step)", "gds"),
    (r"(frag_slice)\.lef$",
     "abstract of the routed slice, M1 to M5 blocked, M6 blocked except the bands open to the top "
     "(flow/scripts/slice_abstract.tcl)", "lef"),
    (r"(frag_top)\.lef$",
     "abstract of the routed top, M1 to M7 blocked, the M8 and M9 straps as ports of VDD, VSS and VDDA, "
     "the bump pins as ports of class BUMP (flow/scripts/top_abstract.tcl)", "lef"),
    (r"(frag_slice)_(ss|tt|ff)\.lib$",
     "Liberty view of the routed {0} at {1}, one session a corner, extracted parasitics, func SDC without "
     "set_driving_cell and case analysis, so that one view serves both modes of its one clock "
     "(flow/scripts/timing_view.tcl)", "liberty"),
    (r"(frag_top)_(func|shift)_(ss|tt|ff)\.lib$",
     "Liberty view of the routed {0} in the {2} mode at {1}, one session a mode and corner, extracted "
     "parasitics, the mode's SDC without set_driving_cell (flow/scripts/timing_view.tcl)", "liberty"),
    (r"(frag_slice|frag_top)\.v$", "final netlist of the routed {0} (the flow's 6_final.v)", "netlist"),
    (r"(frag_slice|frag_top)\.spef$",
     "parasitics of the routed {0} from the flow's extraction (the flow's 6_final.spef), one set for every "
     "corner", "spef"),
    (r"(frag_slice|frag_top)_(func|shift)\.sdc$",
     "constraints of the {1} mode of {0}, copied from constraints/; their port delays count from the mean "
     "clock arrival through the sign-off's SDC helper (at_mean_arrival), so a timer without it reads the "
     "budget files", "constraints"),
    (r"(frag_slice|frag_top)_budgets_(func|shift)_(ss|ff)\.sdc$",
     "port budgets of {0} in the {1} mode at {2}: clocks, their mean arrival at the registers as latency, "
     "uncertainty, port delays, drivers, loads and port exceptions (flow/scripts/handoff_budgets.tcl and "
     "handoff_budgets.py from the mode's SDC on the routed database)", "budgets"),
    (r"droop_temp_sensor\.lef$",
     "sensor abstract, 30 x 45 um, signal pins on the north edge, VDDA and VSS on M8, written by the project "
     "from the data sheet", "sensor"),
    (r"droop_temp_sensor_(ss|tt|ff)\.lib$",
     "sensor Liberty at {0}, written by the project from the data sheet", "sensor_lib"),
    (r"droop_temp_sensor_model\.sv$", "sensor behavioural model, written by the project from the data sheet", "sensor"),
    (r"droop_temp_sensor_pkg\.sv$", "package of the sensor model, written by the project", "sensor"),
    (r"droop_temp_sensor_stub\.sv$", "sensor ports-only stub, written by the project", "sensor"),
    (r"flat/(func|shift)_(SS|FF)_(summary|worst|paths|skew|latency)\.txt$",
     "flat timing of both levels, {0} mode at {1}, {2} (flow/scripts/flat_timing.tcl, make flat-timing)", "flat"),
    (r"checks/(.+)\.txt$", "report of the hand-off check {0} (make handoff-check)", "report"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_result(folder, name, pattern=None):
    """Verdict of a hand-off check with its summary line, or the line matching a pattern."""
    path = os.path.join(folder, "checks", f"{name}.txt")
    if not os.path.exists(path):
        return f"NOT RUN (no checks/{name}.txt)"
    lines = [line.strip() for line in open(path) if line.strip()]
    verdict = next((line for line in reversed(lines) if re.search(r"\b(PASS|FAIL)$", line)), None)
    if verdict is None:
        return f"FAIL (checks/{name}.txt has no verdict)"
    summary = next((line.split(": ", 1)[1] for line in lines
                    if ": " in line and (re.search(pattern, line) if pattern else "FAIL" not in line)), "")
    return f"{verdict}: {' '.join(summary.split())} (checks/{name}.txt)"


def signoff_result(report, digest, checks):
    """Status of sign-off checks in a report whose inputs hold the digest."""
    if report is None:
        return None
    if digest not in report["inputs"].values():
        return None
    words = []
    for check in checks:
        if check in report.get("not_run", []) or check not in report["checks"]:
            words.append(f"{check} not run")
            continue
        status = report["checks"][check]["status"]
        failing = [item["name"] for item in report["checks"][check].get("items", []) if item["status"] != "pass"]
        words.append(f"{check} {status}" + (f" ({', '.join(failing[:4])})" if failing else ""))
    return "sign-off " + ", ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="design=report.json")
    parser.add_argument("--layout", action="append", default=[], help="design=final DEF")
    arguments = parser.parse_args()
    folder = arguments.handoff

    reports = {}
    for entry in arguments.signoff:
        design, path = entry.split("=", 1)
        try:
            reports[design] = (path, json.load(open(path)))
        except (OSError, ValueError):
            reports[design] = (path, None)
    layouts = dict(entry.split("=", 1) for entry in arguments.layout)

    names = sorted((os.path.relpath(os.path.join(root, name), folder)
                    for root, _, files in os.walk(folder) for name in files if name != "README.txt"),
                   key=lambda name: (name.count("/"), name.startswith("checks/"), name))
    blocks = []
    unknown = []
    for name in names:
        rule = next(((pattern, text, kind) for pattern, text, kind in FILES if re.match(pattern, name)), None)
        if rule is None:
            unknown.append(name)
            continue
        pattern, text, kind = rule
        groups = re.match(pattern, name).groups()
        digest = sha256(os.path.join(folder, name))
        design = groups[0] if groups and groups[0] in ("frag_slice", "frag_top") else None
        path, report = reports.get(design, (None, None))
        source = f" in {path}" if path else ""

        if kind == "gds":
            made = text.format(design, ", the slices' GDS merged" if design == "frag_top" else "")
            checked = signoff_result(report, digest, ["drc", "lvs"])
            checked = f"{checked}{source}" if checked else "unchecked: no sign-off report holds this file"
        elif kind in ("lef", "liberty"):
            if kind == "lef":
                made = text.format(design)
                check = f"lef-{design}"
            elif len(groups) == 3:
                made = text.format(design, groups[2].upper(), groups[1])
                check = f"liberty-{design}_{groups[1]}-{groups[2]}"
            else:
                made = text.format(design, groups[1].upper())
                check = f"liberty-{design}-{groups[1]}"
            checked = check_result(folder, check)
        elif kind == "netlist":
            made = text.format(design)
            layout = layouts.get(design)
            result = signoff_result(report, sha256(layout), ["equiv"]) if layout and os.path.exists(layout) else None
            if result and "equiv pass" in result:
                checked = f"{result}{source}, on the DEF of the same layout"
            else:
                checked = ("unchecked: no equivalence proof covers this layout's netlist ("
                           + (f"{result}{source}" if result else "no sign-off report holds its DEF") + ")")
        elif kind == "spef":
            made = text.format(design)
            checked = "unchecked: the Liberty views and their check read it; it is not compared with sign-off's own extraction"
        elif kind == "constraints":
            made = text.format(*groups)
            result = signoff_result(report, digest, ["slack"])
            checked = f"source file; {result}{source}" if result else "source file; no sign-off report holds this copy"
        elif kind == "budgets":
            made = text.format(groups[0], groups[1], groups[2].upper())
            checked = "unchecked: generated from the constraints, not read back by a timer"
        elif kind == "sensor_lib":
            made = text.format(groups[0].upper())
            checked = (check_result(folder, f"liberty-droop_temp_sensor-{groups[0]}", "delay")
                       + " against the data sheet: outputs 180 ps after clk, inputs 90 ps setup and 25 ps hold")
        elif kind == "sensor":
            made = text
            checked = "unchecked: no layout or model of the sensor's own is delivered to compare it with"
        elif kind == "flat":
            made = text.format(*groups)
            checked = check_result(folder, "flat", rf"{groups[0]}\s+{groups[1]}\s")
        else:
            made = text.format(*groups)
            checked = "this is a check's own report"
        blocks.append(f"{name}\n  made by  {made}\n  checked  {checked}\n  sha256   {digest[:16]}")

    if unknown:
        print(f"handoff_readme: FAIL files with no description: {' '.join(unknown)}")
        return 1
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"

    header = [
        "mollendo-frag hand-off views",
        "============================",
        "",
        f"Written by make handoff at repository commit {commit} from the final databases",
        "of both levels. Each file below names what made it and whether a check covers it;",
        "a file marked unchecked was not compared with anything. Times are in ps, loads",
        "in fF, lengths in um. The design is not signed off until both levels give",
        "SIGNOFF PASS.",
        "",
    ]
    header += ["The sign-off reports read for the checked column are listed below.", ""]
    for design, (path, report) in sorted(reports.items()):
        if report is None:
            header.append(f"  {design:11s} {path}: missing or unreadable")
        else:
            header.append(f"  {design:11s} {path}: {report.get('verdict', '?')}, "
                          f"{len(report.get('not_run', []))} checks not run")
    header.append("")
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("\n".join(header) + "\n" + "\n\n".join(blocks) + "\n")
    print(f"handoff_readme: {len(blocks)} files listed in {os.path.join(folder, 'README.txt')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
