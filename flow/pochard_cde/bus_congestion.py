#!/usr/bin/env python3
"""Reads the global route's guides and gives the demand on the bus's layers over the band of the bus pins, gcell by
gcell, against the tracks that the supply straps leave free."""

import argparse
import collections
import re
import statistics
import sys


def read_guides(path, layers):
    """Each net's horizontal guide boxes on the given layers, as (x0, y0, x1, y1, layer) in database units."""
    boxes = []
    net = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
            elif len(fields) == 5 and fields[4] in layers:
                x0, y0, x1, y1 = map(int, fields[:4])
                if x1 - x0 > y1 - y0:
                    boxes.append((net, x0, y0, x1, y1, fields[4]))
            elif len(fields) not in (0, 1, 5):
                raise ValueError(f"{path}: cannot read {line.strip()}")
    return boxes


def read_straps(path, layers):
    """Horizontal supply straps by layer, as (y0, y1) in database units, and the DEF's units and tracks."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for start, count, step, layer in re.findall(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        if layer in layers:
            tracks[layer] = (int(start), int(count), int(step))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    bus_y = [int(y) for y in re.findall(r"- tu_in_\S+ [^;]*?(?:PLACED|FIXED) \( -?\d+ (-?\d+) \)", pins)]
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)
    straps = collections.defaultdict(list)
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        if layer not in layers:
            continue
        y1 = y0 if y1 == "*" else y1
        if int(y0) == int(y1):
            half = int(width) // 2
            straps[layer].append((int(y0) - half, int(y0) + half))
    return units, tracks, straps, bus_y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="the global route's guides")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout's DEF, for its straps")
    parser.add_argument("--layers", nargs="+", default=["M4", "M6"])
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size, um")
    parser.add_argument("--adjustment", type=float, default=0.15, help="share of each layer kept for detailed routing")
    parser.add_argument("--bus", default=r"^tu_(in|out)_")
    options = parser.parse_args()

    units, tracks, straps, bus_y = read_straps(options.def_file, options.layers)
    if len(bus_y) != 513:
        sys.exit(f"{len(bus_y)} tu_in pins in {options.def_file}, not 513")
    boxes = read_guides(options.guides, options.layers)
    if not boxes:
        sys.exit(f"no horizontal guides on {', '.join(options.layers)} in {options.guides}")
    gcell = round(options.gcell * units)
    low, high = min(bus_y), max(bus_y)
    bus = re.compile(options.bus)

    print(f"horizontal guides over the bus pins' span, y {low / units:g} to {high / units:g} um, gcells of {options.gcell:g} um, "
          f"{options.adjustment:.0%} of each layer kept for detailed routing")
    for layer in options.layers:
        if layer not in tracks:
            sys.exit(f"no tracks of {layer} in {options.def_file}")
        start, count, step = tracks[layer]
        # a net counts once in each gcell, however many of its guides overlap there
        nets = collections.defaultdict(set)
        bus_nets = set()
        for net, x0, y0, x1, y1, box_layer in boxes:
            if box_layer != layer or y1 <= low or y0 >= high:
                continue
            if bus.match(net):
                bus_nets.add(net)
            for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
                    nets[row, column].add(net)
        demand = {key: len(members) for key, members in nets.items()}

        # tracks of each gcell row that no strap covers, with the layer's spacing on each side
        capacity = {}
        for row in range(low // gcell, (high - 1) // gcell + 1):
            free = 0
            for index in range(count):
                y = start + index * step
                if row * gcell <= y < (row + 1) * gcell and \
                        not any(y0 - step < y < y1 + step for y0, y1 in straps[layer]):
                    free += 1
            capacity[row] = free * (1 - options.adjustment)

        usage = [demand[key] / capacity[key[0]] for key in demand if capacity.get(key[0])]
        rows = sorted(capacity)
        columns = sorted({column for _, column in demand})
        cut = [sum(demand.get((row, column), 0) for row in rows) for column in columns]
        free_tracks = sum(capacity.values()) / (1 - options.adjustment)
        print(f"{layer}: {free_tracks:.0f} free tracks over the band, {len(bus_nets)} bus nets with guides on it, "
              f"{statistics.mean(cut):.0f} guides on average and {max(cut)} at most across a vertical cut")
        print(f"{layer}: gcell usage mean {statistics.mean(usage):.0%}, 99th percentile "
              f"{statistics.quantiles(usage, n=100)[98]:.0%}, highest {max(usage):.0%}, "
              f"{sum(1 for value in usage if value > 1)} gcells over")
    return 0


if __name__ == "__main__":
    sys.exit(main())
