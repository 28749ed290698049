#!/usr/bin/env python3
"""Holds a metal revision's final DEF to its base: the same cells in the same places, the same pins, outline and
supply wiring, and the wiring of every net that the change did not touch, clock nets first."""

import argparse
import re
import sys

from check_floorplan import Checks, records, sections


def some(names):
    return (" " + " ".join(names[:4])) if names else ""


def normalized(record):
    return " ".join(record.split())


def read(path):
    with open(path) as file:
        text = file.read()
    parts = sections(text)
    die = re.search(r"^DIEAREA .*;$", text, re.M).group(0)
    components = {}
    for record in records(parts["COMPONENTS"]):
        words = record.split()
        components[words[1]] = normalized(record)
    pins = {record.split()[1]: normalized(record) for record in records(parts["PINS"])}
    special = {record.split()[1]: normalized(record) for record in records(parts.get("SPECIALNETS", ""))}
    nets = {}
    for record in records(parts["NETS"]):
        nets[record.split()[1]] = normalized(record)
    return {"die": die, "components": components, "pins": pins, "special": special, "nets": nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--revision", required=True, help="the revision's final DEF")
    parser.add_argument("--nets", required=True, help="the nets that the change routed, one a line")
    parser.add_argument("--list", help="where to write the rerouted nets with their kind")
    args = parser.parse_args()

    base = read(args.base)
    revision = read(args.revision)
    with open(args.nets) as file:
        changed = {line.strip() for line in file if line.strip()}
    checks = Checks()

    # cells, pins, outline and supplies
    checks.expect(base["die"] == revision["die"], "outline", revision["die"])
    added = sorted(set(revision["components"]) - set(base["components"]))
    removed = sorted(set(base["components"]) - set(revision["components"]))
    altered = sorted(name for name in set(base["components"]) & set(revision["components"])
                     if base["components"][name] != revision["components"][name])
    checks.expect(not added and not removed and not altered, "cells of the base, by name, master, place and orientation",
                  f"{len(revision['components'])} cells, {len(added)} added, {len(removed)} removed, "
                  f"{len(altered)} moved or resized{some(added + removed + altered)}")
    pins = [name for name in set(base["pins"]) | set(revision["pins"])
            if base["pins"].get(name) != revision["pins"].get(name)]
    checks.expect(not pins, "pins of the base", f"{len(revision['pins'])} pins, {len(pins)} differ{some(sorted(pins))}")
    supplies = [name for name in set(base["special"]) | set(revision["special"])
                if base["special"].get(name) != revision["special"].get(name)]
    checks.expect(not supplies, "supply wiring of the base", f"{len(revision['special'])} nets, {len(supplies)} differ")

    # signal and clock nets: an untouched net keeps its record, pins and wiring alike
    clocks = {name for name, record in base["nets"].items() if "+ USE CLOCK" in record}
    moved = sorted(name for name in base["nets"] if name not in changed
                   and base["nets"][name] != revision["nets"].get(name))
    checks.expect(not moved, "wiring of every net that the change did not touch",
                  f"{len(base['nets']) - len(changed & set(base['nets']))} nets, {len(moved)} differ{some(moved)}")
    checks.expect(not (clocks & changed), "clock nets untouched",
                  f"{len(clocks)} clock nets, {len(clocks & changed)} rerouted{some(sorted(clocks & changed))}")
    unlisted = sorted(set(revision["nets"]) - set(base["nets"]) - changed)
    checks.expect(not unlisted, "every new net is among the rerouted", f"{len(unlisted)} unlisted{some(unlisted)}")
    gone = sorted(set(base["nets"]) - set(revision["nets"]))
    checks.expect(not gone, "no net of the base removed", f"{len(gone)} removed{some(gone)}")

    # the rerouted nets by kind
    kinds = {}
    for name in sorted(changed):
        if name not in base["nets"]:
            kind = "new"
        elif re.match(r"spare_p?clk_\d+_(high|low)$", name):
            kind = "tie"
        else:
            kind = "tapped"
        kinds.setdefault(kind, []).append(name)
    for kind in ("new", "tapped", "tie"):
        names = kinds.get(kind, [])
        print(f"note  rerouted, {kind}: {len(names)}  {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    if args.list:
        with open(args.list, "w") as file:
            file.write("net\tkind\n")
            for kind, names in sorted(kinds.items()):
                for name in names:
                    file.write(f"{name}\t{kind}\n")

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
