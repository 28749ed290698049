"""Summarizes the endpoints within a window of the worst slack by register group: the endpoint's register with
its bit and lane indices taken out, as u_phasor.g_lane[].cos_result, so that the cones of one kind of path in every
lane count together."""
import argparse
import re
from collections import defaultdict

ROW = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:VIOLATED|MET)\)$")


def group_of(endpoint):
    register = re.sub(r"\$_\w+?_/\w+$|/\w+$", "", endpoint)
    return re.sub(r"\[\d+\]", "[]", register)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--window", type=float, required=True)
    parser.add_argument("--groups", type=int, default=12)
    options = parser.parse_args()
    groups = defaultdict(list)
    for line in open(options.report):
        match = ROW.match(line.strip())
        if match and "/" in match.group(1):
            groups[group_of(match.group(1))].append(float(match.group(4)))
    if not groups:
        raise SystemExit(f"{options.report}: no endpoint read")
    worst = min(min(slacks) for slacks in groups.values())
    count = sum(len(slacks) for slacks in groups.values())
    print(f"  {count} endpoints within {options.window:.0f} ps of the worst ({worst:.1f} ps), by register group:")
    ranked = sorted(groups.items(), key=lambda item: min(item[1]))
    for name, slacks in ranked[:options.groups]:
        print(f"    {min(slacks):7.1f} ps  {len(slacks):5d} endpoints  {name}")
    if len(ranked) > options.groups:
        rest = sum(len(slacks) for _, slacks in ranked[options.groups:])
        print(f"    and {len(ranked) - options.groups} more groups with {rest} endpoints")


if __name__ == "__main__":
    main()
