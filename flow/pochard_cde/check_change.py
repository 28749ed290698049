#!/usr/bin/env python3
"""Sorts the nets that a metal revision's change routed by kind, holds them to what a change may route (its own new
nets, the base nets that it taps and the ties of the spares that it uses, never a clock net), and writes or checks the
list that the revision's sign-off exempts from its frozen layers."""

import argparse
import re
import sys

from check_floorplan import Checks, records, sections

EXCEPT_HEADER = ("# the nets that the change of metal revision 1 routes, which its sign-off exempts from the frozen layers;\n"
                 "# written by flow/pochard_cde/check_change.py from the change's list of nets\n")


def some(names):
    return (" " + " ".join(names[:4])) if names else ""


def read_nets(path):
    with open(path) as file:
        text = file.read()
    nets = {}
    for record in records(sections(text)["NETS"]):
        nets[record.split()[1]] = record
    return nets


def read_except(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"^except = \[(.*?)\]", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no except list in {path}")
    return re.findall(r'"([^"]+)"', match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--nets", required=True, help="the nets that the change routed, one a line")
    parser.add_argument("--spares", required=True, help="the change's list of used spares")
    parser.add_argument("--list", help="where to write the rerouted nets with their kind")
    parser.add_argument("--except-list", required=True, help="the sign-off configuration's list of exempt nets")
    parser.add_argument("--write-except", action="store_true", help="write the exempt list instead of checking it")
    args = parser.parse_args()

    base = read_nets(args.base)
    with open(args.nets) as file:
        changed = sorted(line.strip() for line in file if line.strip())
    with open(args.spares) as file:
        groups = {line.split(",")[2] for line in list(file)[1:] if line.strip()}
    checks = Checks()

    kinds = {}
    for name in changed:
        if name not in base:
            kind = "new" if name.startswith("eco1_") else "unknown"
        elif "+ USE CLOCK" in base[name]:
            kind = "clock"
        elif re.match(r"spare_p?clk_\d+_(high|low)$", name):
            kind = "tie" if name.rsplit("_", 1)[0] in groups else "tie of an unused group"
        else:
            kind = "tapped"
        kinds.setdefault(kind, []).append(name)
    clocks = kinds.get("clock", [])
    checks.expect(not clocks, "no clock net routed", f"{len(clocks)}{some(clocks)}")
    odd = kinds.get("unknown", []) + kinds.get("tie of an unused group", [])
    checks.expect(not odd, "every routed net new, tapped or a used group's tie", f"{len(odd)} others{some(odd)}")
    for kind in ("new", "tapped", "tie"):
        names = kinds.get(kind, [])
        print(f"note  routed, {kind}: {len(names)}{some(names)}{' ...' if len(names) > 4 else ''}")

    if args.write_except:
        with open(args.except_list, "w") as file:
            file.write(EXCEPT_HEADER + "[frozen]\nexcept = [\n")
            file.write("".join(f'  "{name}",\n' for name in changed))
            file.write("]\n")
        print(f"wrote {len(changed)} nets to {args.except_list}")
    else:
        listed = read_except(args.except_list)
        missing = sorted(set(changed) - set(listed))
        stale = sorted(set(listed) - set(changed))
        checks.expect(not missing and not stale, "the sign-off's exempt nets are the change's",
                      f"{len(listed)} listed, {len(missing)} missing{some(missing)}, {len(stale)} not routed{some(stale)}")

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
