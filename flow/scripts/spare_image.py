#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_image.py
# Picture of the spare cells, added cells and nets of an ECO
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

SPARE_NAME = re.compile(r"^spare_(?P<group>.+_\d+)_(?P<cell>[A-Z][A-Za-z0-9]*)_(?P<index>\d+)$")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
SWAPPED = {"E", "W", "FE", "FW"}
SKIP_NEXT = {"TAPERRULE", "STYLE", "MASK", "SHAPE"}

# ----------------------------------------------------------------------
# Colours, back to front
# ----------------------------------------------------------------------

STYLES = [
    # name      fill        frame       dither  width
    ("die",     None,       "#8c8c8c",  1,      1),
    ("slice",   "#262626",  "#7a7a7a",  0,      1),
    ("sram",    "#484848",  "#9a9a9a",  0,      1),
    ("sensor",  "#484848",  "#c8c8c8",  0,      1),
    ("spare",   "#3f7fbf",  "#3f7fbf",  0,      1),
    ("wire",    "#20ff60",  "#20ff60",  0,      1),
    ("used",    "#ffd21f",  "#ffd21f",  0,      1),
    ("marker",  None,       "#ffd21f",  1,      2),
    ("added",   "#ff40ff",  "#ff40ff",  0,      1),
    ("amarker", None,       "#ff40ff",  1,      2),
]

LEGEND = [
    ("slice",  "slice"),
    ("sram",   "SRAM"),
    ("sensor", "sensor"),
    ("spare",  "spare cell, unused"),
    ("used",   "spare cell, used by the ECO"),
    ("added",  "cell added by the ECO"),
    ("wire",   "wires of changed nets"),
]


def fail(message):
    print(f"spare_image: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# LEF sizes and output pins
# ----------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"no LEF {path}")
        macro = pin = None
        skipping = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skipping = True
            elif skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and words == ["END", macro]:
                macro = pin = None
    return sizes, outputs


# ----------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------

class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.masters = {}
        self.places = {}
        self.pins = {}
        self.checksums = {}
        self.routes = {}


def read_def(path, reference=None):
    """Read components and nets. Against a reference, only the nets whose
    pins differ keep their pins and routes, to hold the memory down."""
    if not pathlib.Path(path).is_file():
        fail(f"no DEF {path}")
    design = Design()
    section = None
    statement = []
    name = pins = routes = None
    checksum = 0

    def close_net():
        if reference is None or reference.pins.get(name) != pins:
            design.pins[name] = pins
            if reference is not None:
                design.routes[name] = routes
        else:
            design.pins[name] = None
        design.checksums[name] = checksum

    for line in open(path):
        text = line.strip()

        # Header and section starts
        if section is None:
            words = text.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            continue
        if text in ("END COMPONENTS", "END NETS"):
            section = None
            continue

        # Components
        if section == "COMPONENTS":
            statement += text.split()
            if not statement or statement[-1] != ";":
                continue
            parse_component(design, statement, path)
            statement = []
            continue

        # Nets: route lines only feed the checksum unless the net is kept
        if text.startswith("NEW ") or text.startswith("+ ROUTED"):
            checksum = zlib.crc32(text.encode(), checksum)
            if routes is not None:
                routes.append(text)
        elif text.startswith("- "):
            words = text.split()
            name = words[1]
            pins = set()
            routes = []
            checksum = 0
            add_pins(pins, words, 2)
        elif text.startswith("("):
            add_pins(pins, text.split(), 0)
        if text.endswith(";") and name is not None:
            pins = frozenset(pins)
            close_net()
            name = pins = routes = None

    if design.units is None or design.die is None or not design.masters or not design.pins:
        fail(f"no units, die area, components or nets in {path}")
    return design


def parse_component(design, words, path):
    if len(words) < 4 or words[0] != "-":
        fail(f"unparsed component in {path}: {' '.join(words)[:120]}")
    name, master = words[1], words[2]
    design.masters[name] = master
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            design.places[name] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])


def add_pins(pins, words, start):
    index = start
    while index + 3 < len(words) + 1 and words[index] == "(":
        pins.add(f"{words[index + 1]} {words[index + 2]}")
        index += 4


# ----------------------------------------------------------------------
# Routed segments
# ----------------------------------------------------------------------

def wire_segments(lines):
    """Yield (layer, x0, y0, x1, y1) for the wires of ROUTED and NEW
    statements. Vias and RECT patches carry no length and are skipped."""
    for text in lines:
        words = text.rstrip(";").split()
        words = words[2:] if words[0] == "+" else words[1:]
        layer = words[0]
        previous = None
        flag = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                index = end + 1
                if flag == "RECT":
                    flag = None
                    continue
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and flag != "VIRTUAL":
                    yield layer, previous[0], previous[1], x, y
                previous = (x, y)
                flag = None
                continue
            if word in SKIP_NEXT:
                index += 1
            elif word in ("RECT", "VIRTUAL"):
                flag = word
            index += 1


# ----------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------

def draw(arguments, sizes, design, spares, used, segments, added=()):
    units = design.units
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("frag_top")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}
    die = db.Box(*design.die)
    top.shapes(layers["die"]).insert(die)

    def box_of(name):
        x, y, orient = design.places[name]
        width, height = (round(size * units) for size in sizes[design.masters[name]])
        if orient in SWAPPED:
            width, height = height, width
        return db.Box(x, y, x + width, y + height)

    # Macros
    for name, master in design.masters.items():
        if master == "frag_slice":
            layer = "slice"
        elif master.startswith("fakeram"):
            layer = "sram"
        elif master == "droop_temp_sensor":
            layer = "sensor"
        else:
            continue
        top.shapes(layers[layer]).insert(box_of(name))

    # Spare cells, grown to a few pixels so that a group stays visible
    pixel = die.width() / arguments.width
    least = round(4 * pixel)
    half = round(arguments.marker * units / 2)
    for name in spares:
        box = box_of(name)
        if box.width() < least or box.height() < least:
            box = box.enlarged(max(0, (least - box.width()) // 2), max(0, (least - box.height()) // 2))
        top.shapes(layers["used" if name in used else "spare"]).insert(box)
        if name in used:
            centre = box_of(name).center()
            top.shapes(layers["marker"]).insert(db.Box(centre.x - half, centre.y - half,
                                                        centre.x + half, centre.y + half))

    # Added cells, grown and marked in the same way
    for name in added:
        box = box_of(name)
        if box.width() < least or box.height() < least:
            box = box.enlarged(max(0, (least - box.width()) // 2), max(0, (least - box.height()) // 2))
        top.shapes(layers["added"]).insert(box)
        centre = box_of(name).center()
        top.shapes(layers["amarker"]).insert(db.Box(centre.x - half, centre.y - half,
                                                     centre.x + half, centre.y + half))

    # Wires, as paths about one and a half pixels wide
    wires = db.Region()
    width = max(1, round(1.5 * pixel))
    for _, x0, y0, x1, y1 in segments:
        wires.insert(db.Path([db.Point(x0, y0), db.Point(x1, y1)], width, width // 2, width // 2))
    top.shapes(layers["wire"]).insert(wires.merged())

    # Legend under the die
    gap = round(14 * pixel)
    swatch = round(10 * pixel)
    legend_y = die.bottom - gap - swatch
    x = die.left
    for layer, label in LEGEND:
        top.shapes(layers[layer]).insert(db.Box(x, legend_y, x + swatch, legend_y + swatch))
        text = db.Text(label, db.Trans(db.Point(x + swatch + round(6 * pixel), legend_y + swatch // 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["die"]).insert(text)
        x += swatch + round((24 + 9 * len(label)) * pixel)

    view = lay.LayoutView()
    view.set_config("drawing-workers", "1")
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#d0d0d0")
    view.set_config("default-text-size", "0")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, dither, line_width in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.dither_pattern = dither
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = round(8 * pixel)
    target = db.Box(die.left, legend_y, die.right, die.top).enlarged(margin, margin).to_dtype(layout.dbu)
    height = round(arguments.width * target.height() / target.width())
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, target, False)
    return height


def note_generator(path, text):
    # PNG text chunk after the header, which is always the first 33 bytes
    data = pathlib.Path(path).read_bytes()
    body = b"Comment\0" + text.encode()
    chunk = len(body).to_bytes(4, "big") + b"tEXt" + body + zlib.crc32(b"tEXt" + body).to_bytes(4, "big")
    pathlib.Path(path).write_bytes(data[:33] + chunk + data[33:])


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--marker", type=float, default=10.0)
    parser.add_argument("--list", action="store_true", help="print every changed net")
    arguments = parser.parse_args()

    sizes, outputs = read_lef(arguments.lef)
    start = read_def(arguments.start)
    final = read_def(arguments.final, reference=start)

    drawn = {name for name, master in final.masters.items()
             if master == "frag_slice" or master.startswith("fakeram") or master == "droop_temp_sensor"}
    spares = {name for name, master in final.masters.items()
              if SPARE_NAME.match(name) and not TIE_MASTER.match(master)}
    added_cells = sorted(name for name in final.masters
                         if name not in start.masters and not name.startswith("FILLER_"))
    unknown = sorted({final.masters[name] for name in drawn | spares | set(added_cells)
                      if final.masters[name] not in sizes})
    if unknown:
        fail(f"masters without a LEF size: {' '.join(unknown[:10])}")
    moved = sum(1 for name, place in final.places.items() if start.places.get(name, place) != place)
    print(f"spare_image: components {len(final.masters)} in {arguments.final}, "
          f"{len(start.masters)} in {arguments.start}, {moved} moved")

    # Nets whose pins changed, new nets and removed nets
    def tie_net(pins):
        return any(TIE_MASTER.match(start.masters.get(pin.split()[0], "")) for pin in pins)

    # A tie net that only lost inputs is counted apart from the changed
    # nets, because the ECO cut it and routed nothing new on it.
    cut_ties = sorted(name for name, pins in final.pins.items()
                      if pins is not None and name in start.pins
                      and pins < start.pins[name] and tie_net(start.pins[name]))
    changed = {name: pins for name, pins in final.pins.items() if pins is not None and name not in cut_ties}
    new = sorted(name for name in changed if name not in start.pins)
    removed = sorted(name for name in start.pins if name not in final.pins)
    removed_ties = [name for name in removed if tie_net(start.pins[name])]
    removed_other = [name for name in removed if name not in removed_ties]
    rerouted = sum(1 for name, checksum in final.checksums.items()
                   if final.pins[name] is None and checksum != start.checksums[name])

    # Used spares: an output pin on any net of the ECO layout
    used = set()
    tied = set()
    for name, pins in final.pins.items():
        pins = start.pins[name] if pins is None else pins
        tie = any(TIE_MASTER.match(final.masters.get(pin.split()[0], "")) for pin in pins)
        for pin in pins:
            instance, terminal = pin.split()
            if instance in spares and terminal in outputs[final.masters[instance]]:
                used.add(instance)
            elif instance in spares and tie:
                tied.add(pin)
    still_tied = sorted(pin for pin in tied if pin.split()[0] in used)

    groups = collections.defaultdict(list)
    for name in spares:
        groups[SPARE_NAME.match(name).group("group")].append(name)
    print(f"spare_image: spare cells {len(spares)} in {len(groups)} groups, used {len(used)}")
    for group in sorted(groups):
        cells = sorted(SPARE_NAME.match(name).group("cell") + "_" + SPARE_NAME.match(name).group("index")
                       for name in groups[group] if name in used)
        if cells:
            print(f"spare_image:   {group:16s} {len(cells):3d}  {' '.join(cells)}")
    if still_tied:
        print(f"spare_image:   inputs of used spares still tied: {' '.join(still_tied)}")
    print(f"spare_image: cells added {len(added_cells)}"
          + (f": {' '.join(added_cells)}" if added_cells else ""))
    if not used:
        fail("no spare cell used")

    # Wires of the changed nets
    segments = []
    lengths = collections.Counter()
    for name in changed:
        for segment in wire_segments(final.routes[name]):
            layer, x0, y0, x1, y1 = segment
            length = (abs(x1 - x0) + abs(y1 - y0)) / final.units
            lengths[name] += length
            lengths[layer] += length
            segments.append(segment)
    total = sum(lengths[name] for name in changed)
    per_layer = " ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(
        {segment[0] for segment in segments}))
    print(f"spare_image: changed nets {len(changed)} ({len(new)} new, {len(changed) - len(new)} with other pins)")
    print(f"spare_image: wire length of changed nets {total:.1f} um ({per_layer})")
    print(f"spare_image: tie nets that lost inputs {len(cut_ties)}, removed nets {len(removed)} "
          f"({len(removed_ties)} tie nets), none drawn")
    if removed_other:
        print(f"spare_image:   other removed nets: {' '.join(removed_other[:10])}")
    print(f"spare_image: nets rerouted with the same pins {rerouted} (not drawn)")
    if arguments.list:
        for name in sorted(changed):
            before = start.pins.get(name, frozenset())
            added = sorted(changed[name] - before)
            dropped = sorted(before - changed[name])
            state = "new" if name in new else "changed"
            print(f"spare_image:   {state:7s} {name} {lengths[name]:.1f} um "
                  f"+[{', '.join(added)}] -[{', '.join(dropped)}]")

    height = draw(arguments, sizes, final, spares, used, segments, added_cells)
    note_generator(arguments.out, "Generated by flow/scripts/spare_image.py from "
                   f"{arguments.final} against {arguments.start}")
    print(f"spare_image: {len(used)} used spares and {len(added_cells)} added cells as {arguments.marker} um markers and "
          f"{len(segments)} wire segments in {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
