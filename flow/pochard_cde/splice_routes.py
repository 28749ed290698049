#!/usr/bin/env python3
"""Puts the wiring of the nets that a change routed into the change's DEF, and nothing else."""

import argparse
import re
import sys


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    record = []
    for line in lines[start + 1:end]:
        record.append(line)
        if line.rstrip().endswith(";"):
            name = record[0].split()[1]
            found[name] = record
            order.append(name)
            record = []
    if record:
        raise SystemExit(f"unterminated record in lines {start + 1} to {end}")
    return found, order


def net_pins(record):
    text = " ".join(line.strip() for line in record)
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unrouted", required=True, help="the change's DEF, with the touched nets' wires taken up")
    parser.add_argument("--routed", required=True, help="the scratch session's DEF with those nets routed")
    parser.add_argument("--nets", required=True, help="the nets that the change touched, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.unrouted) as file:
        lines = file.read().split("\n")
    with open(args.routed) as file:
        routed = file.read().split("\n")
    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]

    # the nets
    start, end = section(lines, "NETS")
    nets, order = entries(lines, start, end)
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = entries(routed, routed_start, routed_end)
    for name in changed:
        if name not in nets or name not in routed_nets:
            sys.exit(f"net {name} is missing from {'the change' if name not in nets else 'the routed scratch'}")
        if net_pins(nets[name]) != net_pins(routed_nets[name]):
            sys.exit(f"net {name} has other pins in the routed scratch")
        if not any("ROUTED" in line for line in routed_nets[name]) and len(net_pins(nets[name])) > 1:
            sys.exit(f"net {name} was not routed")
        nets[name] = routed_nets[name]
    body = [line for name in order for line in nets[name]]

    # the vias that the new wiring uses and the change's DEF lacks
    via_start, via_end = section(lines, "VIAS")
    vias, via_order = entries(lines, via_start, via_end)
    routed_via_start, routed_via_end = section(routed, "VIAS")
    routed_vias, routed_via_order = entries(routed, routed_via_start, routed_via_end)
    added = 0
    for name in routed_via_order:
        if name in vias:
            if vias[name] != routed_vias[name]:
                sys.exit(f"via {name} differs between the change and the routed scratch")
            continue
        vias[name] = routed_vias[name]
        via_order.append(name)
        added += 1
    via_body = [line for name in via_order for line in vias[name]]

    out = (lines[:via_start] + [f"VIAS {len(via_order)} ;"] + via_body + lines[via_end:start] +
           [lines[start]] + body + lines[end:])
    with open(args.out, "w") as file:
        file.write("\n".join(out))
    print(f"spliced the wiring of {len(changed)} nets, {added} vias added")


if __name__ == "__main__":
    main()
