#!/usr/bin/env python3
"""Lists the masks of a metal revision that differ from its base, layer by layer, from the two final GDS files."""

import argparse
import collections
import os
import sys
import time
import tkinter

import klayout.db as db

# the imported helpers would otherwise leave a __pycache__ folder in the source tree
sys.dont_write_bytecode = True
from base_digest import gds_digest, layer_names, layer_order, read_settings

TILE_UM = 25
BOX_LIMIT = 10
PAD_LIMIT = 10
# the DEF reader names the via cells so, and some of the kit's cells draw V1 and M2 themselves
VIA_PREFIX = "VIA_"
INSTANCE_NAME = 1
COLUMNS = ("layer", "gds", "changed", "xor_area_um2", "xor_polygons", "xor_bbox_um", "labels_differing", "compared")


class Side:
    def __init__(self, role, path):
        if not os.path.isfile(path):
            raise OSError(f"no {role} GDS {path}")
        self.role, self.path = role, path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[f"{info.layer}/{info.datatype}"] = index
        placed = {instance.cell_index for instance in self.top.each_inst()}
        self.vias = {index: self.layout.cell(index) for index in placed
                     if self.layout.cell(index).name.startswith(VIA_PREFIX)}

    def via_layers(self):
        return {key for key, layer in self.layers.items() for cell in self.vias.values()
                if not cell.shapes(layer).is_empty()}

    def region(self, key, box=None):
        if key not in self.layers:
            return db.Region()
        if box is None:
            return db.Region(self.top.begin_shapes_rec(self.layers[key]))
        return db.Region(self.top.begin_shapes_rec_touching(self.layers[key], box))

    def labels(self, key):
        found = collections.Counter()
        if key in self.layers:
            for text in db.Texts(self.top.begin_shapes_rec(self.layers[key])).each():
                found[(text.string, text.x, text.y)] += 1
        return found


def micron(value, dbu):
    return f"{value * dbu:.5f}".rstrip("0").rstrip(".")


def box_text(box, dbu):
    return " ".join(micron(value, dbu) for value in (box.left, box.bottom, box.right, box.top))


# the layer is compared tile by tile on up to four threads, and the pieces are merged again afterwards, so that
# the polygon count does not depend on the tiles
def xor(base, revision, key, threads):
    processor = db.TilingProcessor()
    processor.dbu = base.layout.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    for side in (base, revision):
        if key in side.layers:
            processor.input(side.role, side.layout, side.top.cell_index(), side.layers[key])
        else:
            processor.input(side.role, db.Region())
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, base ^ revision)")
    processor.execute(f"xor of {key}")
    return result.merged()


def placements(instance):
    trans = instance.cplx_trans
    if not instance.is_regular_array():
        yield trans
        return
    for column in range(instance.na):
        for row in range(instance.nb):
            yield db.ICplxTrans(db.Trans(instance.a * column + instance.b * row)) * trans


def via_pads(side, key):
    """The shapes that the via cells placed in the top cell draw on one layer, by cell and placement."""
    pads = {}
    if key not in side.layers:
        return pads
    shapes = {index: db.Region(cell.shapes(side.layers[key])) for index, cell in side.vias.items()}
    for instance in side.top.each_inst():
        index = instance.cell_index
        if index in shapes and not shapes[index].is_empty():
            for trans in placements(instance):
                pads[(instance.cell.name, str(trans))] = (shapes[index], trans)
    return pads


def cells_at(side, key, pin_key, box):
    """The cells other than vias that overlap a box, by name, their shapes on a layer and those of their pins."""
    names = []
    shapes = db.Region()
    pins = db.Region()
    for instance in side.top.each_overlapping_inst(box):
        if instance.cell_index in side.vias:
            continue
        name = instance.property(INSTANCE_NAME) if instance.has_prop_id() else None
        names.append(f"{name} ({instance.cell.name})" if name else instance.cell.name)
        if key not in side.layers:
            continue

        # the kit's cells mark a pin by a label on the pin layer alone, so a pin is a shape that holds such a label
        drawn = db.Region(instance.cell.begin_shapes_rec(side.layers[key])).merged()
        labels = db.Texts()
        if pin_key in side.layers:
            labels = db.Texts(instance.cell.begin_shapes_rec(side.layers[pin_key]))
        for trans in placements(instance):
            shapes += drawn.transformed(trans)
            pins += drawn.interacting(labels).transformed(trans)
    return ", ".join(sorted(names)) or "no cell", shapes, pins


def pad_notes(base, revision, key, name, pin_key):
    dbu = base.layout.dbu
    base_pads, revision_pads = via_pads(base, key), via_pads(revision, key)
    added = sorted(set(revision_pads) - set(base_pads))
    removed = sorted(set(base_pads) - set(revision_pads))
    if not added and not removed:
        return [f"{name} pads of the via cells: none added or removed"]

    # a pad changes the mask only where it sticks out of the other layout's shapes on its layer, such as the pin
    # of the cell that it lands on
    kinds = collections.Counter()
    outside = []
    for change, pads, own, other in (("added", added, revision_pads, base), ("removed", removed, base_pads, revision)):
        for pad in pads:
            shapes, trans = own[pad]
            region = shapes.transformed(trans)
            cells, cell_shapes, pins = cells_at(other, key, pin_key, region.bbox())
            left = region - other.region(key, region.bbox())
            if not left.is_empty():
                outside.append((change, pad, region, left, cells))
            elif (region - pins).is_empty():
                kinds["pin"] += 1
            elif (region - cell_shapes).is_empty():
                kinds["cell"] += 1
            else:
                kinds["wiring"] += 1

    area = sum(left.area() for *_, left, _ in outside) * dbu * dbu
    lines = [f"{name} pads of the via cells: {len(added)} added and {len(removed)} removed, of which {kinds['pin']} "
             f"lie wholly inside a pin of the cells below them, {kinds['cell']} inside other {name} of those cells, "
             f"{kinds['wiring']} inside the other layout's {name} with its wires and pads, and {len(outside)} stick "
             f"out of the other layout's {name}" + (f" by {area:.8f} um2" if outside else "")]
    for change, pad, region, left, cells in outside[:PAD_LIMIT]:
        lines.append(f"  {change} {pad[0]} at {box_text(region.bbox(), dbu)} um, "
                     f"{left.area() * dbu * dbu:.8f} um2 outside at {box_text(left.bbox(), dbu)} um, over {cells}")
    if len(outside) > PAD_LIMIT:
        lines.append(f"  and {len(outside) - PAD_LIMIT} more")
    return lines


def compare(base, revision, settings, threads):
    names, revision_keys = layer_names(settings)
    base_hashes = gds_digest(base.path, settings)["layers"]
    revision_hashes = gds_digest(revision.path, settings)["layers"]
    pad_layers = (base.via_layers() | revision.via_layers()) - revision_keys
    dbu = base.layout.dbu

    rows = []
    changed = []
    notes = []
    for key in sorted(set(base_hashes) | set(revision_hashes), key=layer_order):
        name = names.get(key) or key
        found, reference = revision_hashes.get(key), base_hashes.get(key)
        if found and reference and found["sha256"] == reference["sha256"]:
            rows.append((name, key, "no", f"{0:.8f}", "0", "-", "0", "hash"))
            continue

        difference = xor(base, revision, key, threads)
        base_labels, revision_labels = base.labels(key), revision.labels(key)
        labels = sum(((base_labels - revision_labels) + (revision_labels - base_labels)).values())
        differs = not difference.is_empty() or labels > 0 or not (found and reference)
        compared = "geometry" if found and reference else f"{'base' if reference else 'revision'} only"
        bbox = box_text(difference.bbox(), dbu) if not difference.is_empty() else "-"
        rows.append((name, key, "yes" if differs else "no", f"{difference.area() * dbu * dbu:.8f}",
                     str(difference.count()), bbox, str(labels), compared))
        if differs:
            changed.append(name)

        if key in pad_layers:
            pin_key = next((other for other, label in names.items() if label == f"{name}.PIN"), None)
            notes.extend(pad_notes(base, revision, key, name, pin_key))
        if differs and key not in revision_keys and not difference.is_empty():
            boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.bottom, box.left))
            where = "at" if len(boxes) <= BOX_LIMIT else f"the first {BOX_LIMIT} at"
            notes.append(f"{name} differs in {len(boxes)} {'place' if len(boxes) == 1 else 'places'}, {where} (um)")
            notes.extend(f"  {box_text(box, dbu)}" for box in boxes[:BOX_LIMIT])
    return rows, changed, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base layout's GDS")
    parser.add_argument("revision", help="the revision's GDS")
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl), for the layer names")
    parser.add_argument("--out", help="the file to write the list to, besides the standard output")
    parser.add_argument("--threads", type=int, choices=range(1, 5), default=4, help="threads of the comparison")
    options = parser.parse_args()

    started = time.time()
    try:
        settings = read_settings(options.setup)
        base = Side("base", options.base)
        revision = Side("revision", options.revision)
        if base.layout.dbu != revision.layout.dbu:
            raise ValueError(f"the database units differ, {base.layout.dbu} and {revision.layout.dbu} um")
        rows, changed, notes = compare(base, revision, settings, options.threads)
    except (OSError, ValueError, RuntimeError, tkinter.TclError) as error:
        print(f"error: cannot compare the layouts: {error}", file=sys.stderr)
        return 2

    lines = ["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
    lines.append("")
    lines.append(f"{len(changed)} of {len(rows)} layers differ" + (f": {', '.join(changed)}" if changed else ""))
    if base.top.name != revision.top.name:
        lines.append(f"the top cells differ in name, {base.top.name} and {revision.top.name}")
    lines.extend(notes)
    lines.append(f"made by flow/pochard_cde/mask_changes.py from {options.base} (base) and {options.revision} "
                 f"(revision)")
    text = "".join(line + "\n" for line in lines)
    if options.out:
        with open(options.out + ".new", "w") as file:
            file.write(text)
        os.replace(options.out + ".new", options.out)
    sys.stdout.write(text)
    print(f"info  compared in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
