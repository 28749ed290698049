#!/usr/bin/env python3
"""Compares the clk tree of a revision with gated memory clocks against its grade and revision 1."""

import argparse
import sys

from check_floorplan import Checks
from compare_clock import INSERTION_TOLERANCE, SKEW_LIMIT, clock_check

MEMORY_TOLERANCE = 5.0
MEMORY_CORNERS = ["SS", "FF"]
MEMORY_PINS = 14
SLEW_LIMIT = 60.0
SLEW_CORNER = "TT"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="layout folder of the grade")
    parser.add_argument("--previous", required=True, help="layout folder of the grade's revision 1")
    parser.add_argument("--revision", required=True, help="layout folder of the revision")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    checks = Checks()
    for corner in args.corners:
        release = clock_check(f"{args.release}/check_clock.{corner}.log")
        revision = clock_check(f"{args.revision}/check_clock.{corner}.log")
        for figure in ("earliest", "latest", "state skew"):
            for name, check in (("the grade", release), ("the revision", revision)):
                if check[figure] is None:
                    raise SystemExit(f"the clock check of {name} at {corner} has no {figure} figure")

        # insertion against the grade's, on which the chip's spine is balanced
        for figure in ("earliest", "latest"):
            difference = revision[figure] - release[figure]
            checks.expect(abs(difference) <= INSERTION_TOLERANCE,
                          f"{figure} clk insertion at {corner} within {INSERTION_TOLERANCE:.0f} ps of the grade",
                          f"{revision[figure]:.1f} ps against {release[figure]:.1f} ps, {difference:+.1f} ps")
        checks.expect(revision["state skew"] <= SKEW_LIMIT, f"clk skew over registers and memories at {corner}",
                      f"{revision['state skew']:.1f} ps, the grade {release['state skew']:.1f} ps, "
                      f"limit {SKEW_LIMIT:.0f} ps; over every clock pin {revision['every skew']:.1f} ps, "
                      f"the grade {release['every skew']:.1f} ps")

        # every macro clock pin behind its own gate
        memories = revision["memories"]
        if corner == args.corners[0]:
            ungated = sorted(pin for pin, row in memories.items() if not row["cell"].startswith("ICG"))
            drivers = {row["driver"] for row in memories.values()}
            checks.expect(len(memories) == MEMORY_PINS and not ungated and len(drivers) == MEMORY_PINS,
                          f"each of the {MEMORY_PINS} memory clock pins driven by a clock gate of its own",
                          f"{len(memories)} pins, {len(drivers)} drivers"
                          + (f", ungated {' '.join(ungated)}" if ungated else ""))

        # each memory's arrival against revision 1, which keeps its lead on its channel registers; a pin's arrival is
        # taken midway between early and late, as the skew takes it, and both ends are printed
        if corner in MEMORY_CORNERS:
            previous = clock_check(f"{args.previous}/check_clock.{corner}.log")["memories"]
            if sorted(previous) != sorted(memories):
                raise SystemExit(f"the memory clock pins of revision 1 and of the revision differ at {corner}")
            for pin in sorted(memories):
                early = memories[pin]["early"] - previous[pin]["early"]
                late = memories[pin]["late"] - previous[pin]["late"]
                middle = (early + late) / 2.0
                checks.expect(abs(middle) <= MEMORY_TOLERANCE,
                              f"{pin} at {corner} within {MEMORY_TOLERANCE:.0f} ps of revision 1",
                              f"arrival {middle:+.1f} ps, early {memories[pin]['early']:.1f} ps ({early:+.1f}), "
                              f"late {memories[pin]['late']:.1f} ps ({late:+.1f})")

        # slew at the macro pins, and at the gates' clock inputs and outputs
        for pin in sorted(memories):
            slew = memories[pin]["slew"]
            if corner == SLEW_CORNER:
                checks.expect(slew <= SLEW_LIMIT, f"{pin} slew at {corner}", f"{slew:.1f} ps, limit {SLEW_LIMIT:.0f} ps")
            else:
                print(f"      {pin} slew at {corner} {slew:.1f} ps")
        for gate, row in sorted(revision["gates"].items()):
            print(f"      {gate} at {corner}: clock in {row['early']:.1f} to {row['late']:.1f} ps, "
                  f"slew in {row['in slew']:.1f} ps, out {row['out slew']:.1f} ps, into {row['memory pin']}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
