#!/usr/bin/env python3
# ----------------------------------------------------------------------
# keepout_wires.py
# Signal wires below M8 over the sensor and its keep-out
# ----------------------------------------------------------------------

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LOWER = {f"M{level}" for level in range(1, 8)}


def segments(route_text):
    # Each NEW starts a path: layer, then points; '*' repeats a coordinate
    for path in re.split(r"\bNEW\b|\+ ROUTED\b", route_text):
        words = path.split()
        if not words or words[0] not in LOWER and not words[0].startswith("M"):
            continue
        layer = words[0]
        previous = None
        for match in POINT.finditer(path):
            x_text, y_text = match.groups()
            if previous is None:
                point = (int(x_text), int(y_text))
            else:
                point = (previous[0] if x_text == "*" else int(x_text),
                         previous[1] if y_text == "*" else int(y_text))
            yield layer, previous or point, point
            previous = point


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--size", nargs=2, type=float, default=[30.0, 45.0], help="macro width and height, um")
    parser.add_argument("--halo", type=float, default=10.0, help="keep-out around the macro, um")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    box = None
    for line in text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].splitlines():
        match = COMPONENT.match(line)
        if match and match.group(1) == arguments.instance:
            x, y, orient = int(match.group(3)), int(match.group(4)), match.group(5)
            width, height = (arguments.size if orient in ("N", "S", "FN", "FS") else arguments.size[::-1])
            halo = arguments.halo * units
            box = (x - halo, y - halo, x + width * units + halo, y + height * units + halo)
    if box is None:
        print(f"keepout_wires: FAIL no placed instance {arguments.instance}")
        return 1

    nets_text = text[text.index("\nNETS "):text.index("END NETS")]
    checked = 0
    intruders = {}
    for net in nets_text.split(";\n"):
        header = net.strip()
        if not header.startswith("-") or "+ ROUTED" not in net:
            continue
        name = header.split()[1]
        if f"( {arguments.instance} " in net:
            continue
        checked += 1
        for layer, start, end in segments(net[net.index("+ ROUTED"):]):
            if layer not in LOWER:
                continue
            low_x, high_x = sorted((start[0], end[0]))
            low_y, high_y = sorted((start[1], end[1]))
            if low_x < box[2] and high_x > box[0] and low_y < box[3] and high_y > box[1]:
                intruders.setdefault(name, set()).add(layer)

    area = " ".join(f"{value / units:.3f}" for value in box)
    print(f"keepout_wires: keep-out ({area}) um, {checked} routed nets of others checked")
    if intruders:
        for name in sorted(intruders)[:10]:
            print(f"keepout_wires: FAIL net {name} on {', '.join(sorted(intruders[name]))}")
        print(f"keepout_wires: FAIL {len(intruders)} other nets routed below M8 over the keep-out")
        return 1
    print("keepout_wires: PASS no other signal wire below M8 over the sensor or its keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
