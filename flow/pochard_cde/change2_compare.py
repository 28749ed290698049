#!/usr/bin/env python3
"""Tabulates the timing of revision 2 against revision 1's from the reports of change2_timing.tcl: each memory's
clock arrival, the worst paths of each mode, the memories' input hold and output setup, the register file's enables
into its gates and the slews of the gates and macro pins; fails where an arrival moved by more than the tolerance,
where a mode misses setup or hold, or where a macro clock pin's slew at TT is over the limit."""

import argparse
import glob
import os
import sys

ARRIVAL_TOLERANCE = 5.0
MACRO_SLEW_LIMIT_TT = 60.0


def read_runs(prefix):
    runs = {}
    for path in glob.glob(prefix + ".*.tsv"):
        mode, corner = os.path.basename(path)[len(os.path.basename(prefix)) + 1:-4].split(".")
        rows = {}
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                rows[(fields[0], fields[1])] = fields[2:]
        runs[(mode, corner)] = rows
    if not runs:
        sys.exit(f"no timing reports {prefix}.*.tsv")
    return runs


def number(text):
    return None if text in (None, "none") else float(text)


def shown(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="prefix of revision 1's reports")
    parser.add_argument("--revision", required=True, help="prefix of revision 2's reports")
    args = parser.parse_args()
    base = read_runs(args.base)
    revision = read_runs(args.revision)
    failures = []

    # arrivals
    print("Memory clock arrivals, latest at SS and earliest at FF, func, ps\n")
    print(f"{'pin':40} {'SS rev 1':>9} {'SS rev 2':>9} {'shift':>7} {'FF rev 1':>9} {'FF rev 2':>9} {'shift':>7}")
    for key in sorted(k for k in base[("func", "SS")] if k[0] == "arrival"):
        late = [number(runs[("func", "SS")].get(key, ["none"])[0]) for runs in (base, revision)]
        early = [number(runs[("func", "FF")].get(key, ["none", "none"])[1]) for runs in (base, revision)]
        shifts = [b is not None and a is not None and a - b for b, a in (late, early)]
        print(f"{key[1]:40} {shown(late[0]):>9} {shown(late[1]):>9} {shifts[0]:+7.1f} {shown(early[0]):>9} "
              f"{shown(early[1]):>9} {shifts[1]:+7.1f}")
        if max(abs(shifts[0]), abs(shifts[1])) > ARRIVAL_TOLERANCE:
            failures.append(f"{key[1]} arrival moved by more than {ARRIVAL_TOLERANCE} ps")

    # worst paths
    print("\nWorst slack of each mode, ps\n")
    print(f"{'mode':6} {'check':12} {'rev 1':>7} {'rev 2':>7}  worst path of revision 2")
    for mode, corner, check, label in (("func", "SS", "max", "setup at SS"), ("func", "FF", "min", "hold at FF"),
                                       ("shift", "SS", "max", "setup at SS"), ("shift", "FF", "min", "hold at FF")):
        values = [number(runs[(mode, corner)][("worst", check)][0]) for runs in (base, revision)]
        print(f"{mode:6} {label:12} {shown(values[0]):>7} {shown(values[1]):>7}  "
              f"{revision[(mode, corner)][('worst', check)][1]}")
        if values[1] is None or values[1] < 0:
            failures.append(f"{mode} {label} missed")

    # memories' inputs and outputs
    print("\nMemory inputs' hold at FF and outputs' setup at SS, func, worst slack in ps\n")
    print(f"{'memory':36} {'hold rev 1':>10} {'hold rev 2':>10} {'setup rev 1':>11} {'setup rev 2':>11}")
    for key in sorted(k for k in base[("func", "FF")] if k[0] == "input_min"):
        hold = [number(runs[("func", "FF")][key][0]) for runs in (base, revision)]
        setup = [number(runs[("func", "SS")][("output_max", key[1])][0]) for runs in (base, revision)]
        print(f"{key[1]:36} {shown(hold[0]):>10} {shown(hold[1]):>10} {shown(setup[0]):>11} {shown(setup[1]):>11}")

    # enables
    print("\nEnables of the register file, func, slack in ps\n")
    for key in sorted(k for k in revision[("func", "SS")] if k[0] == "enable_max"):
        if "u_figure_memory" not in key[1]:
            continue
        values = [number(runs[("func", "SS")].get(key, ["none"])[0]) for runs in (base, revision)]
        holds = [number(runs[("func", "FF")].get(("enable_min", key[1]), ["none"])[0]) for runs in (base, revision)]
        print(f"{key[1]:44} setup at SS {shown(values[0]):>7} -> {shown(values[1]):>7}, "
              f"hold at FF {shown(holds[0]):>7} -> {shown(holds[1]):>7}")
    worst_gate = min((number(value[0]), key[1]) for key, value in revision[("func", "SS")].items()
                     if key[0] == "enable_max" and key[1].endswith("/ENA"))
    print(f"worst enable setup of the 14 gates at SS: {worst_gate[0]:.1f} ps at {worst_gate[1]}")

    # slews
    print("\nSlews of revision 2's gates and macro clock pins, ps\n")
    print(f"{'pin':48} {'SS':>6} {'TT':>6}")
    for key in sorted(k for k in revision[("func", "SS")] if k[0] == "slew"):
        values = [number(revision[("func", corner)][key][0]) for corner in ("SS", "TT")]
        print(f"{key[1]:48} {shown(values[0]):>6} {shown(values[1]):>6}")
        if revision[("func", "SS")][key][1] == "macro" and values[1] > MACRO_SLEW_LIMIT_TT:
            failures.append(f"{key[1]} slew {values[1]:.1f} ps at TT over {MACRO_SLEW_LIMIT_TT} ps")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
