#!/usr/bin/env python3
"""Compares revision 2's final DEF with revision 1's: the cells that the change added, removed or moved and the nets
whose pins or wiring changed, each held to the change's own lists, and writes or checks the list that the revision's
sign-off exempts from its frozen layers and placement."""

import argparse
import re
import sys

from check_floorplan import Checks, records, sections, unescape

EXCEPT_HEADER = ("# the nets that the change of revision 2 routes, which its sign-off exempts from the frozen layers; the\n"
                 "# fill that its cells replace is not listed, since the frozen placement does not count fill; written\n"
                 "# by flow/pochard_cde/check_change2.py from the change's lists\n")
PLACED = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
FILL = re.compile(r"^(FILLER|DECAP)")


def some(names):
    return (" " + " ".join(sorted(names)[:4]) + (" ..." if len(names) > 4 else "")) if names else ""


def read_layout(path):
    with open(path) as file:
        found = sections(file.read())
    cells = {}
    for record in records(found["COMPONENTS"]):
        match = PLACED.match(record)
        if match:
            name, master, status, x, y, orientation = match.groups()
            cells[unescape(name)] = (master, status, int(x), int(y), orientation)
        else:
            fields = record.split()
            cells[unescape(fields[1])] = (fields[2], "UNPLACED", 0, 0, "")
    nets = {}
    for record in records(found["NETS"]):
        head = record.split(" + ")[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        nets[unescape(record.split()[1])] = (pins, " ".join(record.split()))
    special = {}
    for record in records(found["SPECIALNETS"]):
        # the connections of a supply name its cells by pattern, so only the wiring is compared
        wiring = record.split(" + ", 1)[1] if " + " in record else ""
        special[record.split()[1]] = " ".join(wiring.split())
    return cells, nets, special


def read_lines(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def read_change_cells(path):
    listed = {}
    lines = read_lines(path)
    if not lines or lines[0].split("\t")[:3] != ["cell", "master", "change"]:
        raise SystemExit(f"{path} has no header of cell, master, change and reason")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[2] not in ("added", "removed", "disconnected") or not fields[3]:
            raise SystemExit(f"{path}: a line without a change and its reason: {line}")
        listed[fields[0]] = (fields[1], fields[2], fields[3])
    return listed


def read_except(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^except = \[(.*?)\]", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no except list in {path}")
    return re.findall(r'"([^"]+)"', match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="revision 1's final DEF")
    parser.add_argument("--revision", required=True, help="revision 2's final DEF")
    parser.add_argument("--nets", required=True, help="the nets that the change routed, one a line")
    parser.add_argument("--removed-nets", required=True, help="the nets that the change removed, one a line")
    parser.add_argument("--cells", required=True, help="the change's list of added, removed and disconnected cells")
    parser.add_argument("--except-list", required=True, help="the sign-off configuration's list of exemptions")
    parser.add_argument("--write-except", action="store_true", help="write the exemptions instead of checking them")
    args = parser.parse_args()

    base_cells, base_nets, base_special = read_layout(args.base)
    cells, nets, special = read_layout(args.revision)
    routed = set(read_lines(args.nets))
    removed_nets = set(read_lines(args.removed_nets))
    listed = read_change_cells(args.cells)
    checks = Checks()

    # cells
    added = sorted(set(cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(cells))
    moved = sorted(name for name in set(cells) & set(base_cells)
                   if cells[name][2:] != base_cells[name][2:] or cells[name][1] != base_cells[name][1])
    resized = sorted(name for name in set(cells) & set(base_cells) if cells[name][0] != base_cells[name][0])
    for label, names in (("added", added), ("removed", removed)):
        fill = [name for name in names if FILL.match(cells.get(name, base_cells.get(name))[0])]
        print(f"note  {label}: {len(names) - len(fill)} cells{some([n for n in names if n not in fill])}, "
              f"{len(fill)} fill")
    checks.expect(not moved, "no cell moved", f"{len(moved)} moved{some(moved)}")
    checks.expect(not resized, "no cell changed its master", f"{len(resized)} resized{some(resized)}")
    unlisted = [name for name in added if listed.get(name, ("", ""))[1] != "added"]
    unlisted += [name for name in removed if listed.get(name, ("", ""))[1] != "removed"]
    checks.expect(not unlisted, "every added and removed cell in the change's list", f"{len(unlisted)} others{some(unlisted)}")
    wrong = [name for name in added if name in listed and listed[name][0] != cells[name][0]]
    wrong += [name for name in removed if name in listed and listed[name][0] != base_cells[name][0]]
    checks.expect(not wrong, "each listed cell of the listed master", f"{len(wrong)} others{some(wrong)}")
    stale = [name for name, entry in listed.items()
             if (entry[1] == "added" and name not in added) or (entry[1] == "removed" and name not in removed)]
    checks.expect(not stale, "every listed change found in the layout", f"{len(stale)} not found{some(stale)}")

    # nets
    changed = sorted(name for name in set(nets) & set(base_nets) if nets[name] != base_nets[name])
    new = sorted(set(nets) - set(base_nets))
    gone = sorted(set(base_nets) - set(nets))
    outside = [name for name in changed + new if name not in routed]
    checks.expect(not outside, "every net with other pins or wiring routed by the change",
                  f"{len(outside)} others{some(outside)}")
    unrouted = sorted(routed - set(changed) - set(new))
    checks.expect(not unrouted, "every net that the change routed differs from the base",
                  f"{len(unrouted)} the same{some(unrouted)}")
    checks.expect(set(gone) == removed_nets, "the removed nets are the change's",
                  f"{len(gone)} removed{some(gone)}, {len(removed_nets)} listed")
    supplies = sorted(name for name in set(special) | set(base_special) if special.get(name) != base_special.get(name))
    checks.expect(not supplies, "the supply wiring as in the base", f"{len(supplies)} differ{some(supplies)}")
    clocks = [name for name in changed + new if "+ USE CLOCK" in nets[name][1]]
    print(f"note  routed: {len(changed)} base nets and {len(new)} new nets, {len(clocks)} of them clocks{some(new)}")

    # sign-off's frozen placement does not count fill, and fails an exemption that matches no change
    exempt = sorted(routed) + sorted(name for name in removed if not FILL.match(base_cells[name][0]))
    if args.write_except:
        with open(args.except_list, "w") as file:
            file.write(EXCEPT_HEADER + "[frozen]\nexcept = [\n")
            file.write("".join(f'  "{name}",\n' for name in exempt))
            file.write("]\n")
        print(f"wrote {len(exempt)} names, {len(routed)} of them nets, to {args.except_list}")
    else:
        listed_except = read_except(args.except_list)
        missing = sorted(set(exempt) - set(listed_except))
        extra = sorted(set(listed_except) - set(exempt))
        checks.expect(not missing and not extra, "the sign-off's exemptions are the change's",
                      f"{len(listed_except)} listed, {len(missing)} missing{some(missing)}, {len(extra)} others{some(extra)}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
