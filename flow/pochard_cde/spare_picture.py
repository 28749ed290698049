#!/usr/bin/env python3
"""Draws the spare groups of a placed DEF over its cells and macros."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import read_def, read_lefs, read_settings

SPARE = re.compile(r"^(spare_(p?clk)_\d+)_")

# layer, fill colour, frame colour, dither pattern
STYLES = {
    "cells": (1, 0x505050, 0x505050, 1),
    "macros": (2, 0x1f3b5a, 0x9cc3e6, 0),
    "clk": (3, 0xff3030, 0xffd0d0, 0),
    "pclk": (4, 0x30e030, 0xd0ffd0, 0),
    "die": (5, 0x000000, 0xc0c0c0, 1),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--image", required=True, help="the PNG to write")
    parser.add_argument("--width", type=int, default=1200, help="width of the image in pixels")
    parser.add_argument("--margin", type=float, default=0.8, help="margin drawn round each group, in um")
    options = parser.parse_args()

    settings = read_settings(options.setup)
    _, masters, sites = read_lefs(settings["lefs"])
    layout_data = read_def(options.def_file, sites)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(style[0], 0) for name, style in STYLES.items()}

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

    die = layout_data["die"]
    top.shapes(layers["die"]).insert(box(*die))

    groups = {}
    for name, (master, status, x, y, orientation) in layout_data["components"].items():
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if masters[master]["class"].startswith("BLOCK"):
            top.shapes(layers["macros"]).insert(box(x, y, x + width, y + height))
            continue
        match = SPARE.match(name)
        if match:
            group = groups.setdefault(match.group(1), [match.group(2), x, y, x + width, y + height])
            group[1:] = [min(group[1], x), min(group[2], y), max(group[3], x + width), max(group[4], y + height)]
            continue
        top.shapes(layers["cells"]).insert(box(x, y, x + width, y + height))

    if not groups:
        sys.exit(f"no spare groups in {options.def_file}")
    margin = options.margin
    for clock, x0, y0, x1, y1 in groups.values():
        top.shapes(layers[clock]).insert(box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "spares"
    for name, (number, fill, frame, dither) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(options.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(options.image, options.width, height)
    clocks = [group[0] for group in groups.values()]
    print(f"{len(groups)} spare groups drawn, {clocks.count('clk')} on clk and {clocks.count('pclk')} on pclk, "
          f"into {options.image}")


if __name__ == "__main__":
    main()
