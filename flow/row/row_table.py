#!/usr/bin/env python3
"""Tabulates the through bus between two neighbours of the row over the sweep of clock offsets, models against
flat, and gives the largest offset each way at which the bus meets setup and hold."""

import argparse
import math
import os
import sys

METHODS = ("model", "flat")
METHOD_NAMES = {"model": "models", "flat": "flat"}


def read_rows(path):
    bits = {}
    bus = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in ("bit", "bus") or fields[1] not in ("setup", "hold"):
                raise ValueError(f"{path}:{number}: not a row of slacks: {line.rstrip()}")
            kind, check, pin, offset, value = fields
            if kind == "bit":
                bits[check, pin] = float(value)
            else:
                bus[check, float(offset)] = float(value)
    return bits, bus


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="folder of the model_CORNER.tsv and flat_CORNER.tsv slacks")
    parser.add_argument("--joins", required=True, help="the bits that join at the seam")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference of the models from flat, ps")
    parser.add_argument("--out", required=True, help="the table to write")
    options = parser.parse_args()

    with open(options.joins) as joins:
        inputs = {"u_copy1/" + line.split("\t")[1] for line in joins if line.strip()}
    bits = {}
    bus = {}
    faults = []
    for method in METHODS:
        for corner in options.corners:
            path = os.path.join(options.folder, f"{method}_{corner}.tsv")
            try:
                bits[method, corner], bus[method, corner] = read_rows(path)
            except (OSError, ValueError) as error:
                sys.exit(f"error: {error}")
            for check in ("setup", "hold"):
                timed = {pin for other, pin in bits[method, corner] if other == check}
                if timed != inputs:
                    faults.append(f"{METHOD_NAMES[method]} at {corner} time {check} on {len(timed)} bits, "
                                  f"{len(inputs)} join at the seam")
    offsets = sorted({offset for table in bus.values() for _, offset in table})
    if 0.0 not in offsets:
        sys.exit("error: the sweep holds no zero offset")
    for key, table in bus.items():
        missing = [offset for offset in offsets for check in ("setup", "hold") if (check, offset) not in table]
        if missing:
            sys.exit(f"error: {METHOD_NAMES[key[0]]} at {key[1]} lack offsets {sorted(set(missing))}")

    lines = [
        f"Through bus from copy 0 to copy 1, its neighbour to the east, worst slack over its {len(inputs)} bits in ps.",
        "Offset is the clock arrival at copy 1 minus that at copy 0, in ps.",
        "",
        f"{'Corner':<6} {'Check':<5} {'Offset':>6} {'Models':>8} {'Flat':>8} {'Difference':>10}  Worst bit (flat)",
    ]
    for corner in options.corners:
        for check in ("setup", "hold"):
            flat_bits = {pin: value for (other, pin), value in bits["flat", corner].items() if other == check}
            worst = min(flat_bits, key=flat_bits.get).removeprefix("u_copy1/") if flat_bits else ""
            for offset in offsets:
                model = bus["model", corner][check, offset]
                flat = bus["flat", corner][check, offset]
                difference = model - flat
                lines.append(f"{corner:<6} {check:<5} {offset:>6g} {model:>8.1f} {flat:>8.1f} {difference:>+10.1f}  "
                             f"{worst if offset == 0 else ''}")
                if abs(difference) > options.limit:
                    faults.append(f"{corner} {check} at offset {offset:g}: the models lie {difference:+.1f} ps from flat")
                if offset == 0 and min(model, flat) < 0:
                    faults.append(f"{corner} {check} misses at zero offset")

    # bit by bit at zero offset
    lines += ["", "Largest difference on one bit at zero offset, models less flat:"]
    for corner in options.corners:
        for check in ("setup", "hold"):
            differences = [(bits["model", corner][check, pin] - value, pin) for (other, pin), value in
                           bits["flat", corner].items() if other == check and (check, pin) in bits["model", corner]]
            if differences:
                difference, pin = max(differences, key=lambda entry: abs(entry[0]))
                lines.append(f"  {corner} {check} {difference:+.1f} ps at {pin.removeprefix('u_copy1/')}")

    # the offset moves only copy 1's clock, so setup slack grows and hold slack shrinks one for one with it
    for (method, corner), table in bus.items():
        for check, sign in (("setup", 1), ("hold", -1)):
            for offset in offsets:
                if abs(table[check, offset] - (table[check, 0.0] + sign * offset)) > 0.5:
                    faults.append(f"{METHOD_NAMES[method]} {corner} {check} does not move one for one with the "
                                  f"offset at {offset:g}")

    # largest offsets
    lines += ["", "Offset that the neighbours tolerate, from the zero-offset slack:"]
    later = {}
    earlier = {}
    for method in METHODS:
        later[method] = min(bus[method, corner]["hold", 0.0] for corner in options.corners)
        earlier[method] = min(bus[method, corner]["setup", 0.0] for corner in options.corners)
        lines.append(f"  {METHOD_NAMES[method]:<6} copy 1 later by up to {later[method]:.1f} ps (hold), earlier by up "
                     f"to {earlier[method]:.1f} ps (setup)")
    for corner in options.corners:
        lines.append(f"  flat at {corner}: later by up to {bus['flat', corner]['hold', 0.0]:.1f} ps, earlier by up to "
                     f"{bus['flat', corner]['setup', 0.0]:.1f} ps")
    met = [offset for offset in offsets
           if all(table["setup", offset] >= 0 and table["hold", offset] >= 0 for table in bus.values())]
    missed = [offset for offset in offsets if offset not in met]
    lines.append(f"  in the sweep, setup and hold are met at every corner by both at offsets "
                 f"{', '.join(f'{offset:g}' for offset in met) or 'none'}; missed at "
                 f"{', '.join(f'{offset:g}' for offset in missed) or 'none'}")
    late_limit = math.floor(min(later.values()))
    early_limit = math.floor(min(earlier.values()))
    lines.append(f"  copy 1 may be clocked at most {late_limit} ps later and at most {early_limit} ps earlier than copy 0")

    lines.append("")
    if faults:
        lines.append("Result: FAIL")
        lines += [f"  {fault}" for fault in faults]
    else:
        lines.append(f"Result: pass (models within {options.limit:g} ps of flat, setup and hold met at zero offset)")
    text = "\n".join(lines)
    with open(options.out, "w") as table:
        table.write(text + "\n")
    print(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
