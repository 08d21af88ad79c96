#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slice_floorplan.py
# Floorplan and scan targets of the placed slice
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

SRAM = "fakeram_256x128"
PORT_EDGE_MARGIN = 35.0
PIN_LAYERS = {"M3", "M5"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    body = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not body:
        return []
    return [item.strip() for item in re.split(r"^\s*-\s", body.group(1), flags=re.M) if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4)) if place else None
        components[words[0]] = (words[1], location)
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[0]
        if "+ SPECIAL" in item:
            continue
        shape = re.search(r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not shape or not place:
            pins[name] = None
            continue
        x, y = float(place.group(2)) / scale, float(place.group(3)) / scale
        x1, y1, x2, y2 = [float(value) / scale for value in shape.groups()[1:]]
        if place.group(4) in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        pins[name] = (shape.group(1), x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))
    design["pins"] = pins

    nets = {}
    for item in statements(text, "NETS"):
        name = item.split()[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
    design["nets"] = nets

    blockages = []
    for item in statements(text, "BLOCKAGES"):
        match = re.search(r"LAYER\s+(\w+).*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if match:
            blockages.append((match.group(1),) + tuple(float(value) / scale for value in match.groups()[1:]))
    design["blockages"] = blockages

    special = defaultdict(list)
    for item in statements(text, "SPECIALNETS"):
        name = item.split()[0]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+[^)]*\)\s*)+)", item):
            special[name].append((layer, float(width) / scale, points))
    design["special"] = special
    return design


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_utilization(design, sizes, core, target, growth, failures):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, _ in design["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    print(f"utilization: {utilization:.1f}% of the core ({used:.0f} of {core_area:.0f} um2)")
    # Scan flops, buffers and taps only add to the starting utilization.
    if not target - 2.0 <= utilization <= target + growth:
        failures.append(f"utilization {utilization:.1f}% lies outside {target - 2.0:.0f} to {target + growth:.0f}%")


def check_pins(design, failures):
    left, bottom, right, _ = design["die"]
    bad = []
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            bad.append(f"{name} is not placed")
            continue
        layer, x1, y1, x2, y2 = pin
        if y1 > bottom + 1e-6:
            bad.append(f"{name} is not on the south edge (y {y1:.3f})")
        elif x1 < left + PORT_EDGE_MARGIN or x2 > right - PORT_EDGE_MARGIN:
            bad.append(f"{name} lies within {PORT_EDGE_MARGIN:.0f} um of an end of the south edge (x {x1:.3f})")
        elif layer not in PIN_LAYERS:
            bad.append(f"{name} is on {layer}, not on M3 or M5")
    print(f"pins: {len(design['pins']) - len(bad)} of {len(design['pins'])} on the south edge, M3/M5, "
          f"{PORT_EDGE_MARGIN:.0f} um from its ends")
    failures.extend(bad)


def check_macros(design, sizes, failures):
    # Pins lie on the west edge of the master: MY turns them east.
    facing = {"N": -1, "FN": +1}
    macros = sorted((location[0], name, location[2]) for name, (master, location) in design["components"].items()
                    if master == SRAM)
    print(f"macros: {len(macros)} {SRAM}, " + ", ".join(f"{name} {orient}" for _, name, orient in macros))
    if len(macros) != 4:
        failures.append(f"{len(macros)} {SRAM} instances placed, 4 expected")
        return
    width = sizes[SRAM][0]
    for index, (x, name, orient) in enumerate(macros):
        if orient not in facing:
            failures.append(f"{name} is {orient}, only R0 (N) and MY (FN) keep the SRAM upright")
            continue
        partner = index + facing[orient]
        wanted = "N" if orient == "FN" else "FN"
        if not 0 <= partner < len(macros) or macros[partner][2] != wanted:
            failures.append(f"{name} ({orient}) has no partner turned towards it across a logic column")
            continue
        column = abs(macros[partner][0] - x) - width
        if column < 10.0:
            failures.append(f"{name} faces a logic column of {column:.1f} um, under 10 um")


def check_layers(design, settings, failures):
    top = settings.get("MAX_ROUTING_LAYER")
    print(f"routing layers: {settings.get('MIN_ROUTING_LAYER')} to {top}")
    if top != "M6":
        failures.append(f"MAX_ROUTING_LAYER is {top}, M6 expected")
    for net, shapes in design["special"].items():
        above = {layer for layer, _, _ in shapes if LAYER_ORDER.index(layer) > LAYER_ORDER.index("M6")}
        if above:
            failures.append(f"supply {net} has shapes on {', '.join(sorted(above))}, above M6")

    left, bottom, right, top_edge = design["die"]
    height = top_edge - bottom
    bands = sorted((y1, y2) for layer, x1, y1, x2, y2 in design["blockages"]
                   if layer == "M6" and x1 <= left + 1e-6 and x2 >= right - 1e-6)
    covered = sum(y2 - y1 for y1, y2 in bands)
    edges = [bottom] + [value for band in bands for value in band] + [top_edge]
    widest_gap = max(edges[i + 1] - edges[i] for i in range(0, len(edges), 2))
    print(f"M6 bands: {len(bands)} over the full width, {100.0 * covered / height:.1f}% of the height, "
          f"widest gap {widest_gap:.2f} um")
    if not 33.0 <= 100.0 * covered / height <= 36.0:
        failures.append(f"M6 bands cover {100.0 * covered / height:.1f}% of the height, a third is reserved")
    if len(bands) < 3 or widest_gap > 0.2 * height:
        failures.append(f"M6 bands are not spread over the height ({len(bands)} bands, gap {widest_gap:.2f} um)")

    for net, shapes in design["special"].items():
        for layer, width, points in shapes:
            if layer != "M6":
                continue
            ys = [float(y) for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points) if y != "*"]
            if not ys:
                continue
            low, high = min(ys) / 1000.0 - width / 2, max(ys) / 1000.0 + width / 2
            for y1, y2 in bands:
                if low < y2 and high > y1:
                    failures.append(f"supply {net} has an M6 strap at {low:.3f} um inside a reserved band")
                    break


def check_chains(design, settings, failures):
    chains = int(settings["SCAN_CHAINS"])
    longest = int(settings["SCAN_MAX_LENGTH"])
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            loads[net].append((instance, pin))
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}

    def next_flop(net, seen):
        # the scan input or scan_out port behind a net, through buffers
        for instance, pin in loads[net]:
            if pin == "SI" and instance in scan_flops:
                return ("flop", instance)
            if instance == "PIN" and pin.startswith("scan_out"):
                return ("port", pin)
        for instance, pin in loads[net]:
            master = design["components"].get(instance, ("", None))[0]
            if PASS_THROUGH.match(master) and instance not in seen:
                seen.add(instance)
                output = "Y" if (instance, "Y") in net_of else "Z"
                found = next_flop(net_of.get((instance, output), ""), seen)
                if found:
                    return found
        return None

    stitched = [f"scan_in[{chain}]" for chain in range(chains)
                if any(next_flop(net, set()) for net, connections in design["nets"].items()
                       if ("PIN", f"scan_in[{chain}]") in connections)]
    if not stitched:
        print(f"scan chains: not stitched ({len(scan_flops)} scan flops)")
        return
    lengths = []
    reached = set()
    for chain in range(chains):
        nets = [net for net, connections in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in connections]
        if not nets:
            failures.append(f"scan_in[{chain}] has no net, the settings ask for {chains} chains")
            continue
        net = nets[0]
        length = 0
        step = next_flop(net, set())
        while step and step[0] == "flop":
            if step[1] in reached:
                failures.append(f"chain {chain} loops back at {step[1]}")
                break
            reached.add(step[1])
            length += 1
            step = next_flop(net_of.get((step[1], "QN"), ""), set())
        if not step or step != ("port", f"scan_out[{chain}]"):
            failures.append(f"chain {chain} from scan_in[{chain}] does not end at scan_out[{chain}]")
        lengths.append(length)
    print(f"scan chains: {len(lengths)} of lengths {' '.join(map(str, lengths))}, "
          f"{len(reached)} of {len(scan_flops)} scan flops")
    for chain, length in enumerate(lengths):
        if length > longest:
            failures.append(f"chain {chain} holds {length} flops, over {longest}")
    if len(reached) != len(scan_flops):
        failures.append(f"{len(scan_flops) - len(reached)} scan flops are in no chain")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed slice DEF")
    parser.add_argument("--config", required=True, help="the slice's flow settings (config.mk)")
    parser.add_argument("--utilization", type=float, default=52.0, help="starting utilization, percent")
    parser.add_argument("--growth", type=float, default=10.0,
                        help="points that scan flops, buffers and taps may add at placement")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()

    failures = []
    try:
        settings = read_config(arguments.config)
        sizes = read_lef_sizes(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
        design = read_def(arguments.def_file)
        core = [float(value) for value in settings["CORE_AREA"].split()]
        check_utilization(design, sizes, core, arguments.utilization, arguments.growth, failures)
        check_pins(design, failures)
        check_macros(design, sizes, failures)
        check_layers(design, settings, failures)
        check_chains(design, settings, failures)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        failures.append(f"cannot check: {type(error).__name__} {error}")

    for failure in failures:
        print(f"check_slice_floorplan: FAIL {failure}")
    if failures:
        return 1
    print("check_slice_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
