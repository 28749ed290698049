#!/usr/bin/env python3
"""Draws the spares that a metal revision's change uses and the wires of the nets that it routed over the final
layout."""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_lefs, read_settings, unescape

SPARE = re.compile(r"^(spare_p?clk_\d+)_")
TIE_NET = re.compile(r"^spare_p?clk_\d+_(high|low)$")
CHANGES = {
    "A": re.compile(r"^(eco1_estimate_|eco1_est_valid_|est_valid\b)"),
    "B": re.compile(r"^eco1_done_"),
}
PORTS = re.compile(r"^(apb_|est_valid$)")
PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.S)

# layer, fill colour, frame colour, dither pattern and frame width, each drawn over the ones before it
STYLES = {
    "cells": (1, 0x282828, 0x282828, 1, 1),
    "macros": (2, 0x10202f, 0x6f95b8, 0, 1),
    "free": (3, 0x606060, 0x8a8a8a, 1, 1),
    "group": (4, 0x000000, 0xffffff, 1, 2),
    "shared": (5, 0xb0b0b0, 0xb0b0b0, 0, 1),
    "A tapped": (6, 0xffe060, 0xffe060, 0, 1),
    "B tapped": (7, 0xd070ff, 0xd070ff, 0, 1),
    "A new": (8, 0xff8c1a, 0xff8c1a, 0, 1),
    "B new": (9, 0x20c8ff, 0x20c8ff, 0, 1),
    "A": (10, 0xff8c1a, 0xffd0a0, 0, 1),
    "B": (11, 0x20c8ff, 0xc0f0ff, 0, 1),
    "pins": (12, 0xffffff, 0xffffff, 0, 1),
    "est_valid": (13, 0xff3030, 0xff3030, 0, 1),
    "die": (14, 0x000000, 0xc0c0c0, 1, 1),
    # the view marks each text's origin with a dot in the frame colour, so the legend's frame is black
    "legend": (15, 0x000000, 0x000000, 1, 1),
}

# legend entries, in columns
LEGEND = [
    ("A", "A spare"), ("A new", "A new net"), ("A tapped", "A tapped net"),
    ("B", "B spare"), ("B new", "B new net"), ("B tapped", "B tapped net"),
    ("group", "used spare group"), ("free", "free spare group"), ("shared", "tie or shared net"),
    ("est_valid", "est_valid pin"), ("pins", "APB pin"), ("macros", "macro"),
]
TITLES = ["change A  est_valid gated by a zero detect of best_figure", "change B  a STATUS write clears DONE"]


def name_generator(image):
    """Adds a text chunk naming this script before the end of the PNG."""
    script = os.path.relpath(os.path.abspath(__file__), os.path.dirname(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__)))))
    chunk = b"tEXt" + b"Software\0" + script.encode()
    with open(image, "rb") as file:
        data = file.read()
    end = data.rindex(b"IEND") - 4
    record = struct.pack(">I", len(chunk) - 4) + chunk + struct.pack(">I", zlib.crc32(chunk))
    with open(image, "wb") as file:
        file.write(data[:end] + record + data[end:])


def read_change(path):
    spares = {}
    with open(path, newline="") as file:
        rows = csv.reader(line for line in file if not line.startswith("#"))
        header = next(rows, None)
        if header is None or header[:4] != ["instance", "master", "group", "signal"]:
            sys.exit(f"{path} has the header {header}")
        for row in rows:
            changes = [change for change, pattern in CHANGES.items() if pattern.match(row[3])]
            if len(changes) != 1:
                sys.exit(f"{path}: {row[0]} drives {row[3]}, of no single change")
            spares[row[0]] = {"group": row[2], "signal": row[3], "change": changes[0]}
    if not spares:
        sys.exit(f"{path} lists no spare")
    return spares


def def_records(path, wanted_nets):
    """Yields the die, the units and the records of the COMPONENTS, PINS and NETS sections one at a time, and of
    NETS only the nets wanted, so that the final DEF is never held whole."""
    section = None
    record = None
    with open(path) as file:
        for line in file:
            if section is None:
                match = re.match(r"(DIEAREA|UNITS DISTANCE MICRONS|COMPONENTS|PINS|NETS)\b", line)
                if match and match.group(1) in ("COMPONENTS", "PINS", "NETS"):
                    section = match.group(1)
                elif match:
                    yield match.group(1), line
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = unescape(stripped.split()[1])
                keep = section != "NETS" or name in wanted_nets
                record = [line] if keep else None
            elif record is not None:
                record.append(line)
            if record is not None and stripped.endswith(";"):
                yield section, "".join(record)
                record = None


def wire_paths(record, units):
    """The routed segments of a net as point lists, leaving out vias, patches and virtual links."""
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b(.*?)(?:\+ (?!ROUTED|FIXED|COVER)\w|;)", record, re.S)
    if not routing:
        return []
    paths = []
    for segment in re.split(r"\bNEW\b", routing.group(1)):
        tokens = re.findall(r"\(|\)|[^\s()]+", segment)
        points = []
        last = None
        i = 1
        while i < len(tokens):
            if tokens[i] == "RECT":
                i += 7
                continue
            if tokens[i] == "VIRTUAL":
                if len(points) > 1:
                    paths.append(points)
                points = []
                i += 1
                continue
            if tokens[i] == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = last[0] if values[0] == "*" else float(values[0]) / units
                y = last[1] if values[1] == "*" else float(values[1]) / units
                last = (x, y)
                points.append(last)
                i = close + 1
                continue
            i += 1
        if len(points) > 1:
            paths.append(points)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--spares", required=True, help="the change's list of used spares (change_spares.csv)")
    parser.add_argument("--nets", required=True, help="the nets that the change routed, one a line")
    parser.add_argument("--image", required=True, help="the PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="width of the image in pixels")
    parser.add_argument("--margin", type=float, default=0.8, help="margin drawn round each group, in um")
    parser.add_argument("--wire-width", type=float, default=0.5, help="width at which wires are drawn, in um")
    parser.add_argument("--pin-size", type=float, default=1.2, help="size at which pins are drawn, in um")
    options = parser.parse_args()

    settings = read_settings(options.setup)
    _, masters, _ = read_lefs(settings["lefs"])
    used = read_change(options.spares)
    with open(options.nets) as file:
        routed = {line.strip() for line in file if line.strip()}
    if not routed:
        sys.exit(f"{options.nets} lists no net")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

    def text(string, x, y):
        top.shapes(layers["legend"]).insert(db.DText(string, db.DTrans(db.DVector(x, y))).to_itype(layout.dbu))

    # layout, spare groups, pins and wires
    units = 1000.0
    die = None
    groups = {}
    spare_cells = {}
    pins = {}
    nets = {}
    for section, record in def_records(options.def_file, routed):
        if section == "UNITS DISTANCE MICRONS":
            units = float(record.split()[3])
        elif section == "DIEAREA":
            die = [float(v) / units for v in re.findall(r"-?\d+", record)[:4]]
        elif section == "COMPONENTS":
            match = PLACEMENT.match(record)
            if not match:
                continue
            name, master, x, y, orientation = match.groups()
            name = unescape(name)
            x, y = float(x) / units, float(y) / units
            width, height = masters[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            outline = (x, y, x + width, y + height)
            if masters[master]["class"].startswith("BLOCK"):
                top.shapes(layers["macros"]).insert(box(*outline))
                continue
            spare = SPARE.match(name)
            if spare:
                group = groups.setdefault(spare.group(1), list(outline))
                group[:] = [min(group[0], x), min(group[1], y), max(group[2], outline[2]), max(group[3], outline[3])]
                spare_cells[name] = outline
                continue
            top.shapes(layers["cells"]).insert(box(*outline))
        elif section == "PINS":
            name = unescape(record.split()[1])
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
            if PORTS.match(name) and placed:
                pins[name] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
        else:
            name = unescape(record.split()[1])
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
            nets[name] = ([unescape(inst) for inst, _ in connections], wire_paths(record, units))

    if die is None:
        sys.exit(f"no die area in {options.def_file}")
    missing = sorted(set(used) - set(spare_cells)) + sorted(routed - set(nets))
    if missing:
        sys.exit(f"{len(missing)} used spares or routed nets not in {options.def_file}: {' '.join(missing[:4])}")

    margin = options.margin
    used_groups = {spare["group"] for spare in used.values()}
    for name, (x0, y0, x1, y1) in groups.items():
        layer = layers["group" if name in used_groups else "free"]
        top.shapes(layer).insert(box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    for name, spare in used.items():
        x0, y0, x1, y1 = spare_cells[name]
        top.shapes(layers[spare["change"]]).insert(box(x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4))

    # wires, by the change whose spares a net reaches; a group's ties serve whichever changes use the group, so they
    # share one colour with any net that reaches both changes or neither
    lengths = {}
    for name, (instances, paths) in sorted(nets.items()):
        changes = {used[inst]["change"] for inst in instances if inst in used}
        if TIE_NET.match(name) or len(changes) != 1:
            style = "shared"
        else:
            style = f"{changes.pop()} {'new' if name.startswith('eco1_') else 'tapped'}"
        for points in paths:
            path = db.DPath([db.DPoint(x, y) for x, y in points], options.wire_width)
            top.shapes(layers[style]).insert(path.to_itype(layout.dbu))
            lengths[style] = lengths.get(style, 0.0) + path.length()

    size = options.pin_size / 2
    for name, (x, y) in pins.items():
        layer = layers["est_valid" if name == "est_valid" else "pins"]
        scale = 2 if name == "est_valid" else 1
        top.shapes(layer).insert(box(x - scale * size, y - scale * size, x + scale * size, y + scale * size))

    top.shapes(layers["die"]).insert(box(*die))

    # legend, in a strip under the die
    columns = 4
    rows = (len(LEGEND) + columns - 1) // columns
    column_width = (die[2] - die[0]) / columns
    line_height = 5.0
    legend_top = die[1] - 3.0
    for title in TITLES:
        legend_top -= line_height
        text(title, die[0] + 1.0, legend_top + 1.0)
    for i, (name, label) in enumerate(LEGEND):
        x = die[0] + (i // rows) * column_width
        y = legend_top - (i % rows + 1) * line_height
        top.shapes(layers[name]).insert(box(x + 1.0, y + 1.0, x + 4.0, y + 4.0))
        text(label, x + 5.5, y + 1.0)
    legend_bottom = legend_top - rows * line_height - 1.0

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#e0e0e0")
    view.set_config("text-font", "0")
    view.set_config("text-lazy-rendering", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "change"
    for name, (number, fill, frame, dither, width) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    area = db.DBox(die[0] - 2, legend_bottom - 1, die[2] + 2, die[3] + 2)
    view.zoom_box(area)
    height = int(options.width * area.height() / area.width())
    view.save_image(options.image, options.width, height)
    name_generator(options.image)
    counts = {change: sum(spare["change"] == change for spare in used.values()) for change in CHANGES}
    wires = ", ".join(f"{label} {lengths.get(style, 0.0):.0f} um" for style, label in LEGEND if style in lengths)
    print(f"{len(groups)} spare groups, {counts['A']} spares of change A and {counts['B']} of change B in "
          f"{len(used_groups)} groups, {len(nets)} routed nets ({wires}), drawn into {options.image}")


if __name__ == "__main__":
    main()
