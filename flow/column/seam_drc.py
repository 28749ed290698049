#!/usr/bin/env python3
"""Runs the kit's DRC deck over the shared edge of two abutted copies and over the same strips of one copy alone,
and fails where the shared edge shows a rule that one copy does not break."""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

import views

# shapes as far as this beyond a window are written whole, so that no cut edge reads as a fault
MARGIN_UM = 0.6
FINISHED = "DECK FINISHED"


def write_deck(source, path):
    # the deck runs flat and on one thread, as sign-off runs it
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", views.deck_text(source), flags=re.M)
    with open(path, "w") as deck:
        deck.write(text + f'\nputs "{FINISHED}"\n')


def black_boxes(layout, cell, lefs):
    """Pins of the macros that the layout leaves empty, as (layer name, Box) placed in the cell."""
    macros = {}
    for path in lefs:
        macros.update(views.read_lef(path))
    pins = []
    search = cell.begin_instances_rec()
    search.targets = [child.cell_index() for child in layout.each_cell() if child.name in macros]
    while not search.at_end():
        child = layout.cell(search.inst_cell().cell_index())
        if child.name in macros and child.is_empty():
            place = search.trans() * search.inst_trans()
            for shapes in macros[child.name].pins.values():
                for layer, rect in shapes:
                    pins.append((layer, rect.to_itype(layout.dbu).transformed(place)))
        search.next()
    return pins


def cut(layout, cell, window, names, pins, path):
    """Writes every shape near the window flat into one cell, pins on the drawn datatype, with the macros' pins."""
    part = db.Layout()
    part.dbu = layout.dbu
    top = part.create_cell(cell.name)
    zone = window.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    pin_layers = {source for name, source in names.items() if name.endswith(".PIN")}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 or (info.layer, info.datatype) in pin_layers:
            shapes = db.Region(cell.begin_shapes_rec_touching(index, zone))
            top.shapes(part.layer(info.layer, 0)).insert(shapes)
    for layer, box in pins:
        if box.touches(zone):
            top.shapes(part.layer(names[layer][0], 0)).insert(box)
    part.write(path)


def run_deck(deck, gds, top_name):
    report = gds[:-len(".gds")] + ".lyrdb"
    log = gds[:-len(".gds")] + ".log"
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={top_name}", "-rd", f"topcell={top_name}", "-rd", "thr=1", "-rd", "threads=1",
               "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    with open(log + ".cmd", "w") as record:
        record.write(" ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=os.path.dirname(gds)).returncode
    with open(log) as output:
        finished = FINISHED in output.read()
    if status != 0 or not finished or not os.path.exists(report):
        raise RuntimeError(f"the deck did not finish on {gds} (exit {status}); see {log}")
    return report, time.time() - start


def rule_name(category):
    # a few categories of the deck have a blank name or the name twice; the description starts with the rule
    name = category.name().strip() or category.description.split(" : ")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] * 2 == name else name


def markers(report, window, pins, dbu):
    """(rule, box) of each marker that touches the window and is not a black box's own pin."""
    database = rdb.ReportDatabase("")
    database.load(report)
    rules = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    found = set()
    dropped = 0
    for item in database.each_item():
        rule = rules[item.category_id()]
        box = db.DBox()
        for value in item.each_value():
            if value.is_box():
                box += value.box()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
        if box.empty() or not box.touches(window):
            continue
        if any(rule.startswith(layer + ".") and box.inside(pin.to_dtype(dbu).enlarged(dbu, dbu)) for layer, pin in pins):
            dropped += 1
            continue
        found.add((rule, round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)))
    return found, dropped, len(rules)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck")
    parser.add_argument("--pair", required=True, help="GDS of two copies, one directly north of the other")
    parser.add_argument("--single", required=True, help="the hand-off GDS of one copy")
    parser.add_argument("--reach", type=float, default=3.0, help="microns checked on each side of the edge")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True, help="folder for the windows, the deck's reports and the counts")
    options = parser.parse_args()
    settings = views.read_settings(options.setup)
    design = settings["design"]
    names = views.layer_map(settings["technology"])
    os.makedirs(options.out, exist_ok=True)
    out = os.path.abspath(options.out)
    deck = os.path.join(out, "deck.drc")
    write_deck(options.deck, deck)

    single = db.Layout()
    single.read(options.single)
    copy = single.cell(design)
    pair = db.Layout()
    pair.read(options.pair)
    if copy is None or pair.cell(design) is None or len(pair.top_cells()) != 1:
        sys.exit(f"need {design} in {options.single} and a pair of it under one top cell in {options.pair}")
    pair_top = pair.top_cells()[0]
    places = sorted((instance.dcplx_trans for instance in pair_top.each_inst()
                     if instance.cell_index == pair.cell(design).cell_index()), key=lambda place: -place.disp.y)
    outline = copy.dbbox()
    if len(places) != 2:
        sys.exit(f"{options.pair} holds {len(places)} copies of {design}, not two")
    upper, lower = outline.transformed(places[0]), outline.transformed(places[1])
    if abs(upper.bottom - lower.top) > pair.dbu:
        sys.exit(f"the copies of {options.pair} do not abut: {upper.bottom:.3f} against {lower.top:.3f}")
    seam = upper.bottom
    reach = options.reach

    windows = {
        "pair": (pair, pair_top, db.DBox(min(upper.left, lower.left), seam - reach, max(upper.right, lower.right), seam + reach), seam),
        "north": (single, copy, db.DBox(outline.left, outline.top - reach, outline.right, outline.top), outline.top),
        "south": (single, copy, db.DBox(outline.left, outline.bottom, outline.right, outline.bottom + reach), outline.bottom),
    }
    pins = {"pair": black_boxes(pair, pair_top, settings["macro_lefs"])}
    pins["north"] = pins["south"] = black_boxes(single, copy, settings["macro_lefs"])
    for name, (layout, cell, window, _) in windows.items():
        cut(layout, cell, window, names, pins[name], os.path.join(out, f"{name}.gds"))
    print(f"windows of {2 * reach:.1f} um across the shared edge of {options.pair} and {reach:.1f} um inside each "
          f"edge of {options.single}, whole shapes {MARGIN_UM} um beyond")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = {name: pool.submit(run_deck, deck, os.path.join(out, f"{name}.gds"), windows[name][1].name)
                for name in windows}
        for name, job in jobs.items():
            try:
                results[name] = job.result()
            except RuntimeError as error:
                sys.exit(f"error: {error}")

    counts = {}
    at_edge = {}
    for name, (layout, cell, window, edge_y) in windows.items():
        report, seconds = results[name]
        found, dropped, rules = markers(report, window, pins[name], layout.dbu)
        if rules == 0:
            sys.exit(f"error: the deck reported no rules on {name}")
        counts[name] = collections.Counter(rule for rule, *_ in found)
        at_edge[name] = collections.Counter(rule for rule, left, bottom, right, top in found if bottom <= edge_y + 1e-4 and top >= edge_y - 1e-4)
        print(f"{name}: {sum(counts[name].values())} markers in {len(counts[name])} rules, {sum(at_edge[name].values())} "
              f"touching the edge line, {dropped} on black-box pins left out, deck ran {rules} rules in {seconds:.0f} s")

    one_copy = counts["north"] + counts["south"]
    rows = sorted(set(counts["pair"]) | set(one_copy))
    header = ("rule", "pair", "pair at edge", "north", "south", "one copy", "one copy at edge")
    table = [header] + [(rule, counts["pair"][rule], at_edge["pair"][rule], counts["north"][rule], counts["south"][rule],
                         one_copy[rule], at_edge["north"][rule] + at_edge["south"][rule]) for rule in rows]
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                       for column, (value, width) in enumerate(zip(row, widths))) for row in table]
    print("\n".join(lines))
    with open(os.path.join(out, "counts.tsv"), "w") as tsv:
        tsv.write("".join("\t".join(str(value) for value in row) + "\n" for row in table))

    new = [rule for rule in rows if counts["pair"][rule] and not one_copy[rule]]
    grown = [rule for rule in rows if counts["pair"][rule] > one_copy[rule]]
    for rule in grown:
        if rule not in new:
            print(f"note: {rule} has {counts['pair'][rule]} markers across the edge against {one_copy[rule]} in one copy")
    if new:
        print(f"seam DRC FAIL: {', '.join(new)} at the shared edge, in no strip of one copy")
        return 1
    print("seam DRC PASS: every rule broken across the shared edge is broken in one copy's own strips")
    return 0


if __name__ == "__main__":
    sys.exit(main())
