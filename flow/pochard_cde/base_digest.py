#!/usr/bin/env python3
"""Writes the digest of a final layout that a metal revision is built on, and checks a rebuilt layout against it."""

import argparse
import collections
import hashlib
import json
import os
import re
import sys
import time
import tkinter
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from check_floorplan import Checks

# layers that a metal revision may change
REVISION_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6")
GRID = (10, 8)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
COMPONENT_CLAUSES = PLACEMENTS | {"UNPLACED", "SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER",
                                  "PROPERTY", "MASKSHIFT"}
PIN_CLAUSES = PLACEMENTS | {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                            "USE", "PORT", "LAYER", "POLYGON", "VIA", "ANTENNAPINPARTIALMETALAREA",
                            "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
                            "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                            "ANTENNAPINMAXCUTCAR"}


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    return {"design": tcl.eval("set design"), "technology": tcl.eval("set klayout_tech")}


def sha256(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


def repository_name(path):
    name = os.path.relpath(os.path.abspath(path), REPOSITORY)
    return os.path.basename(path) if name.startswith("..") else name


def clauses(words, allowed, where):
    found = []
    for word in words:
        if word == "+":
            found.append([])
        elif not found:
            raise ValueError(f"{where}: '{word}' before the first clause")
        else:
            found[-1].append(word)
    for clause in found:
        if not clause or clause[0] not in allowed:
            raise ValueError(f"{where}: cannot read the clause '+ {' '.join(clause)}'")
    return found


def read_def(path):
    """UNITS, DIEAREA and the COMPONENTS and PINS records of a DEF, each record as its list of words."""
    units = die = None
    sections = {}
    section = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.replace(";", " ; ").split()
            if section is None:
                if not fields:
                    continue
                if fields[0] == "UNITS":
                    units = int(fields[3])
                elif fields[0] == "DIEAREA":
                    die = [int(word) for word in fields[1:] if re.fullmatch(r"-?\d+", word)]
                    if len(die) < 4 or len(die) % 2:
                        raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
                elif fields[0] in ("COMPONENTS", "PINS") and fields[0] not in sections:
                    section = fields[0]
                    declared = int(fields[1])
                    records = []
                    words = []
                    start = number + 1
                elif set(sections) == {"COMPONENTS", "PINS"}:
                    break
                continue

            if fields[:2] == ["END", section]:
                if words:
                    raise ValueError(f"{path}:{start}: record left open at END {section}")
                if len(records) != declared:
                    raise ValueError(f"{path}: {section} declares {declared} records and holds {len(records)}")
                sections[section] = records
                section = None
                continue
            if not words:
                start = number
            words.extend(fields)
            if words[-1] == ";":
                if words.count(";") > 1 or words[0] != "-" or len(words) < 3:
                    raise ValueError(f"{path}:{start}: cannot read '{' '.join(words)}'")
                records.append((start, words[1:-1]))
                words = []
    if section is not None:
        raise ValueError(f"{path}: no END {section}")
    for name, value in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", sections.get("COMPONENTS")),
                        ("PINS", sections.get("PINS"))):
        if value is None:
            raise ValueError(f"{path} has no {name}")

    components = []
    for number, words in sections["COMPONENTS"]:
        name, master = words[:2]
        status, x, y, orientation = "UNPLACED", None, None, None
        for clause in clauses(words[2:], COMPONENT_CLAUSES, f"{path}:{number}"):
            if clause[0] in PLACEMENTS:
                if len(clause) != 6 or clause[1] != "(" or clause[4] != ")":
                    raise ValueError(f"{path}:{number}: cannot read the place '+ {' '.join(clause)}'")
                status, x, y, orientation = clause[0], int(clause[2]), int(clause[3]), clause[5]
        components.append((name, master, x, y, orientation, status))

    pins = []
    for number, words in sections["PINS"]:
        clauses(words[1:], PIN_CLAUSES, f"{path}:{number}")
        pins.append(" ".join(words))
    return {"units": units, "die": die, "components": components, "pins": pins}


class Grid:
    def __init__(self, die, columns, rows):
        self.x0, self.y0 = min(die[0::2]), min(die[1::2])
        self.width, self.height = max(die[0::2]) - self.x0, max(die[1::2]) - self.y0
        self.columns, self.rows = columns, rows

    def tile(self, x, y):
        if x is None:
            return "unplaced"
        column = min(self.columns - 1, max(0, (x - self.x0) * self.columns // self.width))
        row = min(self.rows - 1, max(0, (y - self.y0) * self.rows // self.height))
        return f"x{column:02d}_y{row:02d}"

    def tiles(self):
        return [f"x{column:02d}_y{row:02d}" for column in range(self.columns) for row in range(self.rows)]

    def bounds(self, tile, units):
        column, row = (int(part[1:]) for part in tile.split("_"))
        return (
            (self.x0 + column * self.width / self.columns) / units,
            (self.y0 + row * self.height / self.rows) / units,
            (self.x0 + (column + 1) * self.width / self.columns) / units,
            (self.y0 + (row + 1) * self.height / self.rows) / units,
        )


def cell_record(component):
    name, master, x, y, orientation, status = component
    return f"{name} {master} UNPLACED" if x is None else f"{name} {master} {x} {y} {orientation} {status}"


def def_digest(layout, grid):
    tiles = {tile: [] for tile in grid.tiles()}
    for component in layout["components"]:
        tiles.setdefault(grid.tile(component[2], component[3]), []).append(cell_record(component))
    units = layout["units"]
    return {
        "cells": {
            "grid": [grid.columns, grid.rows],
            "tile_um": [round(grid.width / grid.columns / units, 6), round(grid.height / grid.rows / units, 6)],
            "tiles": {tile: {"count": len(records), "sha256": sha256(sorted(records))}
                      for tile, records in tiles.items()},
            "total": {"count": len(layout["components"]),
                      "sha256": sha256(sorted(cell_record(component) for component in layout["components"]))},
        },
        "die": {"area_um": [value / units for value in layout["die"]],
                "sha256": sha256([f"UNITS {units} DIEAREA {' '.join(map(str, layout['die']))}"])},
        "pins": {"count": len(layout["pins"]), "sha256": sha256(sorted(layout["pins"]))},
    }, tiles


def layer_names(settings):
    """Names of the GDS layers from the kit's LEF and DEF layer map, and from its layer properties otherwise."""
    technology = db.Technology()
    technology.load(settings["technology"])
    options = technology.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map
    names = {}
    # the technology's base path counts from the flow's folder, so the properties are looked up beside it
    properties = os.path.join(os.path.dirname(settings["technology"]), technology.layer_properties_file)
    if technology.layer_properties_file and os.path.isfile(properties):
        for entry in ElementTree.parse(properties).getroot().iter("properties"):
            match = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", entry.findtext("source") or "")
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", " ".join((entry.findtext("name") or "").split()))
            if match and name:
                names[f"{match.group(1)}/{match.group(2)}"] = name
    revision = set()
    for line in mapping.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+) : (\d+)/(\d+)\s*", line)
        if match:
            key = f"{match.group(2)}/{match.group(3)}"
            names[key] = match.group(1)
            if match.group(1) in REVISION_LAYERS:
                revision.add(key)
    unresolved = set(REVISION_LAYERS) - {names[key] for key in revision}
    if unresolved:
        raise ValueError(f"the layer map of {settings['technology']} names no GDS layer for "
                         f"{', '.join(sorted(unresolved))}")
    return names, revision


def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        polygon = shape.polygon
        return f"box {polygon.bbox()}" if polygon.is_box() else f"polygon {polygon}"
    if shape.is_text():
        return f"text {shape.text} {shape.text_size}"
    return f"other {shape}"


def gds_digest(path, settings):
    """A hash per layer over the shapes of every cell on it and the placements of the cells that reach it."""
    names, revision = layer_names(settings)
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells ({', '.join(tops[:4])})")
    top = layout.top_cells()[0]
    cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    keys = {index: f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
            for index in layout.layer_indexes()}

    used = set(top.called_cells()) | {top.cell_index()}
    reached = {}
    for index in layout.each_cell_bottom_up():
        if index not in used:
            continue
        cell = layout.cell(index)
        layers = {layer for layer in keys if not cell.shapes(layer).is_empty()}
        for child in cell.each_child_cell():
            layers |= reached[child]
        reached[index] = layers

    # each cell adds its name, its own shapes and its placements of cells that reach the layer, in the order of
    # the cell names, so the hash does not follow the order of the file
    hashes = {layer: hashlib.sha256() for layer in keys}
    shapes = collections.Counter()
    placements = collections.Counter()
    for index in sorted(used, key=cell_names.get):
        cell = layout.cell(index)
        lines = collections.defaultdict(list)
        for instance in cell.each_inst():
            child = instance.cell_index
            trans = instance.cplx_trans if instance.is_complex() else instance.trans
            text = f"place {cell_names[child]} {trans}"
            if instance.is_regular_array():
                text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
            for layer in reached[child]:
                lines[layer].append(text)
        for layer in reached[index]:
            own = [shape_text(shape) for shape in cell.shapes(layer).each()]
            shapes[layer] += len(own)
            placements[layer] += len(lines[layer])
            hashes[layer].update(f"cell {cell.name}\n".encode())
            hashes[layer].update("".join(line + "\n" for line in sorted(own) + sorted(lines[layer])).encode())

    layers = {}
    for layer in set().union(*reached.values()):
        key = keys[layer]
        if key in layers:
            raise ValueError(f"{path} holds layer {key} twice")
        layers[key] = {"base": key not in revision, "name": names.get(key, ""), "sha256": hashes[layer].hexdigest(),
                       "shapes": shapes[layer], "placements": placements[layer]}
    return {"top": top.name, "layers": layers}


def layer_order(key):
    return tuple(int(part) for part in key.split("/"))


def dump(value, indent=1):
    if isinstance(value, dict) and any(isinstance(item, dict) for item in value.values()):
        pad = " " * indent
        items = sorted(value.items(), key=lambda item: (item[0] != "generated_by", item[0]))
        inner = ",\n".join(f"{pad}{json.dumps(key)}: {dump(item, indent + 1)}" for key, item in items)
        return "{\n" + inner + "\n" + " " * (indent - 1) + "}"
    return json.dumps(value, sort_keys=True)


def write(options, settings):
    try:
        started = time.time()
        layout = read_def(options.def_file)
        record, _ = def_digest(layout, Grid(layout["die"], *GRID))
        read = time.time()
        record["gds"] = gds_digest(options.gds, settings)
    except (OSError, ValueError, IndexError, RuntimeError) as error:
        print(f"error: cannot read the inputs: {type(error).__name__} {error}")
        return 2
    record["generated_by"] = "flow/pochard_cde/base_digest.py from the grade's final layout as make builds it"
    record["sources"] = {"def": repository_name(options.def_file), "gds": repository_name(options.gds)}
    with open(options.digest + ".new", "w") as file:
        file.write(dump(record) + "\n")
    os.replace(options.digest + ".new", options.digest)

    base = sum(layer["base"] for layer in record["gds"]["layers"].values())
    print(f"info  DEF read in {read - started:.1f} s, GDS in {time.time() - read:.1f} s")
    print(f"wrote {options.digest}: {record['cells']['total']['count']} cells in {len(record['cells']['tiles'])} tiles, "
          f"{record['pins']['count']} pins, {len(record['gds']['layers'])} GDS layers of which {base} base")
    return 0


def check(options, settings):
    try:
        with open(options.digest) as file:
            reference = json.load(file)
        sources, base_die, base_pins, base_gds = (reference[key] for key in ("sources", "die", "pins", "gds"))
        base_cells, base_total = reference["cells"]["tiles"], reference["cells"]["total"]
        started = time.time()
        layout = read_def(options.def_file)
        grid = Grid(layout["die"], *reference["cells"]["grid"])
        record, tiles = def_digest(layout, grid)
        read = time.time()
        record["gds"] = gds_digest(options.gds, settings)
        if options.base_def:
            base_layout = read_def(options.base_def)
            _, base_tiles = def_digest(base_layout, Grid(base_layout["die"], *reference["cells"]["grid"]))
    except (OSError, KeyError, ValueError, IndexError, TypeError, RuntimeError, tkinter.TclError) as error:
        print(f"FAIL  cannot read the inputs: {type(error).__name__} {error}")
        print("0 passed, 1 failed")
        return 2

    print(f"info  {options.def_file} and {options.gds} against {options.digest}, made from "
          f"{sources['def']} and {sources['gds']}")
    print(f"info  DEF read in {read - started:.1f} s, GDS in {time.time() - read:.1f} s")
    checks = Checks()
    die = record["die"]
    checks.expect(die["sha256"] == base_die["sha256"], "outline",
                  f"{' '.join(f'{v:g}' for v in die['area_um'])} um against "
                  f"{' '.join(f'{v:g}' for v in base_die['area_um'])}")
    pins = record["pins"]
    checks.expect(pins["sha256"] == base_pins["sha256"], "pins, by name, net, direction, layer, shape and place",
                  f"{pins['count']} pins against {base_pins['count']}")

    cells = record["cells"]["tiles"]
    units = layout["units"]
    for tile in sorted(set(cells) | set(base_cells)):
        found, base = cells.get(tile), base_cells.get(tile)
        area = "" if tile == "unplaced" else " ({:.3f} {:.3f} {:.3f} {:.3f} um)".format(*grid.bounds(tile, units))
        counts = f"{found['count'] if found else 'no'} cells against {base['count'] if base else 'none'}"
        if found and base and found["sha256"] == base["sha256"]:
            checks.expect(True, f"cells in tile {tile}{area}", counts)
            continue
        checks.expect(False, f"cells in tile {tile}{area}", counts)
        known = options.base_def and tile in base_tiles and base and sha256(sorted(base_tiles[tile])) == base["sha256"]
        if known:
            before, after = set(base_tiles[tile]), set(tiles.get(tile, []))
            for line in sorted(before - after):
                print(f"        base  {line}")
            for line in sorted(after - before):
                print(f"        now   {line}")
        else:
            if options.base_def:
                print(f"        {options.base_def} does not hold the digest's cells of this tile")
            for line in sorted(tiles.get(tile, [])):
                print(f"        in tile  {line}")
    total = record["cells"]["total"]
    checks.expect(total["sha256"] == base_total["sha256"], "cells, all of them",
                  f"{total['count']} cells against {base_total['count']}")

    gds = record["gds"]
    checks.expect(gds["top"] == base_gds["top"], "GDS top cell", f"{gds['top']} against {base_gds['top']}")
    for key in sorted(set(gds["layers"]) | set(base_gds["layers"]), key=layer_order):
        found, base = gds["layers"].get(key), base_gds["layers"].get(key)
        name = (found or base)["name"]
        label = f"GDS layer {key}" + (f" {name}" if name else "")
        counts = (f"shapes {found['shapes'] if found else 'none'} and placements "
                  f"{found['placements'] if found else 'none'}, against {base['shapes'] if base else 'none'} and "
                  f"{base['placements'] if base else 'none'}")
        same = bool(found and base and found["sha256"] == base["sha256"])
        if found and base and found["base"] != base["base"]:
            checks.expect(False, f"{label} of the same kind", f"{'base' if found['base'] else 'revision'} layer now, "
                          f"{'base' if base['base'] else 'revision'} layer in the digest")
        elif (found or base)["base"]:
            checks.expect(same, f"{label}, a base layer", counts)
        else:
            print(f"info  {label}, a revision layer, {'unchanged' if same else 'changed'}  ({counts})")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("write", "check"), help="write the digest, or check a layout against it")
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--gds", required=True, help="the final GDS")
    parser.add_argument("--digest", required=True, help="the digest to write or to check against")
    parser.add_argument("--base-def", help="the DEF that the digest was written from, to name the cells that differ")
    options = parser.parse_args()
    if options.base_def and options.mode != "check":
        parser.error("--base-def serves a check")

    try:
        settings = read_settings(options.setup)
    except tkinter.TclError as error:
        print(f"FAIL  cannot read {options.setup}: {error}")
        return 2
    return write(options, settings) if options.mode == "write" else check(options, settings)


if __name__ == "__main__":
    sys.exit(main())
