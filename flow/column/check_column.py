#!/usr/bin/env python3
"""Checks a column of abutted copies: the through bus and the supply straps meet across each shared edge, and
nothing else comes near it."""

import argparse
import sys

import klayout.db as db

import views

SHOWN = 8


class Rule:
    def __init__(self, name):
        self.name = name
        self.checked = 0
        self.missed = 0
        self.misses = []

    def count(self, ok, text, times=1):
        self.checked += times
        if not ok:
            self.missed += times
            self.misses.append(text)

    def report(self, summary):
        print(f"{self.name}: {summary}, {self.missed} miss")
        for text in self.misses[:SHOWN]:
            print(f"  miss: {text}")
        if len(self.misses) > SHOWN:
            print(f"  ... and {len(self.misses) - SHOWN} more")


def span(box):
    return f"x {box.left:.3f} to {box.right:.3f}"


def meets(upper, lower, dbu):
    """Two pin shapes meet when they share the whole of their width along the edge between them."""
    left, right = max(upper.left, lower.left), min(upper.right, lower.right)
    return (abs(left - upper.left) < dbu and abs(right - upper.right) < dbu
            and abs(left - lower.left) < dbu and abs(right - lower.right) < dbu
            and lower.bottom <= upper.bottom + dbu and upper.bottom <= lower.top + dbu)


def label_places(layout, cell, index):
    places = {}
    if index is not None:
        for shape in cell.shapes(index).each():
            if shape.is_text():
                places.setdefault(shape.text_string, []).append(db.DPoint(shape.dtext.x, shape.dtext.y))
    return places


def clearance(top, index, box, edge_y, dbu, reach=1.0):
    """How far a shape near an edge stands from the nearest shape of its layer on the other side, if within reach."""
    below = box.center().y < edge_y
    side = db.DBox(box.left - reach, edge_y, box.right + reach, edge_y + reach) if below else \
        db.DBox(box.left - reach, edge_y - reach, box.right + reach, edge_y)
    nearest = None
    for polygon in (db.Region(top.begin_shapes_rec_touching(index, side.to_itype(dbu))) & db.Region(side.to_itype(dbu))).each():
        other = polygon.bbox().to_dtype(dbu)
        dx = max(0.0, other.left - box.right, box.left - other.right)
        dy = max(0.0, other.bottom - box.top, box.bottom - other.top)
        distance = (dx * dx + dy * dy) ** 0.5
        nearest = distance if nearest is None else min(nearest, distance)
    return nearest


def bit_order(name):
    stem, _, rest = name.partition("[")
    return (stem, int(rest.rstrip("]")) if rest else -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--column", required=True, help="the column's GDS")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck, for the spacing rule of each layer")
    options = parser.parse_args()
    settings = views.read_settings(options.setup)
    design = settings["design"]
    names = views.layer_map(settings["technology"])
    text = views.deck_text(options.deck)
    inputs = views.deck_inputs(text)
    spacing = views.deck_spacing(text)

    macro = views.read_lef(options.lef).get(design)
    if macro is None:
        sys.exit(f"no macro {design} in {options.lef}")
    outline = macro.outline()
    bus = []
    for name in sorted(macro.pins, key=bit_order):
        if name.startswith("tu_out_"):
            bus.append((name, "tu_in_" + name[len("tu_out_"):]))
    supplies = [name for name in sorted(macro.pins) if macro.uses.get(name) in ("POWER", "GROUND")]
    if not bus or not supplies:
        sys.exit(f"{options.lef} has {len(bus)} bus outputs and {len(supplies)} supply pins")

    layout = db.Layout()
    layout.read(options.column)
    dbu = layout.dbu
    tops = layout.top_cells()
    cell = layout.cell(design)
    if len(tops) != 1 or cell is None:
        sys.exit(f"{options.column} needs one top cell over {design}")
    top = tops[0]
    copies = sorted((instance.dcplx_trans for instance in top.each_inst() if instance.cell_index == cell.cell_index()),
                    key=lambda place: -place.disp.y)
    if len(copies) < 2:
        sys.exit(f"{options.column} holds {len(copies)} copies of {design}")
    seams = list(zip(copies, copies[1:]))
    print(f"column {options.column}: {len(copies)} copies of {design}, {len(seams)} shared edges")

    # copies stand edge to edge
    stack = Rule("stack")
    for index, (north, south) in enumerate(seams):
        upper, lower = outline.transformed(north), outline.transformed(south)
        stack.count(abs(upper.bottom - lower.top) < dbu,
                    f"copies {index} and {index + 1}: south edge at y {upper.bottom:.3f}, north edge at y {lower.top:.3f}")
    stack.report(f"{stack.checked - stack.missed} of {stack.checked} copies stand directly on the next")

    # pins of the abstract against the drawn pin shapes and labels
    pins = Rule("pins")
    checked_layers = set()
    labels = {}
    for name in [pin for pair in bus for pin in pair] + supplies:
        shapes = macro.pins.get(name, [])
        if not shapes:
            pins.count(False, f"{name} has no shape in the LEF")
            continue
        for layer, rect in shapes:
            checked_layers.add(layer)
            if f"{layer}.PIN" not in names:
                pins.count(False, f"{name}: the layer map has no {layer}.PIN")
                continue
            drawn = layout.find_layer(*names[f"{layer}.PIN"])
            found = drawn is not None and any(
                shape.bbox() == rect.to_itype(dbu) and shape.is_box() for shape in cell.shapes(drawn).each_overlapping(rect.to_itype(dbu)))
            pins.count(found, f"{name}: no {layer}.PIN shape at {rect}")
        layer = shapes[0][0]
        if layer not in labels:
            labels[layer] = label_places(layout, cell, layout.find_layer(*names[f"{layer}.LABEL"]))
        named = any(rect.contains(place) for place in labels[layer].get(name, []) for _, rect in shapes)
        pins.count(named, f"{name}: no label on its pin")
    drawn_pins = 0
    for layer in checked_layers:
        drawn = layout.find_layer(*names[f"{layer}.PIN"])
        known = {rect.to_itype(dbu) for shapes in macro.pins.values() for pin_layer, rect in shapes if pin_layer == layer}
        for shape in cell.shapes(drawn).each():
            drawn_pins += 1
            pins.count(shape.bbox() in known, f"{layer}.PIN shape at {shape.dbbox()} is no pin of the LEF")
    pin_count = sum(len(macro.pins[name]) for pair in bus for name in pair if name in macro.pins)
    supply_count = sum(len(macro.pins[name]) for name in supplies)
    pins.report(f"{pin_count} bus and {supply_count} supply shapes of the LEF against {drawn_pins} drawn pin shapes "
                f"on {', '.join(sorted(checked_layers))}, {len(bus) * 2 + len(supplies)} labels")

    # the through bus across each edge
    through = Rule("bus")
    for index, (north, south) in enumerate(seams):
        for output, input_ in bus:
            ends = [(layer, rect.transformed(north)) for layer, rect in macro.pins.get(output, [])]
            starts = [(layer, rect.transformed(south)) for layer, rect in macro.pins.get(input_, [])]
            ok = any(layer == other and meets(end, start, dbu) for layer, end in ends for other, start in starts)
            where = ", ".join(f"{layer} {span(end)}" for layer, end in ends)
            against = ", ".join(f"{layer} {span(start)}" for layer, start in starts)
            through.count(ok, f"copies {index} and {index + 1}: {output} at {where}, {input_} at {against}")
    layers = sorted({layer for pair in bus for name in pair for layer, _ in macro.pins.get(name, [])})
    through.report(f"{through.checked - through.missed} of {through.checked} outputs meet the same bit's input "
                   f"of the next copy on {', '.join(layers)} ({len(bus)} a shared edge)")

    # straps that run the full height, continued rail to rail
    straps = {name: [(layer, rect) for layer, rect in macro.pins[name]
                     if abs(rect.bottom - outline.bottom) < dbu and abs(rect.top - outline.top) < dbu]
              for name in supplies}
    metal = {}
    for name in supplies:
        for layer, rect in straps[name]:
            if layer not in metal:
                metal[layer] = db.Region(cell.begin_shapes_rec(layout.layer(*names[layer])))
    supply = Rule("supply")
    drawn_full = 0
    for layer in metal:
        wanted = db.Region([rect.to_itype(dbu) for name in supplies for other, rect in straps[name] if other == layer])
        bare = wanted - metal[layer]
        for name in supplies:
            for other, rect in straps[name]:
                if other != layer:
                    continue
                ok = bare.interacting(db.Region(rect.to_itype(dbu))).is_empty()
                drawn_full += ok
                supply.count(ok, f"{name} strap at {span(rect)} is not drawn over its full height on {layer}")
    continued = 0
    for index, (north, south) in enumerate(seams):
        for name in supplies:
            for layer, rect in straps[name]:
                upper = rect.transformed(north)
                ok = any(layer == other and meets(upper, lower.transformed(south), dbu) for other, lower in straps[name])
                continued += ok
                supply.count(ok, f"copies {index} and {index + 1}: {name} strap on {layer} at {span(upper)} has no "
                                 f"strap below it")
    per_net = ", ".join(f"{len(straps[name])} {name}" for name in supplies)
    strap_layers = ", ".join(sorted({layer for name in supplies for layer, _ in straps[name]}))
    total = sum(len(straps[name]) for name in supplies)
    supply.report(f"{drawn_full} of {total} straps a copy ({per_net}) drawn full height on {strap_layers}, "
                  f"{continued} of {total * len(seams)} continued rail to rail into the next copy")

    # nothing but those pins within a spacing rule of each shared edge
    allowed = {}
    for name in [pin for pair in bus for pin in pair] + supplies:
        for layer, rect in macro.pins.get(name, []):
            allowed.setdefault(layer, []).append(rect)
    layer_names = {}
    for name, (number, datatype) in names.items():
        stem = name.split(".")[0]
        if name == stem or name.endswith(".PIN"):
            layer_names[number, datatype] = stem
    drawn_bands = [spacing[variable] for variable, source in inputs.items()
                   if variable in spacing and layout.find_layer(*source) is not None]
    fallback = max(drawn_bands)
    checks = []
    for variable, source in inputs.items():
        band = spacing.get(variable, fallback)
        stem = layer_names.get(source, variable)
        checks.append((source, band, stem))
        if f"{stem}.PIN" in names:
            checks.append((names[f"{stem}.PIN"], band, stem))
    edge = Rule("edge")
    recurring = {}
    seen = []
    for source, band, stem in checks:
        index = layout.find_layer(*source)
        if index is None or cell.begin_shapes_rec(index).at_end():
            continue
        seen.append(band)
        for seam, (north, south) in enumerate(seams):
            upper, lower = outline.transformed(north), outline.transformed(south)
            strip = db.DBox(min(upper.left, lower.left), upper.bottom - band, max(upper.right, lower.right), upper.bottom + band)
            found = db.Region(top.begin_shapes_rec_touching(index, strip.to_itype(dbu))) & db.Region(strip.to_itype(dbu))
            if found.is_empty():
                continue
            own = db.Region()
            for place in (north, south):
                for rect in allowed.get(stem, []):
                    own.insert(rect.transformed(place).to_itype(dbu))
            for polygon in (found - own).merged().each():
                box = polygon.bbox().to_dtype(dbu)
                below = box.center().y < upper.bottom
                gap = upper.bottom - box.top if below else box.bottom - upper.bottom
                place = south if below else north
                key = (stem, band, below, round(box.left - place.disp.x, 4), round(box.right - place.disp.x, 4), round(gap, 4))
                recurring.setdefault(key, []).append((seam, clearance(top, index, box, upper.bottom, dbu)))
    for (stem, band, below, left, right, gap), found in recurring.items():
        side = "north edge of the copy below" if below else "south edge of the copy above"
        distances = [distance for _, distance in found if distance is not None]
        across = f"{min(distances):.3f} um from the nearest shape of the layer" if distances else "no shape of the layer within 1 um"
        edge.count(False, f"{stem} at x {left:.3f} to {right:.3f}, {gap:.3f} um inside the {side} (band {band:.3f}), "
                          f"at {len(found)} of {len(seams)} shared edges; {across} across the edge", len(found))
    blanket = []
    for layer, rect in macro.obstructions:
        reaches = rect.bottom < outline.bottom + fallback or rect.top > outline.top - fallback
        if not reaches:
            continue
        if rect == outline:
            blanket.append(layer)
        else:
            edge.count(False, f"LEF obstruction on {layer} at {rect} reaches the north or south edge")
    for name, shapes in macro.pins.items():
        if name in supplies or any(name in pair for pair in bus):
            continue
        for layer, rect in shapes:
            if rect.bottom < outline.bottom + fallback or rect.top > outline.top - fallback:
                edge.count(False, f"LEF pin {name} on {layer} at {rect} reaches the north or south edge")
    edge.report(f"{edge.missed} shapes of other nets within the spacing rule of the {len(seams)} shared edges "
                f"({len(seen)} drawn layers, bands of {min(seen):.3f} to {max(seen):.3f} um from the deck)")
    if blanket:
        print(f"note: the LEF closes {', '.join(blanket)} over the whole outline, edges included; the edge rule "
              f"judges the drawn shapes there")

    rules = (stack, pins, through, supply, edge)
    failed = [rule.name for rule in rules if rule.missed]
    print(f"column check {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
