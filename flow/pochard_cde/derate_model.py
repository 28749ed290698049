"""Scale the clock insertion tables of a timing model by the constraints' derates.

The model's port arcs are written from a session with the 5% early and late derates, but its clock insertion
(min_clock_tree_path and max_clock_tree_path) is written without them, and a top-level timer takes those tables as
they stand. Scaling them makes the model report the insertion that the macro's own timing reports.
"""
import argparse
import re


def scale_values(block, factor):
    def scale(match):
        numbers = [float(value) * factor for value in match.group(1).split(",")]
        return 'values("' + ",".join(f"{value:.2f}" for value in numbers) + '")'
    return re.sub(r'values\("([^"]*)"\)', scale, block)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    options = parser.parse_args()

    text = open(options.model).read()
    pattern = re.compile(r"timing\(\)\s*\{\s*timing_sense[^;]*;\s*timing_type\s*:\s*(min|max)_clock_tree_path;"
                         r"(?:[^{}]*\{[^{}]*\})*[^{}]*\}")
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        factor = options.early if match.group(1) == "min" else options.late
        return scale_values(match.group(0), factor)

    text = pattern.sub(replace, text)
    if count == 0:
        raise SystemExit(f"{options.model}: no clock insertion table found")
    open(options.output, "w").write(text)
    print(f"{options.output}: {count} clock insertion arcs scaled by {options.early} and {options.late}")


if __name__ == "__main__":
    main()
