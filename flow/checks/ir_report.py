#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_report.py
# Static IR drop of every rail against the 2% target
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

TARGET_PCT = 2.0

# drop/NET items of the sign-off run's ir check
DROP = re.compile(r"^\s*([0-9.]+)\s*%")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise ValueError(f"{path} has no ir items")
    drops = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            raise ValueError(f"{path}: unreadable ir item {item['name']}: {item['text']}")
        drops[item["name"][5:]] = float(match.group(1))
    return report["name"], drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="report.json of the slice")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--analog", default="VDDA", help="rail that the slice does not share")
    arguments = parser.parse_args()

    try:
        block_name, block = rail_drops(arguments.block)
        top_name, top = rail_drops(arguments.top)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_report: FAIL {error}")
        return 1

    failures = 0
    if arguments.analog not in top:
        print(f"ir_report: FAIL no drop reported for {arguments.analog} in {top_name}")
        failures += 1

    # drops of the two levels add on the shared rails
    for rail in sorted(top):
        inside = 0.0 if rail == arguments.analog else block.get(rail)
        if inside is None:
            print(f"ir_report: FAIL {rail} has no drop in {block_name}")
            failures += 1
            continue
        total = top[rail] + inside
        verdict = "PASS" if total <= TARGET_PCT else "FAIL"
        failures += verdict == "FAIL"
        print(f"ir_report: {rail:5s} top {top[rail]:.3f}% + slice {inside:.3f}% = {total:.3f}% "
              f"(target {TARGET_PCT:.1f}%) {verdict}")

    print("IR REPORT " + ("PASS" if failures == 0 else "FAIL"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
