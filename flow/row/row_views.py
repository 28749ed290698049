"""Readers that the row scripts share beside the column's: the row's settings and the places of its copies."""

import os
import sys
import tkinter

import klayout.db as db

# the column's readers serve the row unchanged
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "column"))
import views


def read_settings(path):
    """The column's settings of the block, with the row's bus pin layers and seam band."""
    settings = views.read_settings(path)
    del settings["bus_pin_layer"]
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    if tcl.eval("set outline") != "row":
        sys.exit(f"{path} gives the {tcl.eval('set outline')} outline; the row checks need LAYOUT_OUTLINE=row")
    settings["bus_pin_layers"] = list(tcl.splitlist(tcl.eval("set bus_pin_layers")))
    settings["seam_band"] = float(tcl.eval("set shared_edge_band"))
    settings["top_layer"] = tcl.eval("set top_layer")
    return settings


def shift_pitch(settings):
    """One track of the first bus pin layer, by which a copy moves north to see the checks fail."""
    return views.track_pitch(settings["tech_lef"], settings["bus_pin_layers"][0])


def places(copies, width, shift, pitch):
    """Placement of each copy, copy 0 the westmost, with copy `shift` moved north by one track."""
    return [db.DTrans(index * width, pitch if index == shift else 0.0) for index in range(copies)]


def metal_stack(tech_lef):
    """Routing and cut layers of the technology LEF from the bottom up."""
    stack = []
    layer = None
    with open(tech_lef) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                layer = fields[1]
            elif layer is not None and fields[:1] == ["TYPE"] and fields[1] in ("ROUTING", "CUT"):
                stack.append((layer, fields[1]))
                layer = None
            elif fields[:1] == ["END"]:
                layer = None
    if not stack:
        raise ValueError(f"{tech_lef} has no routing layers")
    return stack
