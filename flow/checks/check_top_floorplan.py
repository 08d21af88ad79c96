#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_top_floorplan.py
# Floorplan rules of the placed top
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

CHANNEL_LIMIT_UM = 12.0
PAIR_DISTANCE_UM = 50.0
STRAY_SHARE = 0.02
TIER_SLACK_UM = 2.5
TOP_LAYER = "M7"
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
PIN_EDGES = [
    (r"enc_|clk$|rst_n$|scan_in\[", "north"),
    (r"mac_|scan_out\[", "south"),
    (r"s_axi_|axi_rst_n$|axi_phase$|scan_en$", "west"),
]
ORIENT_NAMES = {"N": "R0", "S": "R180", "E": "R90", "W": "R270",
                "FN": "MY", "FS": "MX", "FE": "MY90", "FW": "MX90"}
UPRIGHT = ("R0", "MX", "MY", "R180")
M4_TRACKS = (0.012, 0.048)


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------

def read_config(path):
    settings = {}
    for line in open(path):
        # A derivative's settings include the release's from beside them
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included[1])))
            continue
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_lef(path, masters):
    """Size and signal pin boxes of each macro, in um."""
    name = None
    pin = None
    use = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "pins": [], "named": {}, "block": False}
        elif name and words[0] == "CLASS" and words[1] == "BLOCK":
            masters[name]["block"] = True
        elif name and words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[0] == "PIN":
            pin = words[1]
            use = "SIGNAL"
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "RECT" and use in ("SIGNAL", "CLOCK"):
            box = tuple(float(value) for value in words[1:5])
            masters[name]["pins"].append(box)
            masters[name]["named"].setdefault(pin, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            components.append({"name": match[1], "master": match[2], "x": float(match[3]) / units,
                               "y": float(match[4]) / units, "orient": match[5]})

    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)[1]
    for entry in re.split(r"\n\s*- ", section):
        name = re.match(r"\s*-?\s*(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place and "+ SPECIAL" not in entry:
            pins.append({"name": name[1], "layer": layer[1],
                         "x": float(place[1]) / units, "y": float(place[2]) / units})

    routing = {}
    placement = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section[1].split(";") if section else []):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not box:
            continue
        box = tuple(float(value) / units for value in box.groups())
        layer = re.search(r"- LAYER (\S+)", entry)
        if layer:
            routing.setdefault(layer[1], []).append(box)
        elif "PLACEMENT" in entry:
            placement.append(box)
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in (section[1].split(";") if section else []):
        words = entry.split()
        if len(words) > 1 and words[0] == "-":
            groups[words[1]] = [word for word in words[2:words.index("+")]] if "+" in words else words[2:]
    connections = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section[1].split(";") if section else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            connections[name[1]] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
    return die, components, pins, routing, placement, connections, groups


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(boxes, area):
    """Whether the union of boxes covers area."""
    return not uncovered(boxes, area)


def uncovered(boxes, area):
    """Rectangles of area that no box covers, on the grid of their edges, merged by rows."""
    xs = sorted({area[0], area[2]} | {x for box in boxes for x in (box[0], box[2]) if area[0] < x < area[2]})
    ys = sorted({area[1], area[3]} | {y for box in boxes for y in (box[1], box[3]) if area[1] < y < area[3]})
    holes = []
    for y0, y1 in zip(ys, ys[1:]):
        for x0, x1 in zip(xs, xs[1:]):
            cell = (x0, y0, x1, y1)
            if not any(box[0] <= x0 + 1e-6 and box[2] >= x1 - 1e-6 and box[1] <= y0 + 1e-6 and box[3] >= y1 - 1e-6
                       for box in boxes):
                holes.append(cell)
    return holes


def oriented(box, size, orient):
    """A master's box (um, own frame) in the frame of an upright placement."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    return (x0, y0, x1, y1)


def gap_between(a, b):
    """Least distance between two boxes, 0 where they touch or overlap."""
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def bounding(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check(args):
    results = []

    def item(name, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    config = read_config(args.config)
    masters = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for flavour in ("R", "L", "SL"):
        read_lef(os.path.join(platform, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"), masters)
    sram_master = config["TOP_SRAM_MASTER"]
    read_lef(os.path.join(platform, f"{sram_master}.lef"), masters)
    for path in args.lef:
        read_lef(path, masters)
    die, components, pins, routing, placement, connections, groups = read_def(args.def_file)
    missing = sorted({component["master"] for component in components} - masters.keys())
    if missing:
        raise RuntimeError(f"no LEF for {', '.join(missing[:5])}")

    keepout = float(config["TOP_KEEPOUT_UM"])
    sensors = [component for component in components if component["master"] == "droop_temp_sensor"]
    slices = [component for component in components if component["master"] == "frag_slice"]
    cells = [component for component in components if not masters[component["master"]]["block"]]

    # Sensor orientation
    item("sensor/count", len(sensors) == 1, f"{len(sensors)} droop_temp_sensor instance(s)")
    if len(sensors) != 1:
        return results
    sensor = sensors[0]
    orient = ORIENT_NAMES.get(sensor["orient"], sensor["orient"])
    item("sensor/orientation", orient in ("R0", "MX"), f"{sensor['name']} is {orient}, R0 or MX allowed")

    # Keep-out free of cells and under a placement blockage
    body = placed_box(sensor, masters)
    zone = (body[0] - keepout, body[1] - keepout, body[2] + keepout, body[3] + keepout)
    inside = [cell["name"] for cell in cells if overlaps(placed_box(cell, masters), zone)]
    item("keepout/cells", not inside, f"{len(inside)} cells in the keep-out {zone}" + (f", first {inside[0]}" if inside else ""))
    item("keepout/placement_blockage", covers(placement, zone), "a placement blockage covers the keep-out")

    # Routing blockages: one gap only, the pin corridor
    width, height = masters["droop_temp_sensor"]["size"]
    pin_boxes = masters["droop_temp_sensor"]["pins"]
    if orient == "MX":
        pin_boxes = [(box[0], height - box[3], box[2], height - box[1]) for box in pin_boxes]
    pin_span = bounding([(body[0] + box[0], body[1] + box[1], body[0] + box[2], body[1] + box[3]) for box in pin_boxes])
    for layer in SIGNAL_LAYERS:
        holes = uncovered(routing.get(layer, []), zone)
        if not holes:
            item(f"corridor/{layer}", False, "no gap in the blockages, so the sensor pins cannot be reached")
            continue
        gap = bounding(holes)
        area = sum((hole[2] - hole[0]) * (hole[3] - hole[1]) for hole in holes)
        one = abs(area - (gap[2] - gap[0]) * (gap[3] - gap[1])) < 1e-3
        reaches_pins = gap[0] <= pin_span[0] and gap[2] >= pin_span[2] and gap[1] <= pin_span[3] and gap[3] >= pin_span[1]
        reaches_edge = gap[3] >= zone[3] - 1e-6 if orient == "R0" else gap[1] <= zone[1] + 1e-6
        narrow = gap[2] - gap[0] <= pin_span[2] - pin_span[0] + 2.0
        item(f"corridor/{layer}", one and reaches_pins and reaches_edge and narrow,
             f"gap {tuple(round(value, 3) for value in gap)}: one rectangle {one}, over the pins {reaches_pins}, "
             f"to the keep-out edge {reaches_edge}, within 1 um of the pins {narrow}")

    # Pin sides
    wrong = []
    edges = {"north": 0, "south": 0, "west": 0}
    for pin in pins:
        if abs(pin["y"] - die[3]) < 1.0:
            edge = "north"
        elif abs(pin["y"] - die[1]) < 1.0:
            edge = "south"
        elif abs(pin["x"] - die[0]) < 1.0:
            edge = "west"
        else:
            edge = "east"
        wanted = next((side for pattern, side in PIN_EDGES if re.match(pattern, pin["name"])), None)
        if wanted != edge:
            wrong.append(f"{pin['name']} on {edge}")
        elif edge in edges:
            edges[edge] += 1
    item("pins/sides", not wrong and pins, f"{len(pins)} pins, north {edges['north']}, south {edges['south']}, west {edges['west']}"
         + (f"; misplaced {len(wrong)}, first {wrong[0]}" if wrong else ""))
    clock = [pin for pin in pins if pin["name"] == "clk"]
    middle = (die[0] + die[2]) / 2
    item("pins/clock", len(clock) == 1 and abs(clock[0]["x"] - middle) < 5.0,
         f"clk at x {clock[0]['x']:.3f}, middle {middle:.3f}" if clock else "no clk pin")
    high = sorted({pin["layer"] for pin in pins if pin["layer"] not in SIGNAL_LAYERS})
    item("pins/layers", not high, f"pins only on M1 to {TOP_LAYER}" + (f"; also on {', '.join(high)}" if high else ""))

    # Slice rows: port edges facing the spine, plain narrow channels
    spine = (die[1] + die[3]) / 2
    facing = [f"{piece['name']} {ORIENT_NAMES.get(piece['orient'], piece['orient'])}" for piece in slices
              if ORIENT_NAMES.get(piece["orient"]) != ("R0" if piece["y"] > spine else "MX")]
    item("slices/orientation", slices and not facing, f"{len(slices)} slices, north row R0, south row MX"
         + (f"; not so: {', '.join(facing[:3])}" if facing else ""))
    channels = []
    for north in (True, False):
        row = sorted((placed_box(piece, masters) for piece in slices if (piece["y"] > spine) == north), key=lambda box: box[0])
        for left, right in zip(row, row[1:]):
            channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
    widest = max((channel[2] - channel[0] for channel in channels), default=0.0)
    item("channels/width", channels and 0 <= min(channel[2] - channel[0] for channel in channels) and widest <= CHANNEL_LIMIT_UM,
         f"{len(channels)} channels, widest {widest:.3f} um, limit {CHANNEL_LIMIT_UM}")
    crowded = [cell["name"] for cell in cells for channel in channels if overlaps(placed_box(cell, masters), channel)]
    item("channels/plain", not crowded, f"{len(crowded)} cells in the channels" + (f", first {crowded[0]}" if crowded else ""))

    # Frame-buffer SRAMs
    check_srams(item, config, masters, components, cells, slices, zone, groups)

    # Routing layers of the flow
    lowest = config.get("MIN_ROUTING_LAYER", "")
    highest = config.get("MAX_ROUTING_LAYER", "")
    item("layers/routing", highest == TOP_LAYER and lowest in SIGNAL_LAYERS,
         f"signal routing {lowest} to {highest}, limit {TOP_LAYER}")

    # Units along the spine
    def centre(prefix):
        xs = [cell["x"] for cell in cells if cell["name"].startswith(prefix)]
        return sum(xs) / len(xs) if xs else None
    places = {unit: centre(unit) for unit in ("u_regs/", "u_idalloc/", "u_alert/", "u_merge_west/", "u_merge_east/")}
    absent = [unit for unit, x in places.items() if x is None]
    if absent:
        item("units/places", False, f"no cells of {', '.join(absent)}")
    else:
        west_end = places["u_regs/"] < die[0] + 0.15 * (die[2] - die[0])
        beside = all(body[0] - 100.0 < places[unit] < body[0] for unit in ("u_idalloc/", "u_alert/"))
        halves = places["u_merge_west/"] < body[0] and places["u_merge_east/"] > body[2]
        item("units/places", west_end and beside and halves,
             ", ".join(f"{unit.rstrip('/')} at x {x:.1f}" for unit, x in places.items()))

    # Scan chains of the top's own flops
    check_chains(item, components, connections, int(config["TOP_SCAN_CHAINS"]), int(config["SCAN_MAX_LENGTH"]))
    return results


def check_srams(item, config, masters, components, cells, slices, keepout_zone, groups):
    """Two SRAMs a slice, upright, pin edges facing, in the tier at the slice's out_ pins."""
    master = config["TOP_SRAM_MASTER"]
    size = masters[master]["size"]
    srams = [component for component in components if component["master"] == master]
    item("srams/count", slices and len(srams) == 2 * len(slices),
         f"{len(srams)} {master} instances for {len(slices)} slices, two a slice wanted")

    orients = {sram["name"]: ORIENT_NAMES.get(sram["orient"], sram["orient"]) for sram in srams}
    tilted = [f"{name} {orient}" for name, orient in orients.items() if orient not in UPRIGHT]
    item("srams/orientation", srams and not tilted, f"{len(srams)} SRAMs upright (R0, MX, MY, R180)"
         + (f"; not so: {', '.join(tilted[:3])}" if tilted else ""))
    if not srams or not slices:
        return

    # Signal pins: x span of the pin edge and each pin's centre height
    pins = masters[master]["pins"]
    pin_x = bounding(pins)
    boxes = {sram["name"]: placed_box(sram, masters) for sram in srams}

    def pin_side(sram):
        box = oriented(pin_x, size, orients[sram["name"]])
        return "west" if box[0] + box[2] < size[0] else "east"

    off_track = []
    for sram in srams:
        if orients[sram["name"]] not in UPRIGHT:
            continue
        for pin in pins[:8]:
            centre = sram["y"] + sum(oriented(pin, size, orients[sram["name"]])[1::2]) / 2
            steps = (centre - M4_TRACKS[0]) / M4_TRACKS[1]
            if abs(steps - round(steps)) > 0.01:
                off_track.append(f"{sram['name']} pin at y {centre:.3f}")
                break
    item("srams/tracks", not off_track, f"SRAM pins on the M4 tracks ({M4_TRACKS[0]} + k x {M4_TRACKS[1]} um)"
         + (f"; not so: {off_track[0]}" if off_track else ""))

    # Pairs by the slice index in their names
    by_index = {}
    for sram in srams:
        index = re.search(r"\[(\d+)\\?\]", sram["name"])
        by_index.setdefault(int(index[1]) if index else -1, []).append(sram)
    slice_by_index = {}
    for piece in slices:
        index = re.search(r"u_slice\\?\[(\d+)\\?\]", piece["name"])
        slice_by_index[int(index[1]) if index else -1] = piece
    spine_lo = max(placed_box(piece, masters)[3] for piece in slices if ORIENT_NAMES.get(piece["orient"]) == "MX")
    spine_hi = min(placed_box(piece, masters)[1] for piece in slices if ORIENT_NAMES.get(piece["orient"]) == "R0")
    edge = float(config["TOP_SRAM_EDGE_UM"])
    out_pins = [box for name, shapes in masters["frag_slice"]["named"].items() if name.startswith("out_") for box in shapes]
    out_span = bounding(out_pins) if out_pins else None

    unpaired = []
    facing = []
    tiers = []
    distances = []
    for index, piece in sorted(slice_by_index.items()):
        pair = by_index.get(index, [])
        if len(pair) != 2:
            unpaired.append(f"slice {index} has {len(pair)}")
            continue
        west, east = sorted(pair, key=lambda sram: boxes[sram["name"]][0])
        west_box, east_box = boxes[west["name"]], boxes[east["name"]]
        if not (pin_side(west) == "east" and pin_side(east) == "west" and west_box[2] < east_box[0]
                and abs(west_box[1] - east_box[1]) < 1e-3):
            facing.append(f"slice {index}: {west['name']} {orients[west['name']]} pins {pin_side(west)}, "
                          f"{east['name']} {orients[east['name']]} pins {pin_side(east)}")
        # Tier: inside the spine, next to the slice's own row
        north = ORIENT_NAMES.get(piece["orient"]) == "R0"
        inside = west_box[1] >= spine_lo - 1e-6 and west_box[3] <= spine_hi + 1e-6
        reach = spine_hi - west_box[3] if north else west_box[1] - spine_lo
        if not inside or not edge - 1e-6 <= reach <= edge + TIER_SLACK_UM:
            tiers.append(f"slice {index} pair {reach:.3f} um from its row")
        # Across: the middle of the gap near the middle of the slice's out_ pins
        if out_span:
            pins_middle = placed_box(piece, masters)[0] + (out_span[0] + out_span[2]) / 2
            gap_middle = (west_box[2] + east_box[0]) / 2
            distances.append((abs(gap_middle - pins_middle), index))
    item("srams/pairs", not unpaired and not facing,
         f"{len(by_index)} pairs by slice index, pin edges facing each other"
         + (f"; {unpaired[0]}" if unpaired else "") + (f"; {facing[0]}" if facing else ""))
    item("srams/tier", not tiers and not unpaired,
         f"each pair in the spine {edge} to {edge + TIER_SLACK_UM} um from its own slice row"
         + (f"; not so: {tiers[0]}" if tiers else ""))
    farthest = max(distances, default=(float("inf"), -1))
    item("srams/out_pins", out_span is not None and distances and farthest[0] <= PAIR_DISTANCE_UM and not unpaired,
         f"each pair's gap within {PAIR_DISTANCE_UM} um of its slice's out_ pins in x, farthest "
         f"{farthest[0]:.1f} um (slice {farthest[1]})")

    # Clearance to the keep-out and halos free of cells
    clearance = float(config["TOP_SRAM_CLEARANCE_UM"])
    closest = min((gap_between(box, keepout_zone), name) for name, box in boxes.items())
    item("srams/keepout", closest[0] >= clearance - 1e-3,
         f"nearest SRAM {closest[1]} {closest[0]:.3f} um from the keep-out, at least {clearance}")
    halo = float(config["TOP_SRAM_HALO_UM"])
    zones = [grown(box, halo) for box in boxes.values()]
    crowded = [cell["name"] for cell in cells if any(overlaps(placed_box(cell, masters), zone) for zone in zones)]
    blocked = [f"{a} and {b}" for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    blocked += [f"{name} and {piece['name']}" for name in boxes for piece in slices
                if overlaps(boxes[name], placed_box(piece, masters))]
    # Each buffer's cells in a placement group, and the group around its
    # own pair. Repair buffers may carry the unit's name without joining
    # its group, so at most a small share of the named cells is left out.
    reach = float(config["TOP_SRAM_REACH_UM"]) + halo
    grouped = {member: name for name, members in groups.items() for member in members}
    position = {cell["name"]: cell for cell in cells}
    strays = []
    for index, pair in sorted(by_index.items()):
        name = pair[0]["name"]
        if len(pair) != 2 or "/" not in name:
            strays.append(f"slice {index}: no unit holds {name}")
            continue
        prefix = name[:name.index("/") + 1]
        named = [cell["name"] for cell in cells if cell["name"].startswith(prefix)]
        owners = {grouped.get(cell) for cell in named} - {None}
        members = [member for owner in owners for member in groups[owner] if member in position]
        span = bounding([boxes[sram["name"]] for sram in pair])
        area = (span[0], span[1] - reach, span[2], span[3] + reach)
        away = [member for member in members if gap_between(placed_box(position[member], masters), area) > 0.0]
        left = len([cell for cell in named if cell not in grouped])
        if len(owners) != 1 or away or left > STRAY_SHARE * len(named):
            strays.append(f"slice {index}: {len(named)} cells of {prefix} in groups {sorted(owners)}, "
                          f"{left} in none, {len(away)} of the group away from the pair"
                          + (f", first {away[0]}" if away else ""))
    item("srams/buffers", not strays,
         f"each buffer's cells in one group within {reach:.2f} um of its pair in y and inside it in x, at most {STRAY_SHARE:.0%} "
         f"of them outside a group" + (f"; {strays[0]}" if strays else ""))

    item("srams/halo", not crowded and not blocked,
         f"{len(crowded)} cells within {halo} um of an SRAM"
         + (f", first {crowded[0]}" if crowded else "") + (f"; overlap of {blocked[0]}" if blocked else ""))


def check_chains(item, components, connections, chains, longest):
    """Trace each scan_in port through buffers, inverters and scan flops to a scan_out port."""
    masters = {component["name"]: component["master"] for component in components}
    net_of = {}
    for net, terminals in connections.items():
        for terminal in terminals:
            net_of[terminal] = net

    def next_terminals(net):
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in connections.get(current, []):
                master = masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst))
                elif master == "frag_slice" and pin.startswith("scan_in"):
                    found.append(("slice", inst))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A" and (inst, "Y") in net_of:
                    frontier.append(net_of[(inst, "Y")])
        return found

    lengths = []
    faults = []
    chained = 0
    spares_chained = 0
    for inst, pin in sorted(net_of, key=lambda terminal: terminal[1]):
        if inst != "PIN" or not pin.startswith("scan_in"):
            continue
        found = next_terminals(net_of[(inst, pin)])
        if not any(kind == "flop" for kind, name in found):
            continue
        length = 0
        last = None
        chain_spares = []
        while True:
            if len(found) != 1:
                faults.append(f"{pin} forks or ends after {length} flops ({len(found)} ways on)")
                break
            kind, name = found[0]
            if kind == "port":
                break
            if kind != "flop":
                faults.append(f"{pin} runs into a slice after {length} flops")
                break
            length += 1
            last = name
            if name.startswith("spare_"):
                chain_spares.append(name)
            if (name, "QN") not in net_of or length > 10 * longest:
                faults.append(f"{pin} stops at {name}")
                break
            found = next_terminals(net_of[(name, "QN")])
        lengths.append(length)
        chained += length
        spares_chained += len(chain_spares)
        if last and re.search(r"u_sync\W*\.?stage1", last):
            faults.append(f"{pin} ends on the synchronizer stage {last}")
    # Spare flops stand outside the chains, so that a change in metal can
    # take them; a design without spares has none.
    spares = sum(1 for name, master in masters.items() if master.startswith("SDF") and name.startswith("spare_"))
    flops = sum(1 for master in masters.values() if master.startswith("SDF")) - spares
    item("scan/chains", len(lengths) == chains and chained - spares_chained == flops and not faults,
         f"{len(lengths)} chains of the top, {chained - spares_chained} of {flops} scan flops chained, wanted {chains} chains"
         + (f"; {faults[0]}" if faults else ""))
    item("scan/spares", spares_chained == 0,
         f"{spares} spare scan flops, {spares_chained} of them in a chain, none allowed")
    item("scan/length", lengths and max(lengths) <= longest,
         f"longest chain {max(lengths, default=0)} flops, limit {longest}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan rules of the placed top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    try:
        results = check(args)
    except (OSError, KeyError, TypeError, ValueError, RuntimeError) as error:
        print(f"FAIL check: cannot run ({type(error).__name__}: {error})")
        print("0 passed, 1 failed")
        return 1
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
