#!/usr/bin/env python3
"""Lists where the through bus of two copies abutted west to east joins at their seam, from the abstract as the row
places it, and fails unless every output meets the same bit's input, which the timing of the pair joins by name."""

import argparse
import sys

import row_views
import views
from check_column import bit_order
from check_row import meets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--lef", required=True, help="the hand-off abstract")
    parser.add_argument("--shift", type=int, metavar="COPY",
                        help="move this copy (0 is the western) north by one track of the first bus pin layer")
    parser.add_argument("--out", required=True, help="the joins to write, one bit a line")
    options = parser.parse_args()
    settings = row_views.read_settings(options.setup)
    design = settings["design"]

    macro = views.read_lef(options.lef).get(design)
    if macro is None:
        sys.exit(f"no macro {design} in {options.lef}")
    if options.shift is not None and not 0 <= options.shift < 2:
        sys.exit(f"there is no copy {options.shift} in a pair")
    pitch = row_views.shift_pitch(settings) if options.shift is not None else 0.0
    west, east = row_views.places(2, macro.size[0], options.shift, pitch)
    grid = 0.001

    bus = [(name, "tu_in_" + name[len("tu_out_"):]) for name in sorted(macro.pins, key=bit_order)
           if name.startswith("tu_out_")]
    if not bus:
        sys.exit(f"{options.lef} has no bus outputs")
    lines = []
    open_bits = []
    for output, input_ in bus:
        joins = []
        for layer, rect in macro.pins.get(output, []):
            end = rect.transformed(west)
            for other, start in macro.pins.get(input_, []):
                if layer == other and meets(end, start.transformed(east), grid):
                    joins.append(f"{output}\t{input_}\t{layer}\t{end.right:.3f}\t{end.center().y:.3f}\n")
        if joins:
            lines.append(joins[0])
        else:
            open_bits.append(output)

    with open(options.out, "w") as table:
        table.write("".join(lines))
    print(f"{len(lines)} of {len(bus)} bus outputs of the western copy meet the same bit's input of the eastern copy")
    if open_bits:
        shown = ", ".join(open_bits[:8]) + (f" and {len(open_bits) - 8} more" if len(open_bits) > 8 else "")
        print(f"error: {shown} meet no input at the seam, so the pair has no path through them to time")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
