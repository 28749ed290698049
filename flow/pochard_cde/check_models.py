import argparse
import pathlib
import re
import sys

KINDS = ["setup", "hold", "output late", "output early", "insertion early", "insertion late"]


def read_rows(path):
    rows = {}
    unclocked = []
    for line in path.read_text().splitlines():
        kind, port, clock, edge, value = line.split("\t")
        if kind == "unclocked":
            unclocked.append(port)
        else:
            rows[(kind, port, clock, edge)] = float(value)
    if not rows:
        raise ValueError(f"{path} holds no arcs")
    return rows, unclocked


def bus_ranges(ports):
    bits = {}
    names = []
    for port in sorted(ports):
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            bits.setdefault(match[1], []).append(int(match[2]))
        else:
            names.append(port)
    for bus, indices in bits.items():
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names += [f"{bus}[{low}]" if low == high else f"{bus}[{low}:{high}]" for low, high in runs]
    return sorted(names)


def label(name):
    mode, _, corner = name.rpartition("_")
    return f"{mode or 'func'} {corner}"


def compare(view, kind, layout, model, limit):
    in_layout = {key for key in layout if key[0] == kind}
    in_model = {key for key in model if key[0] == kind}
    shared = in_layout & in_model
    faults = []
    if not shared:
        faults.append("no arc to compare")
    if in_layout - in_model:
        faults.append(f"{len(in_layout - in_model)} arcs missing from the model")
    if in_model - in_layout:
        faults.append(f"{len(in_model - in_layout)} arcs not in the layout")
    text = f"{view} {kind:<16} {len(shared):5d} arcs"
    if shared:
        worst = max(sorted(shared), key=lambda key: abs(model[key] - layout[key]))
        difference = model[worst] - layout[worst]
        if abs(difference) > limit:
            faults.append(f"over {limit:g} ps")
        _, port, clock, edge = worst
        text += (f", largest difference {difference:+7.1f} ps at {port} {edge} on {clock}"
                 f" (layout {layout[worst]:.1f}, model {model[worst]:.1f})")
    verdict = "FAIL: " + ", ".join(faults) if faults else "pass"
    print(f"{text}: {verdict}")
    return not faults


def main():
    parser = argparse.ArgumentParser(
        description="Compare the port timing and clock insertion of the timing models with the routed layout's.")
    parser.add_argument("--layout", type=pathlib.Path, required=True, help="folder of layout_NAME.tsv")
    parser.add_argument("--model", type=pathlib.Path, required=True, help="folder of model_NAME.tsv")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, in ps")
    parser.add_argument("--kind", action="append", choices=KINDS, dest="kinds", help="a kind of arc to compare; default: all")
    parser.add_argument("models", nargs="+", help="CORNER for a model of the func mode, MODE_CORNER for another mode")
    args = parser.parse_args()
    args.kinds = args.kinds or KINDS

    passed = 0
    failed = 0
    for name in args.models:
        view = label(name)
        try:
            layout, unclocked = read_rows(args.layout / f"layout_{name}.tsv")
            model, _ = read_rows(args.model / f"model_{name}.tsv")
        except (OSError, ValueError) as error:
            print(f"{view}: FAIL: {error}")
            failed += len(args.kinds)
            continue
        for kind in args.kinds:
            if compare(view, kind, layout, model, args.limit):
                passed += 1
            else:
                failed += 1
        if unclocked:
            print(f"{view} not compared, without a clocked path in the layout: {' '.join(bus_ranges(unclocked))}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
