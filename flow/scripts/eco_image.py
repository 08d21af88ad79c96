#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_image.py
# Picture of the cells an ECO added to the top
# ----------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

FILL_MASTER = re.compile(r"FILL|DECAP|TAP", re.IGNORECASE)
FILL_NAME = re.compile(r"^(FILLER|TAP|PHY|DECAP)_", re.IGNORECASE)
UNIT_PREFIX = "u_regs/u_mac_stats"
SWAPPED = {"E", "W", "FE", "FW"}

# ----------------------------------------------------------------------
# Colours, back to front
# ----------------------------------------------------------------------

STYLES = [
    # name      fill        frame       dither
    ("die",     None,       "#8c8c8c",  1),
    ("slice",   "#262626",  "#7a7a7a",  0),
    ("sram",    "#484848",  "#9a9a9a",  0),
    ("sensor",  "#484848",  "#c8c8c8",  0),
    ("release", "#3c3c3c",  "#3c3c3c",  0),
    ("added",   "#ff2020",  "#ffd0d0",  0),
]


def fail(message):
    print(f"eco_image: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------
# LEF sizes
# ----------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not pathlib.Path(path).is_file():
            fail(f"no LEF {path}")
        macro = None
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
            elif macro and words == ["END", macro]:
                macro = None
    return sizes


# ----------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------

Component = collections.namedtuple("Component", "name master source x y orient")


def read_components(path):
    if not pathlib.Path(path).is_file():
        fail(f"no DEF {path}")
    units = None
    die = None
    components = {}
    statement = []
    inside = False
    for line in open(path):
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += words
        if not statement or statement[-1] != ";":
            continue
        component = parse_component(statement)
        if component is None:
            fail(f"unparsed component in {path}: {' '.join(statement)[:120]}")
        components[component.name] = component
        statement = []
    if units is None or die is None or not components:
        fail(f"no units, die area or components in {path}")
    return units, die, components


def parse_component(words):
    if len(words) < 4 or words[0] != "-":
        return None
    name, master = words[1], words[2]
    source = x = y = orient = None
    for index, word in enumerate(words):
        if word == "SOURCE":
            source = words[index + 1]
        elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
    if x is None:
        return None
    return Component(name, master, source, x, y, orient)


def is_fill(component):
    return bool(FILL_MASTER.search(component.master) or FILL_NAME.match(component.name))


def kind_of(component):
    # The router's repair marks the buffers it inserts, whatever their name.
    if component.source == "TIMING":
        return "repair buffers"
    if component.name.startswith(UNIT_PREFIX):
        return UNIT_PREFIX
    return "others"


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
    parser.add_argument("--marker", type=float, default=5.0)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    units, die, final = read_components(arguments.final)
    _, _, start = read_components(arguments.start)

    unknown = sorted({component.master for component in final.values() if component.master not in sizes})
    if unknown:
        fail(f"masters without a LEF size: {' '.join(unknown[:10])}")

    # Added, moved and removed cells
    added = [component for name, component in final.items() if name not in start]
    added_cells = [component for component in added if not is_fill(component)]
    added_fill = len(added) - len(added_cells)
    removed = [component for name, component in start.items() if name not in final]
    removed_cells = sum(1 for component in removed if not is_fill(component))
    moved = sum(1 for name, component in final.items()
                if name in start and not is_fill(component)
                and (component.x, component.y, component.orient)
                != (start[name].x, start[name].y, start[name].orient))

    kinds = collections.Counter(kind_of(component) for component in added_cells)
    print(f"eco_image: components {len(final)} in {arguments.final}, {len(start)} in {arguments.start}")
    print(f"eco_image: added cells {len(added_cells)}")
    for kind in (UNIT_PREFIX, "repair buffers", "others"):
        print(f"eco_image:   {kind:20s} {kinds[kind]}")
    others = collections.Counter("_".join(component.name.split("_")[:2])
                                 for component in added_cells if kind_of(component) == "others")
    for prefix, count in sorted(others.items()):
        print(f"eco_image:     {prefix:18s} {count}")
    print(f"eco_image: fill cells added {added_fill}, removed {len(removed) - removed_cells} (not marked)")
    print(f"eco_image: release cells removed {removed_cells}, moved {moved}")
    if not added_cells:
        fail("no added cells")

    # Shapes
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("frag_top")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}
    top.shapes(layers["die"]).insert(db.Box(*die))

    markers = db.Region()
    half = round(arguments.marker * units / 2)
    for component in final.values():
        if is_fill(component):
            continue
        width, height = (round(size * units) for size in sizes[component.master])
        if component.orient in SWAPPED:
            width, height = height, width
        box = db.Box(component.x, component.y, component.x + width, component.y + height)
        if component.master == "frag_slice":
            layer = "slice"
        elif component.master.startswith("fakeram"):
            layer = "sram"
        elif component.master == "droop_temp_sensor":
            layer = "sensor"
        elif component.name in start:
            layer = "release"
        else:
            centre = box.center()
            markers.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            continue
        top.shapes(layers[layer]).insert(box)
    top.shapes(layers["added"]).insert(markers.merged())

    # Picture
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, fill, frame, dither in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.dither_pattern = dither
        properties.width = 2 if name == "added" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    margin = round(4 * units)
    target = db.Box(*die).enlarged(margin, margin).to_dtype(layout.dbu)
    height = round(arguments.width * target.height() / target.width())
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, target, False)
    note_generator(arguments.out, "Generated by flow/scripts/eco_image.py from "
                   f"{arguments.final} against {arguments.start}")
    print(f"eco_image: {len(added_cells)} added cells drawn as {arguments.marker} um markers in {arguments.out} "
          f"({arguments.width} x {height})")


if __name__ == "__main__":
    main()
