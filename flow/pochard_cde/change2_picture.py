#!/usr/bin/env python3
"""Draws revision 2's memory clock gates, their new buffers and the wires of the nets that the change routed over
the final layout."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from change_picture import def_records, name_generator, wire_paths
from check_floorplan import read_lefs, read_settings, unescape

PLACEMENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.S)
GATE = re.compile(r"\.u_(clock|read|write)_gate\.u_cell$")
GATED = re.compile(r"\.(ram|read|write)_clk$")

# layer, fill colour, frame colour, dither pattern and frame width, each drawn over the ones before it
STYLES = {
    "cells": (1, 0x282828, 0x282828, 1, 1),
    "macros": (2, 0x10202f, 0x6f95b8, 0, 1),
    "removed": (3, 0x606060, 0xa0a0a0, 1, 1),
    "enable": (4, 0x70d070, 0x70d070, 0, 1),
    "feed": (5, 0xffe060, 0xffe060, 0, 1),
    "gated": (6, 0xff8c1a, 0xff8c1a, 0, 1),
    "buffer": (7, 0x20c8ff, 0xc0f0ff, 0, 1),
    "gate": (8, 0xff3030, 0xffb0b0, 0, 1),
    "die": (9, 0x000000, 0xc0c0c0, 1, 1),
    "legend": (10, 0x000000, 0x000000, 1, 1),
}
LEGEND = [
    ("gate", "clock gate"), ("buffer", "new buffer"), ("removed", "removed buffer"),
    ("gated", "gated clock"), ("feed", "clk tree branch"), ("enable", "enable or scan_en"),
    ("macros", "macro"),
]
TITLE = "revision 2  a clock gate at each of the 14 memory clock pins"


def read_cells(path):
    cells = {}
    with open(path) as file:
        lines = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    if not lines or lines[0][:3] != ["cell", "master", "change"]:
        sys.exit(f"{path} has no header of cell, master, change and reason")
    for name, master, change, _ in lines[1:]:
        cells[name] = (master, change)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the revision's final DEF")
    parser.add_argument("--base-def", help="the base's final DEF, for the places of removed buffers")
    parser.add_argument("--cells", required=True, help="the change's list of cells (change_cells.txt)")
    parser.add_argument("--nets", required=True, help="the nets that the change routed, one a line")
    parser.add_argument("--image", required=True, help="the PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="width of the image in pixels")
    parser.add_argument("--wire-width", type=float, default=0.5, help="width at which wires are drawn, in um")
    parser.add_argument("--mark", type=float, default=0.8, help="margin drawn round each new cell, in um")
    options = parser.parse_args()

    settings = read_settings(options.setup)
    _, masters, _ = read_lefs(settings["lefs"])
    changed = read_cells(options.cells)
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

    units = 1000.0
    die = None
    outlines = {}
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
            elif name in changed and not re.match(r"^(FILLER|DECAP)", master):
                outlines[name] = outline
            elif not re.match(r"^(FILLER|DECAP)", master):
                top.shapes(layers["cells"]).insert(box(*outline))
        elif section == "NETS":
            name = unescape(record.split()[1])
            nets[name] = (record, wire_paths(record, units))
    if die is None:
        sys.exit(f"no die area in {options.def_file}")

    # removed buffers, where the base had them
    removed = [name for name, (master, change) in changed.items()
               if change == "removed" and not re.match(r"^(FILLER|DECAP)", master)]
    if options.base_def and removed:
        for section, record in def_records(options.base_def, set()):
            if section != "COMPONENTS":
                continue
            match = PLACEMENT.match(record)
            if match and unescape(match.group(1)) in removed:
                x, y = float(match.group(3)) / units, float(match.group(4)) / units
                width, height = masters[match.group(2)]["size"]
                top.shapes(layers["removed"]).insert(box(x - 0.6, y - 0.6, x + width + 0.6, y + height + 0.6))

    # wires by kind: the gated clocks, the clock branches into the gates, and the enables and scan_en
    lengths = {}
    for name, (record, paths) in sorted(nets.items()):
        if GATED.search(name):
            style = "gated"
        elif "+ USE CLOCK" in record:
            style = "feed"
        else:
            style = "enable"
        for points in paths:
            path = db.DPath([db.DPoint(x, y) for x, y in points], options.wire_width)
            top.shapes(layers[style]).insert(path.to_itype(layout.dbu))
            lengths[style] = lengths.get(style, 0.0) + path.length()

    gates = 0
    for name, (x0, y0, x1, y1) in outlines.items():
        style = "gate" if GATE.search(name) else "buffer"
        gates += style == "gate"
        margin = options.mark
        top.shapes(layers[style]).insert(box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    top.shapes(layers["die"]).insert(box(*die))

    # legend, in a strip under the die
    columns = 4
    rows = (len(LEGEND) + columns - 1) // columns
    column_width = (die[2] - die[0]) / columns
    line_height = 5.0
    legend_top = die[1] - 3.0 - line_height
    text(TITLE, die[0] + 1.0, legend_top + 1.0)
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
    wires = ", ".join(f"{label} {lengths.get(style, 0.0):.0f} um" for style, label in LEGEND if style in lengths)
    print(f"{gates} gates and {len(outlines) - gates} new buffers, {len(removed)} removed buffers, "
          f"{len(nets)} routed nets ({wires}), drawn into {options.image}")


if __name__ == "__main__":
    main()
