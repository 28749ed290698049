#!/usr/bin/env python3
"""Compares a metal revision's clk tree with its base's, from the clock check of each at every corner."""

import argparse
import re
import sys

from check_floorplan import Checks

INSERTION_TOLERANCE = 10.0
SKEW_LIMIT = 60.0


def figures(path):
    with open(path) as file:
        text = file.read()
    insertion = re.search(r"^insertion (\d+\.\d+) ps", text, re.M)
    skew = re.search(r"skew over every sink (\d+\.\d+) ps", text)
    registers = re.search(r"skew between registers (\d+\.\d+) ps|between registers (\d+\.\d+) ps", text)
    if not insertion or not skew or not registers:
        raise SystemExit(f"cannot read the clock figures of {path}")
    return float(insertion.group(1)), float(skew.group(1)), float(registers.group(1) or registers.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's layout folder")
    parser.add_argument("--revision", required=True, help="the revision's layout folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    checks = Checks()
    for corner in args.corners:
        base_insertion, base_skew, _ = figures(f"{args.base}/check_clock.{corner}.log")
        insertion, skew, register_skew = figures(f"{args.revision}/check_clock.{corner}.log")
        checks.expect(abs(insertion - base_insertion) <= INSERTION_TOLERANCE,
                      f"clk insertion at {corner} within {INSERTION_TOLERANCE:.0f} ps of the base",
                      f"{insertion:.1f} ps against {base_insertion:.1f} ps, {insertion - base_insertion:+.1f} ps")
        checks.expect(skew <= SKEW_LIMIT and register_skew <= SKEW_LIMIT, f"clk skew at {corner}",
                      f"{skew:.1f} ps over every sink, {register_skew:.1f} ps between registers, base {base_skew:.1f} ps, "
                      f"limit {SKEW_LIMIT:.0f} ps")
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
