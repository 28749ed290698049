#!/usr/bin/env python3
"""Holds the spare cells of a layout to the specification, compares a final layout's spares with its placed ones,
and lists them for the hand-off."""

import argparse
import collections
import csv
import math
import os
import re
import sys
import tkinter

from check_floorplan import BUFFER, CLK_CHAINS, SCAN_CHAINS, Checks, read_def, read_lefs

# targets of the specification
GROUP_MIX = {
    "sdf": ("SDFHx1_ASAP7_75t_L", 2),
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "nand2": ("NAND2xp5_ASAP7_75t_L", 2),
    "nor2": ("NOR2xp33_ASAP7_75t_L", 2),
    "and2": ("AND2x2_ASAP7_75t_L", 1),
    "or2": ("OR2x2_ASAP7_75t_L", 1),
    "xor2": ("XOR2xp5_ASAP7_75t_L", 1),
    "xnor2": ("XNOR2xp5_ASAP7_75t_L", 1),
    "ao22": ("AO22x1_ASAP7_75t_L", 1),
    "oai21": ("OAI21xp5_ASAP7_75t_L", 1),
    "buf": ("BUFx4f_ASAP7_75t_L", 1),
    "hold": ("HB1xp67_ASAP7_75t_L", 2),
    "tiehi": ("TIEHIx1_ASAP7_75t_L", 1),
    "tielo": ("TIELOx1_ASAP7_75t_L", 1),
}
GROUP_CELLS = 19
GROUPS = 86
GRID_POINTS = 46
SECOND_GROUPS = 28
CHANNEL_GROUPS = 12
CHANNELS = 6
PCLK_GROUPS = 14
GRID_PITCH_UM = 20.0
REACH_UM = 20.0
ARRIVAL_WINDOW_PS = 30.0
ARRIVAL_CORNER = "SS"

FLOP, HIGH, LOW = "sdf", "tiehi", "tielo"
SPARE = re.compile(r"^(spare_(clk|pclk)_(\d+))_(.+)$")
CHANNEL = re.compile(r"^channel_")


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def words(name):
        return list(tcl.splitlist(tcl.eval(f"set {name}")))

    return {
        "lefs": [tcl.eval("set tech_lef"), *words("cell_lefs"), *words("macro_lefs")],
        "spare_cells": words("spare_cells"),
    }


def cell_box(component, masters):
    master, _, x, y, orientation = component
    width, height = masters[master]["size"]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def some(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


class Netlist:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.masters = masters
        self.nets = layout["nets"]
        self.net_of = {}
        self.driver = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(inst, pin)] = net
                if masters[self.components[inst][0]]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
        self.chains = self.trace_chains(layout)

    def master(self, inst):
        return self.components[inst][0]

    def pins(self, inst, direction):
        return [pin for pin, way in self.masters[self.master(inst)]["pins"].items() if way == direction]

    def source(self, net, clock=False):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return pin
            master = self.master(inst)
            if clock and master.startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
            elif BUFFER.match(master):
                net = self.net_of.get((inst, "A"))
            else:
                return f"{inst} ({master})"
        return None

    def trace_chains(self, layout):
        """{flop: (chain, position from scan_in)} over the chains that run whole from scan_in to scan_out."""
        chained = {}
        self.broken = []
        for chain in range(SCAN_CHAINS):
            members = []
            start = None
            net = layout["pins"].get(f"scan_out[{chain}]", {}).get("net")
            while net is not None:
                inst, pin = self.driver.get(net, (None, None))
                if inst is None:
                    break
                if inst == "PIN":
                    start = pin
                    break
                master = self.master(inst)
                if master.startswith("SDF") and pin == "QN" and inst not in members:
                    members.append(inst)
                    net = self.net_of.get((inst, "SI"))
                elif BUFFER.match(master):
                    net = self.net_of.get((inst, "A"))
                else:
                    break
            if start != f"scan_in[{chain}]":
                self.broken.append(chain)
                continue
            for position, inst in enumerate(reversed(members), 1):
                chained[inst] = (chain, position)
        return chained


def collect_spares(layout, masters):
    kind_of = {master: kind for kind, (master, _) in GROUP_MIX.items()}
    groups = {}
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        group, clock, index, rest = match.groups()
        entry = groups.setdefault(group, {"clock": clock, "index": index, "cells": {}})
        entry["cells"][name] = {"kind": kind_of.get(component[0]), "suffix": rest, "box": cell_box(component, masters)}
    for entry in groups.values():
        boxes = [cell["box"] for cell in entry["cells"].values()]
        entry["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                        max(b[2] for b in boxes), max(b[3] for b in boxes))
        entry["centre"] = centre(entry["box"])
        kinds = collections.Counter(cell["kind"] for cell in entry["cells"].values())
        entry["full"] = kinds == collections.Counter({kind: count for kind, (_, count) in GROUP_MIX.items()})
    return groups


def cells_of(groups, kind=None):
    return {name: (group, cell) for group, entry in groups.items() for name, cell in entry["cells"].items()
            if kind is None or cell["kind"] == kind}


def macro_label(name):
    parts = name.split(".")
    return re.sub(r"^u_", "", parts[-2] if len(parts) > 1 else parts[0])


def floorplan_regions(layout, masters):
    """The pockets beyond the macro rows, the band between them and the pin channels between macro pairs."""
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows))
    row_height = min(r[3] for r in rows)
    south, north = [], []
    for name, component in layout["components"].items():
        if not masters[component[0]]["class"].startswith("BLOCK"):
            continue
        box = cell_box(component, masters)
        if box[1] - core[1] < row_height:
            south.append((box, name))
        elif core[3] - box[3] < row_height:
            north.append((box, name))
    if not south or not north:
        raise ValueError("the DEF has no macro row at the south or north core edge")

    # a channel is a gap of at least a micron between neighbours in a row, over the height they share
    channels = {}
    for row in (north, south):
        row.sort()
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            if right[0] - left[2] >= 1.0:
                label = f"channel_{macro_label(left_name)}_{macro_label(right_name)}"
                channels[label] = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
    return {
        "core": core,
        "west_end": max(min(b[0] for b, _ in south), min(b[0] for b, _ in north)),
        "east_end": min(max(b[2] for b, _ in south), max(b[2] for b, _ in north)),
        "channels": channels,
    }


def region_of(point, plan):
    for name, box in plan["channels"].items():
        if inside(point, box):
            return name
    if point[0] < plan["west_end"]:
        return "west pocket"
    if point[0] > plan["east_end"]:
        return "east pocket"
    return "middle band"


def check_mix(checks, settings, groups, layout):
    listed = settings["spare_cells"]
    flow_mix = {listed[i]: (listed[i + 1], int(listed[i + 2])) for i in range(0, len(listed) - 2, 3)}
    checks.expect(flow_mix == GROUP_MIX and sum(c for _, c in GROUP_MIX.values()) == GROUP_CELLS,
                  "spare mix of the flow settings", f"{sum(c for _, c in flow_mix.values())} cells of "
                  f"{len(flow_mix)} kinds against {GROUP_CELLS} of {len(GROUP_MIX)}")

    checks.expect(len(groups) == GROUPS, f"{GROUPS} spare groups", f"{len(groups)} found")
    indices = collections.Counter(entry["index"] for entry in groups.values())
    bad = [f"{group}" for group, entry in groups.items()
           if len(entry["index"]) != 2 or indices[entry["index"]] > 1]
    checks.expect(not bad, "group indices of two digits, each used once", some(bad) or f"{len(indices)} indices")
    pclk = sum(entry["clock"] == "pclk" for entry in groups.values())
    checks.expect(pclk == PCLK_GROUPS, f"{PCLK_GROUPS} groups on pclk", f"{pclk} found")

    partial = []
    for group, entry in sorted(groups.items()):
        if not entry["full"]:
            kinds = collections.Counter(cell["kind"] for cell in entry["cells"].values())
            short = [f"{count - kinds[kind]} {kind}" for kind, (_, count) in GROUP_MIX.items() if kinds[kind] < count]
            extra = [f"{kinds[kind] - GROUP_MIX[kind][1]} {kind}" if kind else f"{kinds[kind]} of another master"
                     for kind in kinds if kind is None or kinds[kind] > GROUP_MIX[kind][1]]
            partial.append(f"{group} ({len(entry['cells'])} cells" + (", short of " + " ".join(short) if short else "")
                           + (", over by " + " ".join(extra) if extra else "") + ")")
    checks.expect(not partial, f"every group full, {GROUP_CELLS} cells in the mix",
                  "; ".join(partial[:4]) + (f" and {len(partial) - 4} more" if len(partial) > 4 else "")
                  if partial else f"{len(groups)} groups")

    counts = collections.Counter(layout["components"][name][0] for name in cells_of(groups))
    for kind, (master, count) in GROUP_MIX.items():
        checks.expect(counts[master] == GROUPS * count, f"{GROUPS * count} {master} in spares", f"{counts[master]} found")
    others = {master: n for master, n in counts.items() if master not in {m for m, _ in GROUP_MIX.values()}}
    checks.expect(not others, "no spare of another master", some(f"{n} {m}" for m, n in others.items()) or "none")

    misnamed = []
    for group, entry in groups.items():
        for name, cell in entry["cells"].items():
            match = re.fullmatch(r"(\w+?)_(\d+)", cell["suffix"])
            if not (cell["kind"] and match and match.group(1) == cell["kind"]
                    and int(match.group(2)) < GROUP_MIX[cell["kind"]][1]):
                misnamed.append(f"{name} ({cell['kind']})")
    checks.expect(not misnamed, "spare names as spare_<clock>_<NN>_<kind>_<i>",
                  f"{len(misnamed)} misnamed, such as {some(misnamed, 3)}" if misnamed else "all")

    loose = [name for name in cells_of(groups) if layout["components"][name][1] != "FIXED"]
    checks.expect(not loose, "every spare fixed", some(loose) if loose else f"{len(cells_of(groups))} cells")


def check_placement(checks, groups, plan):
    core = plan["core"]
    columns = max(1, round((core[2] - core[0]) / GRID_PITCH_UM))
    rows = max(1, round((core[3] - core[1]) / GRID_PITCH_UM))
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows

    channel_groups = collections.defaultdict(list)
    points = collections.defaultdict(list)
    offset = 0.0
    for group, entry in groups.items():
        x, y = entry["centre"]
        region = region_of(entry["centre"], plan)
        if CHANNEL.match(region):
            channel_groups[region].append(group)
            continue
        i = min(columns - 1, max(0, int((x - core[0]) / pitch_x)))
        j = min(rows - 1, max(0, int((y - core[1]) / pitch_y)))
        point = (core[0] + (i + 0.5) * pitch_x, core[1] + (j + 0.5) * pitch_y)
        offset = max(offset, math.dist(point, (x, y)))
        points[point].append(group)

    second = sum(len(members) - 1 for members in points.values())
    checks.expect(len(points) == GRID_POINTS, f"{GRID_POINTS} grid points of {GRID_PITCH_UM:g} um with groups",
                  f"{len(points)} points, {columns} by {rows} grid of {pitch_x:.2f} by {pitch_y:.2f} um, "
                  f"groups up to {offset:.1f} um from their point")
    checks.expect(second == SECOND_GROUPS, f"{SECOND_GROUPS} second groups in the pockets", f"{second} found")

    wrong = []
    for point, members in sorted(points.items()):
        clocks = sorted(groups[group]["clock"] for group in members)
        if point[0] < plan["west_end"]:
            expected = ["clk", "clk"]
        elif point[0] > plan["east_end"]:
            expected = ["clk", "pclk"]
        else:
            expected = ["clk"]
        if clocks != expected:
            wrong.append(f"({point[0]:.1f}, {point[1]:.1f}) {'+'.join(clocks)}")
    checks.expect(not wrong, "clk and clk in the west pocket, clk and pclk in the east, clk in the band",
                  some(wrong) if wrong else f"{len(points)} points")

    count = sum(len(members) for members in channel_groups.values())
    uneven = []
    shares = []
    for name, box in sorted(plan["channels"].items()):
        members = channel_groups.get(name, [])
        share = sorted((groups[g]["centre"][1] - box[1]) / (box[3] - box[1]) for g in members)
        shares.extend(share)
        if len(members) != 2 or share[0] >= 0.5 or share[1] < 0.5 \
                or any(groups[g]["clock"] != "clk" for g in members):
            uneven.append(f"{name} {len(members)} groups at {', '.join(f'{s:.2f}' for s in share)}")
    checks.expect(count == CHANNEL_GROUPS and len(plan["channels"]) == CHANNELS and not uneven,
                  f"{CHANNEL_GROUPS} clk groups in the {CHANNELS} channels, one in each half of each",
                  "; ".join(uneven) if uneven else
                  f"{count} groups at {min(shares, default=0):.2f} to {max(shares, default=0):.2f} of the length")


def check_ties(checks, groups, netlist):
    tie_of = {}
    for group, entry in groups.items():
        for name, cell in entry["cells"].items():
            if cell["kind"] in (HIGH, LOW):
                tie_of[(group, cell["kind"])] = name

    floating = []
    inputs = 0
    for name, (group, cell) in cells_of(groups).items():
        if cell["kind"] in (FLOP, HIGH, LOW, None):
            continue
        for pin in netlist.pins(name, "INPUT"):
            inputs += 1
            driver = netlist.driver.get(netlist.net_of.get((name, pin)), (None, None))[0]
            if driver not in (tie_of.get((group, HIGH)), tie_of.get((group, LOW))) or driver is None:
                floating.append(f"{name}/{pin}")
    checks.expect(not floating, "spare gate inputs on a tie of their own group",
                  f"{len(floating)} of {inputs} elsewhere, such as {some(floating, 3)}" if floating
                  else f"{inputs} inputs")

    driving = []
    for name, (group, cell) in cells_of(groups).items():
        if cell["kind"] in (FLOP, HIGH, LOW, None):
            continue
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is not None and len(netlist.nets[net]) > 1:
                driving.append(f"{name}/{pin} on {net}")
    checks.expect(not driving, "spare gate outputs open", some(driving, 3) or "all")

    strays = []
    for (group, kind), name in sorted(tie_of.items()):
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            expected = f"{group}_{'high' if kind == HIGH else 'low'}"
            outside = [inst for inst, _ in netlist.nets.get(net, []) if not inst.startswith(group + "_")]
            if net != expected or outside:
                strays.append(f"{name}/{pin} on {net}" + (f" to {some(outside, 2)}" if outside else ""))
    checks.expect(not strays, "spare ties drive only their own group, on <group>_high and <group>_low",
                  some(strays, 3) or f"{len(tie_of)} ties")


def check_flops(checks, groups, netlist):
    flops = cells_of(groups, FLOP)
    lows = {group: name for name, (group, cell) in cells_of(groups, LOW).items()}

    untied = [name for name, (group, _) in flops.items()
              if netlist.driver.get(netlist.net_of.get((name, "D")), (None,))[0] != lows.get(group)
              or lows.get(group) is None]
    checks.expect(not untied, "spare flops' D on their group's TIELO", some(untied) or f"{len(flops)} flops")

    enables = collections.Counter(netlist.source(netlist.net_of.get((name, "SE"))) for name in flops)
    checks.expect(set(enables) == {"scan_en"}, "spare flops' scan enable from scan_en",
                  ", ".join(f"{n} from {source}" for source, n in enables.items()))

    unchained = [name for name in flops if name not in netlist.chains]
    broken = f", chain{'s' if len(netlist.broken) > 1 else ''} {', '.join(map(str, netlist.broken))} broken" if netlist.broken else ""
    checks.expect(not unchained and not netlist.broken, "spare flops on a scan chain from scan_in to scan_out",
                  (f"{len(unchained)} off a whole chain, such as {some(unchained, 3)}" if unchained
                   else f"{len(flops)} flops") + broken)

    astray = []
    for name, (group, _) in flops.items():
        if name in netlist.chains:
            chain = netlist.chains[name][0]
            if ("pclk" if chain == CLK_CHAINS else "clk") != groups[group]["clock"]:
                astray.append(f"{name} on chain {chain}")
    checks.expect(not astray, f"spare flops on a chain of their clock, 0 to {CLK_CHAINS - 1} clk and "
                  f"{CLK_CHAINS} pclk", some(astray, 3) or "all")

    clocked = []
    for name, (group, _) in flops.items():
        root = netlist.source(netlist.net_of.get((name, "CLK")), clock=True)
        if root != groups[group]["clock"]:
            clocked.append(f"{name} from {root}")
    checks.expect(not clocked, "spare flops clocked from the port in their name", some(clocked, 3) or "all")


def spare_record(name, group, cell, layout, netlist):
    master, _, x, y, orientation = layout["components"][name]
    record = {"master": master, "place": (x, y, orientation)}
    if cell["kind"] == FLOP:
        chain = netlist.chains.get(name, (None,))[0]
        record["ties"] = {"D": netlist.net_of.get((name, "D"))}
        record["clock"] = netlist.source(netlist.net_of.get((name, "CLK")), clock=True)
        record["chain clock"] = None if chain is None else ("pclk" if chain == CLK_CHAINS else "clk")
    else:
        record["ties"] = {pin: netlist.net_of.get((name, pin)) for pin in sorted(netlist.masters[master]["pins"])
                          if netlist.masters[master]["pins"][pin] in ("INPUT", "OUTPUT")}
    return record


def check_against_placed(checks, groups, layout, netlist, placed_groups, placed, placed_netlist):
    final_cells = cells_of(groups)
    placed_cells = cells_of(placed_groups)
    missing = sorted(set(placed_cells) - set(final_cells))
    added = sorted(set(final_cells) - set(placed_cells))
    moved, rewired, reclocked = [], [], []
    for name in sorted(set(placed_cells) & set(final_cells)):
        before = spare_record(name, *placed_cells[name], placed, placed_netlist)
        after = spare_record(name, *final_cells[name], layout, netlist)
        if before["master"] != after["master"] or before["place"] != after["place"]:
            moved.append(name)
        if before["ties"] != after["ties"]:
            rewired.append(name)
        if placed_cells[name][1]["kind"] == FLOP and \
                (before["clock"], before["chain clock"]) != (after["clock"], after["chain clock"]):
            reclocked.append(f"{name} {before['clock']}/{before['chain clock']} to {after['clock']}/{after['chain clock']}")
    checks.expect(not missing and not added and not moved,
                  "spares of the placed layout kept in the final one, by master, place and orientation",
                  "; ".join(part for part in (
                      f"{len(missing)} gone ({some(missing, 3)})" if missing else "",
                      f"{len(added)} new ({some(added, 3)})" if added else "",
                      f"{len(moved)} changed ({some(moved, 3)})" if moved else "") if part)
                  or f"{len(final_cells)} cells")
    checks.expect(not rewired, "spare ties, gate pins and flop D connected as placed",
                  f"{len(rewired)} changed, such as {some(rewired, 3)}" if rewired else "unchanged")
    checks.expect(not reclocked, "spare flops' clock root and chain clock as placed", some(reclocked, 3) or "unchanged")


def check_reach(checks, groups, layout, masters, netlist, plan):
    full = collections.defaultdict(list)
    for entry in groups.values():
        if entry["full"]:
            full[entry["clock"]].append(entry["centre"])
    spares = cells_of(groups)

    worst = {}
    overall = None
    unknown = []
    for name, component in layout["components"].items():
        if not component[0].startswith("SDF") or name in spares:
            continue
        clock = netlist.source(netlist.net_of.get((name, "CLK")), clock=True)
        if clock not in ("clk", "pclk"):
            unknown.append(name)
            continue
        point = centre(cell_box(component, masters))
        distance = min((math.dist(point, c) for c in full[clock]), default=math.inf)
        key = (clock, region_of(point, plan))
        count, far = worst.get(key, (0, (-1.0, None, None)))
        worst[key] = (count + 1, max(far, (distance, name, point)))
        if overall is None or distance > overall[0]:
            overall = (distance, name, point, clock)

    checks.expect(not unknown, "registers of the function clocked from clk or pclk",
                  some(unknown, 3) if unknown else f"{sum(n for n, _ in worst.values())} registers")
    order = ["west pocket", "middle band", "east pocket", *sorted(plan["channels"])]
    for clock in ("clk", "pclk"):
        for region in order:
            if (clock, region) not in worst:
                continue
            count, (distance, name, point) = worst[(clock, region)]
            checks.expect(distance <= REACH_UM,
                          f"{clock} registers in {region if CHANNEL.match(region) else 'the ' + region} within "
                          f"{REACH_UM:g} um of a full {clock} group",
                          f"{count} registers, farthest {distance:.1f} um, {name} at ({point[0]:.1f}, {point[1]:.1f})")
    if overall:
        distance, name, point, clock = overall
        print(f"info  farthest register from a full group of its clock: {name} on {clock} at "
              f"({point[0]:.1f}, {point[1]:.1f}), {distance:.1f} um")


def read_arrivals(path):
    found = {"arrivals": {}, "ports": set(), "timer_mean": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("corner", "stage", "parasitics") and len(fields) >= 2:
                found[fields[0]] = " ".join(fields[1:])
            elif fields[0] == "mean_clock_arrival" and len(fields) == 3:
                found["timer_mean"][fields[1]] = float(fields[2])
            elif fields[0] == "arrival" and len(fields) == 5:
                clock, pin, early, late = fields[1], fields[2].replace("\\", ""), float(fields[3]), float(fields[4])
                found["arrivals"][(clock, pin.rsplit("/", 1)[0])] = (early + late) / 2
            elif fields[0] == "port_register" and len(fields) == 2:
                found["ports"].add(fields[1].replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("corner", "stage", "parasitics"):
        if key not in found:
            raise ValueError(f"{path} names no {key}")
    return found


def check_arrivals(checks, groups, layout, found):
    checks.expect(found["corner"] == ARRIVAL_CORNER, f"arrivals at {ARRIVAL_CORNER}",
                  f"{found['corner']}, {found['stage']}, parasitics {found['parasitics']}")
    flops = cells_of(groups, FLOP)
    arrival = found["arrivals"]
    untimed = [name for name, (group, _) in flops.items() if (groups[group]["clock"], name) not in arrival]
    checks.expect(not untimed, "spare flops timed on their clock", some(untimed) or f"{len(flops)} flops")

    def function_register(name):
        return name in layout["components"] and layout["components"][name][0].startswith("SDF") and name not in flops

    ports = [arrival[("clk", name)] for name in found["ports"] if function_register(name) and ("clk", name) in arrival]
    spares = {name: arrival[("clk", name)] for name, (group, _) in flops.items()
              if groups[group]["clock"] == "clk" and ("clk", name) in arrival}
    timer = found["timer_mean"].get("clk")
    if not ports or not spares:
        checks.expect(False, f"clk spare flops within {ARRIVAL_WINDOW_PS:g} ps of the port registers' mean arrival",
                      f"{len(ports)} port registers and {len(spares)} spare flops timed")
    else:
        mean = sum(ports) / len(ports)
        early = min(spares, key=spares.get)
        late = max(spares, key=spares.get)
        deviation = max(abs(spares[early] - mean), abs(spares[late] - mean))
        checks.expect(deviation <= ARRIVAL_WINDOW_PS,
                      f"clk spare flops within {ARRIVAL_WINDOW_PS:g} ps of the port registers' mean arrival",
                      f"mean {mean:.1f} ps over {len(ports)} port registers (the timer's mean_clock_arrival clk "
                      f"{'none' if timer is None else f'{timer:.1f}'} ps); {len(spares)} spares from "
                      f"{spares[early] - mean:+.1f} ({early}) to {spares[late] - mean:+.1f} ps ({late})")

    # pclk spare flops are held, as clk ones are to 30 ps, to the spread of the pclk registers about the mean of those
    # on port paths; where they fall beside the registers' own arrivals is reported as well
    registers = [time for (clock, name), time in arrival.items() if clock == "pclk" and function_register(name)]
    ports = [arrival[("pclk", name)] for name in found["ports"] if function_register(name) and ("pclk", name) in arrival]
    spares = {name: arrival[("pclk", name)] for name, (group, _) in flops.items()
              if groups[group]["clock"] == "pclk" and ("pclk", name) in arrival}
    if not registers or not ports or not spares:
        checks.expect(False, "pclk spare flops within the pclk registers' spread of the port registers' mean arrival",
                      f"{len(registers)} registers, {len(ports)} on port paths and {len(spares)} spare flops timed")
    else:
        low, high = min(registers), max(registers)
        spread = high - low
        mean = sum(ports) / len(ports)
        early = min(spares, key=spares.get)
        late = max(spares, key=spares.get)
        deviation = max(abs(spares[early] - mean), abs(spares[late] - mean))
        checks.expect(deviation <= spread,
                      "pclk spare flops within the pclk registers' spread of the port registers' mean arrival",
                      f"registers {low:.1f} to {high:.1f} ps over {len(registers)}, a spread of {spread:.1f} ps; mean "
                      f"{mean:.1f} ps over {len(ports)} port registers; {len(spares)} spares from "
                      f"{spares[early] - mean:+.1f} ({early}) to {spares[late] - mean:+.1f} ps ({late})")
        outside = [f"{name} {time:.1f} ps" for name, time in sorted(spares.items()) if not low <= time <= high]
        print(f"info  pclk spare flops beside the pclk registers' own arrivals: {len(outside)} outside {low:.1f} to "
              f"{high:.1f} ps" + (f", {some(outside, 4)}" if outside else ""))


def write_list(path, def_file, groups, layout, netlist):
    rows = []
    for name, (group, cell) in sorted(cells_of(groups).items()):
        master, _, x, y, _ = layout["components"][name]
        chain, position = netlist.chains.get(name, ("", ""))
        flop = cell["kind"] == FLOP
        rows.append([name, master, group, cell["kind"], f"{x:.3f}", f"{y:.3f}",
                     groups[group]["clock"] if flop else "", chain if flop else "", position if flop else ""])
    with open(path + ".new", "w", newline="") as file:
        file.write(f"# generated by check_spares.py from the final DEF {os.path.basename(def_file)}\n")
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "group", "kind", "x_um", "y_um", "clock", "scan_chain",
                         "position_from_scan_in"])
        writer.writerows(rows)
    os.replace(path + ".new", path)
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, placed or final")
    parser.add_argument("--placed", help="the placed DEF that a final DEF's spares are compared with")
    parser.add_argument("--arrivals", help="the spare flops' clock arrivals of the final layout, from spare_arrivals.tcl")
    parser.add_argument("--list", dest="list_file", help="write the spare list of a final DEF here")
    options = parser.parse_args()
    final = options.placed is not None
    if final != (options.arrivals is not None):
        parser.error("a final layout takes both --placed and --arrivals, a placed one neither")
    if options.list_file and not final:
        parser.error("--list takes a final layout")

    try:
        settings = read_settings(options.setup)
        _, masters, sites = read_lefs(settings["lefs"])
        layout = read_def(options.def_file, sites)
        plan = floorplan_regions(layout, masters)
        netlist = Netlist(layout, masters)
        groups = collect_spares(layout, masters)
        if final:
            placed = read_def(options.placed, sites)
            placed_netlist = Netlist(placed, masters)
            placed_groups = collect_spares(placed, masters)
            found = read_arrivals(options.arrivals)
    except (OSError, KeyError, ValueError, IndexError, AttributeError, tkinter.TclError) as error:
        print(f"FAIL  cannot read the inputs: {type(error).__name__} {error}")
        print("0 passed, 1 failed")
        return 2

    print(f"info  {'final' if final else 'placed'} layout {options.def_file}")
    checks = Checks()
    check_mix(checks, settings, groups, layout)
    check_placement(checks, groups, plan)
    check_ties(checks, groups, netlist)
    check_flops(checks, groups, netlist)
    if final:
        check_against_placed(checks, groups, layout, netlist, placed_groups, placed, placed_netlist)
    check_reach(checks, groups, layout, masters, netlist, plan)
    if final:
        check_arrivals(checks, groups, layout, found)

    if options.list_file:
        count = write_list(options.list_file, options.def_file, groups, layout, netlist)
        print(f"info  spare list of {count} cells written to {options.list_file}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
