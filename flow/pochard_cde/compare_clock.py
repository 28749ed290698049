#!/usr/bin/env python3
"""Compares a metal revision's clk tree with its base's, from the clock check of each at every corner."""

import argparse
import re
import sys

from check_floorplan import Checks

INSERTION_TOLERANCE = 10.0
SKEW_LIMIT = 60.0


def figure(text, pattern):
    match = re.search(pattern, text, re.M)
    return float(match.group(1)) if match else None


def table(text, header):
    rows = []
    inside = False
    for line in text.splitlines():
        if line.startswith(header):
            inside = True
        elif inside and not line.strip():
            break
        elif inside:
            rows.append(line.split())
    return rows


def clock_check(path):
    with open(path) as file:
        text = file.read()
    check = {
        "earliest": figure(text, r"^insertion earliest (\d+\.\d+) ps"),
        "latest": figure(text, r"^insertion latest (\d+\.\d+) ps"),
        "state skew": figure(text, r"^skew over registers and memories (\d+\.\d+) ps"),
        "every skew": figure(text, r"^skew over every clock pin (\d+\.\d+) ps"),
        "memories": {row[0]: {"early": float(row[1]), "late": float(row[2]), "slew": float(row[3]),
                              "driver": row[4], "cell": row[5]}
                     for row in table(text, "memory clock pin")},
        "gates": {row[0]: {"early": float(row[1]), "late": float(row[2]), "in slew": float(row[3]),
                           "out slew": float(row[4]), "memory pin": row[5]}
                  for row in table(text, "clock gate of a memory")},
    }
    # a log of the earlier check gives only the latest insertion and the skew over every sink
    if check["latest"] is None and check["every skew"] is None:
        check["latest"] = figure(text, r"^insertion (\d+\.\d+) ps")
        check["every skew"] = figure(text, r"skew over every sink (\d+\.\d+) ps")
    if check["latest"] is None or check["every skew"] is None:
        raise SystemExit(f"cannot read the clock figures of {path}")
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's layout folder")
    parser.add_argument("--revision", required=True, help="the revision's layout folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    checks = Checks()
    for corner in args.corners:
        base = clock_check(f"{args.base}/check_clock.{corner}.log")
        revision = clock_check(f"{args.revision}/check_clock.{corner}.log")
        if revision["state skew"] is None:
            raise SystemExit(f"{args.revision}/check_clock.{corner}.log has no skew over registers and memories")
        checks.expect(abs(revision["latest"] - base["latest"]) <= INSERTION_TOLERANCE,
                      f"clk insertion at {corner} within {INSERTION_TOLERANCE:.0f} ps of the base",
                      f"{revision['latest']:.1f} ps against {base['latest']:.1f} ps, "
                      f"{revision['latest'] - base['latest']:+.1f} ps")
        checks.expect(revision["state skew"] <= SKEW_LIMIT and revision["every skew"] <= SKEW_LIMIT,
                      f"clk skew at {corner}",
                      f"{revision['state skew']:.1f} ps over registers and memories, {revision['every skew']:.1f} ps "
                      f"over every clock pin, base {base['every skew']:.1f} ps, limit {SKEW_LIMIT:.0f} ps")
    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
