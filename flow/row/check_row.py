#!/usr/bin/env python3
"""Checks a row of abutted copies: the through bus meets across each seam, the supply straps stand where the chip's
M8 feeds them, and nothing else comes near a seam."""

import argparse
import sys

import klayout.db as db

import row_views
import views
from check_column import Rule, bit_order, label_places


def span(box):
    return f"y {box.bottom:.3f} to {box.top:.3f}"


def meets(west, east, dbu):
    """A pin on a copy's east edge meets one on the next copy's west edge when both span the same y and touch."""
    return (abs(west.bottom - east.bottom) < dbu and abs(west.top - east.top) < dbu
            and west.left <= east.left and east.left <= west.right + dbu)


def clearance(top, indexes, box, edge_x, dbu, reach=1.0):
    """How far a shape near a seam stands from the nearest shape of its layer, drawn or pin, on the other side, if
    within reach."""
    west = box.center().x < edge_x
    side = db.DBox(edge_x, box.bottom - reach, edge_x + reach, box.top + reach) if west else \
        db.DBox(edge_x - reach, box.bottom - reach, edge_x, box.top + reach)
    shapes = db.Region()
    for index in indexes:
        shapes += db.Region(top.begin_shapes_rec_touching(index, side.to_itype(dbu)))
    nearest = None
    for polygon in (shapes & db.Region(side.to_itype(dbu))).each():
        other = polygon.bbox().to_dtype(dbu)
        dx = max(0.0, other.left - box.right, box.left - other.right)
        dy = max(0.0, other.bottom - box.top, box.bottom - other.top)
        distance = (dx * dx + dy * dy) ** 0.5
        nearest = distance if nearest is None else min(nearest, distance)
    return nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--row", required=True, help="the row's GDS")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck, for the spacing rule of each layer")
    parser.add_argument("--feed-pitch", type=float, default=20.0, help="pitch of the chip's M8 straps of one rail, um")
    parser.add_argument("--feed-vdd", type=float, default=10.0, help="y of the lowest VDD strap on M8, um")
    parser.add_argument("--feed-vss", type=float, default=20.0, help="y of the lowest VSS strap on M8, um")
    options = parser.parse_args()
    settings = row_views.read_settings(options.setup)
    design = settings["design"]
    names = views.layer_map(settings["technology"])
    text = views.deck_text(options.deck)
    inputs = views.deck_inputs(text)
    spacing = views.deck_spacing(text)
    stack = row_views.metal_stack(settings["tech_lef"])
    top_layer = settings["top_layer"]
    stack_names = [layer for layer, _ in stack]
    above = [layer for layer in stack_names[stack_names.index(top_layer) + 1:] if layer in names]
    metals = [layer for layer, kind in stack[:stack_names.index(top_layer) + 1] if kind == "ROUTING"]

    macro = views.read_lef(options.lef).get(design)
    if macro is None:
        sys.exit(f"no macro {design} in {options.lef}")
    outline = macro.outline()
    bus = []
    for name in sorted(macro.pins, key=bit_order):
        if name.startswith("tu_out_"):
            bus.append((name, "tu_in_" + name[len("tu_out_"):]))
    supplies = [name for name in sorted(macro.pins) if macro.uses.get(name) in ("POWER", "GROUND")]
    rails = {"VDD": options.feed_vdd, "VSS": options.feed_vss}
    if not bus or sorted(supplies) != sorted(rails):
        sys.exit(f"{options.lef} has {len(bus)} bus outputs and the supply pins {', '.join(supplies) or 'none'}, "
                 f"not {' and '.join(rails)}")

    layout = db.Layout()
    layout.read(options.row)
    dbu = layout.dbu
    tops = layout.top_cells()
    cell = layout.cell(design)
    if len(tops) != 1 or cell is None:
        sys.exit(f"{options.row} needs one top cell over {design}")
    top = tops[0]
    copies = sorted((instance.dcplx_trans for instance in top.each_inst() if instance.cell_index == cell.cell_index()),
                    key=lambda place: place.disp.x)
    if len(copies) < 2:
        sys.exit(f"{options.row} holds {len(copies)} copies of {design}")
    seams = list(zip(copies, copies[1:]))
    print(f"row {options.row}: {len(copies)} copies of {design}, {len(seams)} seams")

    # copies stand edge to edge at one height
    abut = Rule("abut")
    for index, (west, east) in enumerate(seams):
        left, right = outline.transformed(west), outline.transformed(east)
        abut.count(abs(left.right - right.left) < dbu,
                   f"copies {index} and {index + 1}: east edge at x {left.right:.3f}, west edge at x {right.left:.3f}")
        abut.count(abs(left.bottom - right.bottom) < dbu,
                   f"copies {index} and {index + 1}: south edges at y {left.bottom:.3f} and {right.bottom:.3f}")
    abut.report(f"{abut.checked - abut.missed} of {abut.checked} edges and heights of neighbouring copies agree")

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
        if drawn is None:
            continue
        known = {rect.to_itype(dbu) for shapes in macro.pins.values() for pin_layer, rect in shapes if pin_layer == layer}
        for shape in cell.shapes(drawn).each():
            drawn_pins += 1
            pins.count(shape.bbox() in known, f"{layer}.PIN shape at {shape.dbbox()} is no pin of the LEF")
    pin_count = sum(len(macro.pins[name]) for pair in bus for name in pair if name in macro.pins)
    supply_count = sum(len(macro.pins[name]) for name in supplies)
    pins.report(f"{pin_count} bus and {supply_count} supply shapes of the LEF against {drawn_pins} drawn pin shapes "
                f"on {', '.join(sorted(checked_layers))}, {len(bus) * 2 + len(supplies)} labels")

    # the through bus across each seam
    through = Rule("bus")
    met = {}
    for index, (west, east) in enumerate(seams):
        for output, input_ in bus:
            ends = [(layer, rect.transformed(west)) for layer, rect in macro.pins.get(output, [])]
            starts = [(layer, rect.transformed(east)) for layer, rect in macro.pins.get(input_, [])]
            joined = [layer for layer, end in ends for other, start in starts if layer == other and meets(end, start, dbu)]
            for layer in joined[:1]:
                met[layer] = met.get(layer, 0) + 1
            where = ", ".join(f"{layer} {span(end)}" for layer, end in ends)
            against = ", ".join(f"{layer} {span(start)}" for layer, start in starts)
            through.count(bool(joined), f"copies {index} and {index + 1}: {output} at {where}, {input_} at {against}")
    on_layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(met.items()))
    through.report(f"{through.checked - through.missed} of {through.checked} outputs on a copy's east edge meet the "
                   f"same bit's input on the next copy's west edge ({len(bus)} a seam; {on_layers or 'none'})")

    # supply straps that run the full height, alternating, under the chip's M8
    supply = Rule("supply")
    straps = []
    for name in supplies:
        full = [(layer, rect) for layer, rect in macro.pins[name]
                if abs(rect.bottom - outline.bottom) < dbu and abs(rect.top - outline.top) < dbu]
        for layer, rect in macro.pins[name]:
            supply.count(layer == top_layer, f"{name} pin shape at {rect} on {layer}, not on {top_layer}")
            supply.count(any(other == layer and rect.inside(strap) for other, strap in full),
                         f"{name} pin shape at {rect} on {layer} lies in no strap of the full height")
        straps += [(rect.left, name, layer, rect) for layer, rect in full]
    straps.sort(key=lambda strap: strap[0])
    counts = {name: sum(1 for strap in straps if strap[1] == name) for name in supplies}
    for name in supplies:
        supply.count(counts[name] > 0, f"{name} has no strap of the full height")
    for (_, first, _, left), (_, second, _, right) in zip(straps, straps[1:]):
        supply.count(first != second, f"{first} straps at x {left.left:.3f} and {right.left:.3f} stand side by side")
        supply.count(left.right < right.left, f"straps at x {left.left:.3f} and {right.left:.3f} overlap")
    metal = {}
    for _, _, layer, _ in straps:
        if layer not in metal:
            metal[layer] = db.Region(cell.begin_shapes_rec(layout.layer(*names[layer])))
    drawn_full = 0
    for _, name, layer, rect in straps:
        ok = (db.Region(rect.to_itype(dbu)) - metal[layer]).is_empty()
        drawn_full += ok
        supply.count(ok, f"{name} strap at x {rect.left:.3f} to {rect.right:.3f} is not drawn over its full height")
    feeds = 0
    for index, place in enumerate(copies):
        placed = outline.transformed(place)
        for name, first in rails.items():
            heights = []
            y = first
            while y <= placed.top:
                if y >= placed.bottom:
                    heights.append(y)
                y += options.feed_pitch
            for _, strap_name, _, rect in straps:
                if strap_name != name:
                    continue
                reached = [y for y in heights if rect.transformed(place).bottom <= y <= rect.transformed(place).top]
                feeds += len(reached)
                supply.count(bool(reached) and len(reached) == len(heights),
                             f"copy {index}: {name} strap at x {rect.transformed(place).left:.3f} meets "
                             f"{len(reached)} of the {len(heights)} {name} straps of M8 over the copy")
    for layer in above:
        for key in (layer, f"{layer}.PIN"):
            index = layout.find_layer(*names[key]) if key in names else None
            if index is not None and not cell.begin_shapes_rec(index).at_end():
                supply.count(False, f"the layout draws {key} over the copy, where the chip's M8 and above run")
    for layer, rect in macro.obstructions:
        supply.count(layer not in above, f"LEF obstruction on {layer} at {rect}, above the supply pins")
    per_net = ", ".join(f"{counts[name]} {name}" for name in supplies)
    feed_text = ", ".join(f"{name} from y {first:g} um" for name, first in rails.items())
    supply.report(f"{drawn_full} of {len(straps)} straps a copy ({per_net}) drawn full height on {top_layer} and "
                  f"alternating, {feeds // len(copies)} feed points a copy and {feeds} in the row from the chip's M8 "
                  f"every {options.feed_pitch:g} um ({feed_text}), nothing drawn on {', '.join(above)}")

    # nothing but the bus pins within the seam band or a spacing rule of each seam
    allowed = {}
    for name in [pin for pair in bus for pin in pair]:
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
        stem = layer_names.get(source, variable)
        band = spacing.get(variable, fallback)
        if stem in metals:
            band = max(band, settings["seam_band"])
        checks.append((source, band, stem))
        if f"{stem}.PIN" in names:
            checks.append((names[f"{stem}.PIN"], band, stem))
    stem_layers = {}
    for source, _, stem in checks:
        index = layout.find_layer(*source)
        if index is not None:
            stem_layers.setdefault(stem, []).append(index)
    edge = Rule("edge")
    recurring = {}
    seen = []
    for source, band, stem in checks:
        index = layout.find_layer(*source)
        if index is None or cell.begin_shapes_rec(index).at_end():
            continue
        seen.append(band)
        for seam, (west, east) in enumerate(seams):
            left, right = outline.transformed(west), outline.transformed(east)
            strip = db.DBox(left.right - band, min(left.bottom, right.bottom), left.right + band, max(left.top, right.top))
            found = db.Region(top.begin_shapes_rec_touching(index, strip.to_itype(dbu))) & db.Region(strip.to_itype(dbu))
            if found.is_empty():
                continue
            own = db.Region()
            for place in (west, east):
                for rect in allowed.get(stem, []):
                    own.insert(rect.transformed(place).to_itype(dbu))
            for polygon in (found - own).merged().each():
                box = polygon.bbox().to_dtype(dbu)
                on_west = box.center().x < left.right
                gap = left.right - box.right if on_west else box.left - left.right
                place = west if on_west else east
                key = (stem, band, on_west, round(box.bottom - place.disp.y, 4), round(box.top - place.disp.y, 4), round(gap, 4))
                recurring.setdefault(key, []).append((seam, clearance(top, stem_layers[stem], box, left.right, dbu)))
    for (stem, band, on_west, bottom, top_y, gap), found in recurring.items():
        side = "east edge of the copy to the west" if on_west else "west edge of the copy to the east"
        distances = [distance for _, distance in found if distance is not None]
        across = f"{min(distances):.3f} um from the nearest shape of the layer" if distances else "no shape of the layer within 1 um"
        edge.count(False, f"{stem} at y {bottom:.3f} to {top_y:.3f}, {gap:.3f} um inside the {side} (band {band:.3f}), "
                          f"at {len(found)} of {len(seams)} seams; {across} across the seam", len(found))
    blanket = []
    for layer, rect in macro.obstructions:
        if rect.left >= outline.left + fallback and rect.right <= outline.right - fallback:
            continue
        if rect == outline:
            blanket.append(layer)
        else:
            edge.count(False, f"LEF obstruction on {layer} at {rect} reaches the west or east edge")
    for name, shapes in macro.pins.items():
        if name in supplies or any(name in pair for pair in bus):
            continue
        for layer, rect in shapes:
            if rect.left < outline.left + fallback or rect.right > outline.right - fallback:
                edge.count(False, f"LEF pin {name} on {layer} at {rect} reaches the west or east edge")
    edge.report(f"{edge.missed} shapes other than the bus pins near the {len(seams)} seams ({len(seen)} drawn layers, "
                f"bands of {min(seen):.3f} to {max(seen):.3f} um, {settings['seam_band']:g} um on "
                f"{metals[0]} to {metals[-1]})")
    if blanket:
        print(f"note: the LEF closes {', '.join(blanket)} over the whole outline, edges included; the edge rule "
              f"judges the drawn shapes there")

    rules = (abut, pins, through, supply, edge)
    failed = [rule.name for rule in rules if rule.missed]
    print(f"row check {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
