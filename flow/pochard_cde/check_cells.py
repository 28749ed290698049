#!/usr/bin/env python3
"""Holds a routed DEF to the specification's share of SLVT cells, and reports its utilization."""

import argparse
import re
import sys
import tkinter

from check_floorplan import Checks, read_def, read_lefs

# limit of the specification
SLVT_LIMIT = 0.28

FAST = re.compile(r"_SL$")


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def words(name):
        return list(tcl.splitlist(tcl.eval(f"set {name}")))

    return {
        "lefs": [tcl.eval("set tech_lef"), *words("cell_lefs"), *words("macro_lefs")],
        "fill": set(words("fill_cells")),
        "tap": tcl.eval("set tap_cell"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--utilization", type=float, help="utilization target in percent, once the outline is frozen")
    options = parser.parse_args()

    settings = read_settings(options.setup)
    _, masters, sites = read_lefs(settings["lefs"])
    layout = read_def(options.def_file, sites)
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # the share counts cells with a function, without taps, fillers and decaps
    cells = fast = 0
    cell_area = macro_area = 0.0
    for master, *_ in layout["components"].values():
        width, height = masters[master]["size"]
        if masters[master]["class"].startswith("BLOCK"):
            macro_area += width * height
            continue
        if master in settings["fill"]:
            continue
        cell_area += width * height
        if master == settings["tap"]:
            continue
        cells += 1
        fast += bool(FAST.search(master))

    checks = Checks()
    share = fast / cells if cells else 1.0
    checks.expect(cells > 0 and share <= SLVT_LIMIT, f"SLVT at most {SLVT_LIMIT:.0%} of the cells",
                  f"{fast} of {cells}, {share:.1%}")

    # utilization counts standard cells with the taps, and macros, over the core
    utilization = 100.0 * (cell_area + macro_area) / core_area
    detail = f"{utilization:.1f} % (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)"
    if options.utilization is None:
        print(f"info  utilization {detail}")
    else:
        checks.expect(abs(utilization - options.utilization) <= 1.0, f"utilization {options.utilization:.1f} %", detail)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
