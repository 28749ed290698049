#!/usr/bin/env python3
"""Runs the kit's DRC deck over the seam of two copies abutted west to east and over the same strips of one copy
alone, and fails where the seam shows a rule that one copy does not break."""

import argparse
import collections
import concurrent.futures
import os
import sys

import klayout.db as db

import row_views
import views
from seam_drc import MARGIN_UM, black_boxes, cut, markers, run_deck, write_deck


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--deck", required=True, help="the kit's DRC deck")
    parser.add_argument("--pair", required=True, help="GDS of two copies, one directly east of the other")
    parser.add_argument("--single", required=True, help="the hand-off GDS of one copy")
    parser.add_argument("--reach", type=float, default=3.0, help="microns checked on each side of the seam")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True, help="folder for the windows, the deck's reports and the counts")
    options = parser.parse_args()
    settings = row_views.read_settings(options.setup)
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
                     if instance.cell_index == pair.cell(design).cell_index()), key=lambda place: place.disp.x)
    outline = copy.dbbox()
    if len(places) != 2:
        sys.exit(f"{options.pair} holds {len(places)} copies of {design}, not two")
    west, east = outline.transformed(places[0]), outline.transformed(places[1])
    if abs(west.right - east.left) > pair.dbu:
        sys.exit(f"the copies of {options.pair} do not abut: {west.right:.3f} against {east.left:.3f}")
    seam = west.right
    reach = options.reach

    windows = {
        "pair": (pair, pair_top, db.DBox(seam - reach, min(west.bottom, east.bottom), seam + reach, max(west.top, east.top)), seam),
        "west": (single, copy, db.DBox(outline.left, outline.bottom, outline.left + reach, outline.top), outline.left),
        "east": (single, copy, db.DBox(outline.right - reach, outline.bottom, outline.right, outline.top), outline.right),
    }
    pins = {"pair": black_boxes(pair, pair_top, settings["macro_lefs"])}
    pins["west"] = pins["east"] = black_boxes(single, copy, settings["macro_lefs"])
    for name, (layout, cell, window, _) in windows.items():
        cut(layout, cell, window, names, pins[name], os.path.join(out, f"{name}.gds"))
    print(f"windows of {2 * reach:.1f} um across the seam of {options.pair} and {reach:.1f} um inside each "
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
    at_seam = {}
    for name, (layout, cell, window, edge_x) in windows.items():
        report, seconds = results[name]
        found, dropped, rules = markers(report, window, pins[name], layout.dbu)
        if rules == 0:
            sys.exit(f"error: the deck reported no rules on {name}")
        counts[name] = collections.Counter(rule for rule, *_ in found)
        at_seam[name] = collections.Counter(rule for rule, left, bottom, right, top in found
                                            if left <= edge_x + 1e-4 and right >= edge_x - 1e-4)
        print(f"{name}: {sum(counts[name].values())} markers in {len(counts[name])} rules, {sum(at_seam[name].values())} "
              f"touching the edge line, {dropped} on black-box pins left out, deck ran {rules} rules in {seconds:.0f} s")

    one_copy = counts["west"] + counts["east"]
    rows = sorted(set(counts["pair"]) | set(one_copy))
    header = ("rule", "pair", "pair at seam", "west", "east", "one copy", "one copy at edge")
    table = [header] + [(rule, counts["pair"][rule], at_seam["pair"][rule], counts["west"][rule], counts["east"][rule],
                         one_copy[rule], at_seam["west"][rule] + at_seam["east"][rule]) for rule in rows]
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
            print(f"note: {rule} has {counts['pair'][rule]} markers across the seam against {one_copy[rule]} in one copy")
    if new:
        print(f"seam DRC FAIL: {', '.join(new)} at the seam, in no strip of one copy")
        return 1
    print("seam DRC PASS: every rule broken across the seam is broken in one copy's own strips")
    return 0


if __name__ == "__main__":
    sys.exit(main())
