#!/usr/bin/env python3
"""Sets abutted copies of the hand-off layout side by side, west to east, into one GDS."""

import argparse
import os
import sys

import klayout.db as db

import row_views
import views


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--gds", required=True, help="the hand-off layout")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--shift", type=int, metavar="COPY",
                        help="move this copy (0 is the westmost) north by one track of the first bus pin layer")
    parser.add_argument("--out", required=True, help="the GDS to write")
    options = parser.parse_args()
    settings = row_views.read_settings(options.setup)
    design = settings["design"]

    macro = views.read_lef(options.lef).get(design)
    if macro is None:
        sys.exit(f"no macro {design} in {options.lef}")
    width, height = macro.size

    layout = db.Layout()
    layout.read(options.gds)
    cell = layout.cell(design)
    if cell is None:
        sys.exit(f"no cell {design} in {options.gds}")
    drawn = cell.dbbox()
    if abs(drawn.width() - width) > layout.dbu or abs(drawn.height() - height) > layout.dbu:
        sys.exit(f"{options.gds} spans {drawn.width():.3f} x {drawn.height():.3f} um, the abstract {width} x {height}")

    pitch = 0.0
    if options.shift is not None:
        if not 0 <= options.shift < options.copies:
            sys.exit(f"there is no copy {options.shift} in a row of {options.copies}")
        pitch = row_views.shift_pitch(settings)
    row = layout.create_cell(f"{design}_row")
    for place in row_views.places(options.copies, width, options.shift, pitch):
        row.insert(db.DCellInstArray(cell.cell_index(), place))

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    layout.write(options.out)
    extent = row.dbbox()
    print(f"wrote {options.out}: {options.copies} copies of {design}, {extent.width():.2f} x {extent.height():.2f} um")
    if options.shift is not None:
        print(f"copy {options.shift} moved north by {pitch:.3f} um, one {settings['bus_pin_layers'][0]} track")
    return 0


if __name__ == "__main__":
    sys.exit(main())
