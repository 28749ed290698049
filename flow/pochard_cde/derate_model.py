"""Scale the clock insertion tables of a timing model by the constraints' derates.

The model's port arcs are written from a session with the 5% early and late derates, but its clock insertion
(min_clock_tree_path and max_clock_tree_path) is written without them, and a top-level timer takes those tables as
they stand. Scaling them makes the model report the insertion that the macro's own timing reports. The writer takes
insertion over the register clock pins alone, so each table is first moved by what the memories' other clock pins
add, as the session that wrote the model measured it with the derates, so the figure at the table's first slew is
the latest or earliest arrival at a register or memory.
"""
import argparse
import re


def read_offsets(path):
    offsets = {}
    for line in open(path).read().splitlines():
        kind, clock, edge, value = line.split("\t")
        offsets[("min" if kind == "insertion early" else "max", clock, edge)] = float(value)
    if not offsets:
        raise SystemExit(f"{path} holds no insertion offsets")
    return offsets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--insertion", required=True, help="offsets of insertion over every register and memory")
    options = parser.parse_args()

    text = open(options.model).read()
    offsets = read_offsets(options.insertion)
    pattern = re.compile(r"timing\(\)\s*\{\s*timing_sense[^;]*;\s*timing_type\s*:\s*(min|max)_clock_tree_path;"
                         r"(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
    table = re.compile(r'cell_(rise|fall)(\([^)]*\)\s*\{\s*)values\("([^"]*)"\)')
    used = set()
    moved = []

    def replace(match):
        kind = match.group(1)
        pin = re.findall(r'pin\("([^"]+)"\)', text[:match.start()])[-1]
        factor = options.early if kind == "min" else options.late

        def scale(values):
            key = (kind, pin, values.group(1))
            if key not in offsets:
                raise SystemExit(f"{options.insertion}: no {kind} insertion offset for {pin} {values.group(1)}")
            used.add(key)
            if offsets[key]:
                moved.append(f"{kind} {pin} {values.group(1)} {offsets[key]:+.2f} ps")
            numbers = [float(value) * factor + offsets[key] for value in values.group(3).split(",")]
            return (f"cell_{values.group(1)}{values.group(2)}values(\""
                    + ",".join(f"{value:.2f}" for value in numbers) + "\")")

        return table.sub(scale, match.group(0))

    text = pattern.sub(replace, text)
    if not used:
        raise SystemExit(f"{options.model}: no clock insertion table found")
    if set(offsets) - used:
        raise SystemExit(f"{options.model}: no insertion table for {sorted(set(offsets) - used)}")
    open(options.output, "w").write(text)
    print(f"{options.output}: {len(used)} clock insertion tables scaled by {options.early} and {options.late}, "
          + (f"moved {', '.join(moved)}" if moved else "none moved"))


if __name__ == "__main__":
    main()
