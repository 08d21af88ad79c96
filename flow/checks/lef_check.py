#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_check.py
# LEF abstract against the final DEF of its layout
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
LIMIT = 8

# Shape coordinates of a placed DEF pin, by orientation
ORIENTS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path, macro, units):
    """Size, pins and obstructions of one macro, shapes in database units."""
    found = None
    pins = {}
    obstructions = []
    state = None
    pin = None
    port = None
    layer = None
    origin = (0.0, 0.0)
    to_dbu = lambda text: round(float(text) * units)

    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "MACRO":
            state = "macro" if macro is None or words[1] == macro else "other"
            if state == "macro":
                found = {"name": words[1], "size": None}
            continue
        if state in (None, "other"):
            continue
        if key == "END" and len(words) > 1 and words[1] == found["name"] and state == "macro":
            break

        if state == "macro":
            if key == "SIZE":
                found["size"] = (to_dbu(words[1]), to_dbu(words[3]))
            elif key == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "ports": []}
                pins[words[1]] = pin
                state = "pin"
            elif key == "OBS":
                state = "obs"
            elif key not in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ"):
                raise Unreadable(f"{path}:{number}: unexpected {key} in MACRO")
        elif state == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "PORT":
                port = {"class": "NONE", "shapes": []}
                pin["ports"].append(port)
                state = "port"
            elif key == "END":
                state = "macro"
            elif key not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                             "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "PROPERTY"):
                raise Unreadable(f"{path}:{number}: unexpected {key} in PIN")
        elif state in ("port", "obs"):
            shapes = port["shapes"] if state == "port" else obstructions
            if key == "CLASS" and state == "port":
                port["class"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                x0, y0, x1, y1 = (float(value) for value in values[:4])
                shapes.append((layer, to_dbu(x0 + origin[0]), to_dbu(y0 + origin[1]),
                               to_dbu(x1 + origin[0]), to_dbu(y1 + origin[1])))
            elif key == "END":
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{path}:{number}: unexpected {key} in {state.upper()}")

    if found is None or found["size"] is None:
        raise Unreadable(f"{path}: no MACRO {macro or ''} with a SIZE")
    found["pins"] = pins
    found["obstructions"] = obstructions
    return found


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(lines, end):
    """Statements of a DEF section up to END, each as one string."""
    text = []
    for line in lines:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unreadable(f"unterminated statement before {end}: {' '.join(text)[:80]}")


def read_pin(statement):
    """Name, direction, use and shapes (in die coordinates) of one DEF pin."""
    words = statement.replace(";", " ").split()
    name = words[1]
    pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "DIRECTION":
                pin["direction"] = words[index + 2]
            elif key == "USE":
                pin["use"] = words[index + 2]
            elif key == "LAYER":
                layer = words[index + 2]
                rest = " ".join(words[index + 3:index + 15])
                corners = POINT.findall(rest)[:2]
                if len(corners) != 2:
                    raise Unreadable(f"pin {name}: LAYER {layer} without two corners")
                pending.append((layer, [(int(x), int(y)) for x, y in corners]))
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = (int(value) for value in POINT.match(" ".join(words[index + 2:index + 6])).groups())
                orient = words[index + 6]
                if orient not in ORIENTS:
                    raise Unreadable(f"pin {name}: orientation {orient}")
                for layer, corners in pending:
                    points = [ORIENTS[orient](cx, cy) for cx, cy in corners]
                    xs = sorted(point[0] + x for point in points)
                    ys = sorted(point[1] + y for point in points)
                    pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
                pending = []
            elif key not in ("NET", "SPECIAL", "PORT", "MASK"):
                raise Unreadable(f"pin {name}: unexpected + {key}")
        index += 1
    if pending:
        raise Unreadable(f"pin {name}: shapes without a placement")
    return name, pin


def stripes(statement, layers):
    """Rectangles of a special net's paths on the given layers; vias are skipped."""
    shapes = []
    for path in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b", statement)[1:]:
        words = path.split()
        if not words or words[0] not in layers:
            continue
        layer, width = words[0], int(words[1])
        body = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", " ".join(words[2:]))
        points = POINT.findall(body)
        rest = POINT.sub(" ", body).replace(";", " ").split()
        if rest:
            # a via or a rectangle on the layer, never a stripe
            if rest[0] == "RECT" or len(points) != 1:
                raise Unreadable(f"special wire on {layer} not read: {path.strip()[:80]}")
            continue
        previous = None
        for x_text, y_text in points:
            point = (previous[0] if x_text == "*" else int(x_text),
                     previous[1] if y_text == "*" else int(y_text))
            if previous is not None:
                half = width // 2
                if point[0] == previous[0]:
                    low, high = sorted((previous[1], point[1]))
                    shapes.append((layer, point[0] - half, low, point[0] + half, high))
                elif point[1] == previous[1]:
                    low, high = sorted((previous[0], point[0]))
                    shapes.append((layer, low, point[1] - half, high, point[1] + half))
                else:
                    raise Unreadable(f"diagonal special wire on {layer}")
            previous = point
    return shapes


def read_def(path, grid_layers, open_layers):
    design = {"units": None, "die": None, "pins": {}, "grid": {}, "wires": Counter()}
    wire = re.compile(r"(?:\+ ROUTED|\bNEW)\s+(" + "|".join(map(re.escape, open_layers)) + r")\b") if open_layers else None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                corners = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(corners) != 2:
                    raise Unreadable(f"{path}: DIEAREA is not a rectangle")
                design["die"] = corners
            elif words[0] == "PINS":
                for statement in statements(lines, "END PINS"):
                    name, pin = read_pin(statement)
                    design["pins"][name] = pin
            elif words[0] == "SPECIALNETS" and grid_layers:
                for statement in statements(lines, "END SPECIALNETS"):
                    net = statement.split()[1]
                    design["grid"][net] = stripes(statement, grid_layers)
            elif words[0] == "NETS" and wire:
                for line in lines:
                    if line.startswith("END NETS"):
                        break
                    design["wires"].update(wire.findall(line))
    if design["units"] is None or design["die"] is None or not design["pins"]:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS")
    return design


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def difference(expected, found):
    """Shapes missing from and extra to a list of shapes."""
    expected = Counter(expected)
    found = Counter(found)
    return list((expected - found).elements()), list((found - expected).elements())


def show(shapes, units):
    return ", ".join(f"{layer} ({x0 / units:g} {y0 / units:g}) ({x1 / units:g} {y1 / units:g})"
                     for layer, x0, y0, x1, y1 in shapes[:2]) + (" ..." if len(shapes) > 2 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", help="macro of the LEF to check; default the first")
    parser.add_argument("--grid-layers", nargs="*", default=[],
                        help="layers whose supply stripes the LEF gives as pin ports, bumps as CLASS BUMP ports")
    parser.add_argument("--blocked", nargs="*", default=[], help="layers the LEF must obstruct over the whole die")
    parser.add_argument("--open", nargs="*", default=[], help="layers the LEF must not obstruct over the whole die")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file, set(arguments.grid_layers), arguments.open)
        units = design["units"]
        lef = read_lef(arguments.lef, arguments.macro, units)
    except (OSError, Unreadable, ValueError, IndexError, AttributeError) as error:
        print(f"lef_check: FAIL {error}")
        return 1

    failures = []
    (die_x0, die_y0), (die_x1, die_y1) = design["die"]
    die = (die_x1 - die_x0, die_y1 - die_y0)

    # size
    if lef["size"] != die:
        failures.append(f"size LEF {lef['size'][0] / units:g} x {lef['size'][1] / units:g} um, "
                        f"DEF die {die[0] / units:g} x {die[1] / units:g} um")

    # pin names
    missing = sorted(set(design["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(design["pins"]))
    if missing:
        failures.append(f"pins {len(missing)} of the DEF missing in the LEF: {' '.join(missing[:LIMIT])}")
    if extra:
        failures.append(f"pins {len(extra)} in the LEF not in the DEF: {' '.join(extra[:LIMIT])}")

    # directions, uses and shapes
    wrong = {"direction": [], "use": [], "shape": []}
    shape_count = 0
    grid_count = 0
    for name in sorted(set(design["pins"]) & set(lef["pins"])):
        placed = design["pins"][name]
        abstract = lef["pins"][name]
        for key in ("direction", "use"):
            if placed[key] != abstract[key]:
                wrong[key].append(f"{name} ({abstract[key]} against {placed[key]})")

        def moved(die_shapes):
            return [(layer, x0 - die_x0, y0 - die_y0, x1 - die_x0, y1 - die_y0)
                    for layer, x0, y0, x1, y1 in die_shapes]

        bumps = [shape for port in abstract["ports"] if port["class"] == "BUMP" for shape in port["shapes"]]
        others = [shape for port in abstract["ports"] if port["class"] != "BUMP" for shape in port["shapes"]]
        if abstract["use"] in ("POWER", "GROUND") and arguments.grid_layers:
            pairs = [(moved(placed["shapes"]), bumps, "bump"),
                     (moved(design["grid"].get(name, [])), others, "grid")]
            grid_count += len(others)
        else:
            pairs = [(moved(placed["shapes"]), bumps + others, "pin")]
        for expected, found, kind in pairs:
            shape_count += len(found)
            lost, added = difference(expected, found)
            if lost or added:
                wrong["shape"].append(f"{name} {kind}: {len(lost)} DEF shapes not in the LEF [{show(lost, units)}], "
                                      f"{len(added)} LEF shapes not in the DEF [{show(added, units)}]")
    for key, items in wrong.items():
        if items:
            failures.append(f"{key} {len(items)} pins differ: " + "; ".join(items[:LIMIT]))

    # obstructions
    whole = {layer for layer, x0, y0, x1, y1 in lef["obstructions"]
             if x0 <= 0 and y0 <= 0 and x1 >= die[0] and y1 >= die[1]}
    for layer in arguments.blocked:
        if layer not in whole:
            failures.append(f"obstruction {layer} not blocked over the whole die")
    for layer in arguments.open:
        if layer in whole:
            failures.append(f"obstruction {layer} blocked over the whole die")
        if design["wires"][layer]:
            failures.append(f"wires {design['wires'][layer]} signal wires on {layer} in the DEF, a layer the LEF must leave open")

    print(f"lef_check: {lef['name']} {die[0] / units:g} x {die[1] / units:g} um, {len(lef['pins'])} pins, "
          f"{shape_count} pin shapes ({grid_count} grid), blocked {' '.join(sorted(whole)) or 'none'}")
    for failure in failures:
        print(f"lef_check: FAIL {failure}")
    print("LEF CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
