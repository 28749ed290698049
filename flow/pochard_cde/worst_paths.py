"""Summarizes a timing report as start, end, slack and the stage with the largest delay of each path, worst first."""
import argparse
import re

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def paths(text):
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.M).group(1))
        arrival = block.split("data arrival time")[0]
        stages = []
        for line in arrival.splitlines():
            match = POINT.match(line)
            if match:
                stages.append((float(match.group(1)), match.group(3), match.group(4)))
        if not stages:
            raise SystemExit(f"no stage read in the path from {start}")
        yield start, end, slack, max(stages[1:] or stages)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--title", required=True)
    parser.add_argument("--some", action="store_true", help="the paths are some of the mode's, not its worst")
    options = parser.parse_args()
    found = list(paths(open(options.report).read()))
    if not found:
        raise SystemExit(f"{options.report}: no path")
    # the report lists each path group in turn; sorted, the first path is the one that sets the mode's figure
    found.sort(key=lambda path: path[2])
    print(options.title)
    if options.some:
        print(f"  worst {found[0][2]:.1f} ps of these")
    else:
        print(f"  worst {found[0][2]:.1f} ps, which sets the figure of this mode and corner")
    for start, end, slack, (delay, pin, cell) in found:
        print(f"  {slack:7.1f} ps  {start} -> {end}")
        print(f"             largest stage {delay:.1f} ps at {pin} ({cell})")


if __name__ == "__main__":
    main()
