#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys
import tkinter

import klayout.db as db


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def words(name):
        return list(tcl.splitlist(tcl.eval(f"set {name}")))

    return {
        "design": tcl.eval("set design"),
        "technology": tcl.eval("set klayout_tech"),
        "lefs": [tcl.eval("set tech_lef"), *words("cell_lefs"), *words("macro_lefs")],
        "gds": words("cell_gds"),
        "empty": tcl.eval("set empty_cells"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--gds", required=True, help="the GDS to write")
    options = parser.parse_args()
    settings = read_settings(options.setup)

    # the LEFs are named with full paths, since the technology file's own path counts from the DEF's folder and
    # vias would be lost without a word
    technology = db.Technology()
    technology.load(settings["technology"])
    load = technology.load_layout_options
    load.lefdef_config.lef_files = settings["lefs"]
    load.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(settings["design"])
    if top is None:
        sys.exit(f"no cell {settings['design']} in {options.def_file}")

    # cells keep the name of their master; the abstracts' shapes give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in settings["gds"]:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(settings["design"]).copy_tree(top)

    allowed = re.compile(settings["empty"])
    errors = 0
    for cell in merged.each_cell():
        if cell.name == settings["design"]:
            continue
        if cell.is_empty():
            if allowed.match(cell.name):
                print(f"note: {cell.name} has no layout and stays a black box")
            else:
                print(f"error: {cell.name} has no layout")
                errors += 1
        elif cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        return 1

    merged.write(options.gds)
    print(f"wrote {options.gds}: {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
