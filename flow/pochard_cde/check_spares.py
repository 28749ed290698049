#!/usr/bin/env python3
"""Holds the spare cells of a layout to the specification, compares a final layout's spares with its placed ones,
holds a metal revision's used spares to its change list, and lists them for the hand-off."""

import argparse
import collections
import csv
import math
import os
import re
import sys
import tkinter

from check_floorplan import BUFFER, INVERTER, CLK_CHAINS, SCAN_CHAINS, Checks, read_def, read_lefs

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
REACH_UM = 20.0
ARRIVAL_WINDOW_PS = 30.0
ARRIVAL_CORNER = "SS"

FLOP, HIGH, LOW = "sdf", "tiehi", "tielo"
SPARE = re.compile(r"^(spare_(clk|pclk)_(\d+))_(.+)$")
CHANNEL = re.compile(r"^channel_")
TIE = re.compile(r"^TIE(HI|LO)")
PORT_REGISTER = re.compile(r"^(\S+) port register\b")

# the number and placement of the groups by outline, under the same rules; on the row derivative's outline the grid
# of 8 by 11 points at 18.5 um holds 56 points in the band and four in each pocket, at mid-edge between the halves of
# a macro row with the APB side in the north one, and there are four pin channels
TARGETS = {
    "column": {"groups": 86, "grid points": 46, "second groups": 28, "channel groups": 12, "channels": 6,
               "pclk groups": 14},
    "row": {"groups": 80, "grid points": 64, "second groups": 8, "channel groups": 8, "channels": 4,
            "pclk groups": 4},
}
REGION_ORDER = {
    "column": ["west pocket", "middle band", "east pocket"],
    "row": ["south pocket", "middle band", "north pocket"],
}
POINT_CLOCKS = {"west pocket": ["clk", "clk"], "east pocket": ["clk", "pclk"], "south pocket": ["clk", "clk"],
                "north pocket": ["clk", "pclk"], None: ["clk"]}
POINT_RULE = {
    "column": "clk and clk in the west pocket, clk and pclk in the east, clk in the band",
    "row": "clk and clk in the south pocket, clk and pclk in the north, clk in the band",
}

# gate functions of the group's kinds, by pin
GATE_FUNCTIONS = {
    "inv": lambda p: not p["A"],
    "nand2": lambda p: not (p["A"] and p["B"]),
    "nor2": lambda p: not (p["A"] or p["B"]),
    "and2": lambda p: p["A"] and p["B"],
    "or2": lambda p: p["A"] or p["B"],
    "xor2": lambda p: p["A"] != p["B"],
    "xnor2": lambda p: p["A"] == p["B"],
    "ao22": lambda p: (p["A1"] and p["A2"]) or (p["B1"] and p["B2"]),
    "oai21": lambda p: not ((p["A1"] or p["A2"]) and p["B"]),
    "buf": lambda p: p["A"],
    "hold": lambda p: p["A"],
}

# inputs that a used spare may leave on its group's ties: an AO22 used as AND or OR keeps two, an OAI21 used as NOR one
KEPT_TIES = {"ao22": (0, 2), "oai21": (0, 1)}
REPEATERS = ("buf", "hold")


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def words(name):
        return list(tcl.splitlist(tcl.eval(f"set {name}")))

    outline = tcl.eval("set outline") if tcl.eval("info exists outline") == "1" else "column"
    if outline not in TARGETS:
        raise ValueError(f"unknown outline {outline} in the flow settings")
    return {
        "lefs": [tcl.eval("set tech_lef"), *words("cell_lefs"), *words("macro_lefs")],
        "spare_cells": words("spare_cells"),
        "outline": outline,
        "grid_pitch": float(tcl.eval("set spare_pitch")),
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
        self.pin_directions = {name: pin.get("direction") for name, pin in layout["pins"].items()}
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

    def trace(self, net, clock=False):
        """The source of a net through buffers, and clock gates on a clock, with the cells passed on the way."""
        passed = []
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return pin, passed
            master = self.master(inst)
            if clock and master.startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of.get((inst, "A"))
            else:
                return f"{inst} ({master})", passed
            passed.append(inst)
        return None, passed

    def source(self, net, clock=False):
        return self.trace(net, clock)[0]

    def drivers(self, net):
        return [(inst, pin) for inst, pin in self.nets.get(net, [])
                if (inst == "PIN" and self.pin_directions.get(pin) == "INPUT")
                or (inst != "PIN" and self.masters[self.master(inst)]["pins"].get(pin) == "OUTPUT")]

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
                elif BUFFER.match(master) or INVERTER.match(master):
                    net = self.net_of.get((inst, "A"))
                else:
                    break
            if start != f"scan_in[{chain}]":
                self.broken.append(chain)
                continue
            for position, inst in enumerate(reversed(members), 1):
                chained[inst] = (chain, position)
        return chained


def collect_spares(layout, masters, used=()):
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
        entry["complete"] = kinds == collections.Counter({kind: count for kind, (_, count) in GROUP_MIX.items()})
        entry["used"] = sorted(name for name in entry["cells"] if name in used)
        entry["full"] = entry["complete"] and not entry["used"]
    return groups


def cells_of(groups, kind=None):
    return {name: (group, cell) for group, entry in groups.items() for name, cell in entry["cells"].items()
            if kind is None or cell["kind"] == kind}


def macro_label(name):
    parts = name.split(".")
    return re.sub(r"^u_", "", parts[-2] if len(parts) > 1 else parts[0])


def floorplan_regions(layout, masters, outline):
    """The pockets beyond the macro rows, or on the row's outline between the halves of each macro row at mid-edge,
    the band between the rows and the pin channels between macro pairs."""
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

    # a channel is a gap of at least a micron between neighbours in a row, over the height they share; on the row's
    # outline the gap across the middle of the die is the row's pocket
    middle = (core[0] + core[2]) / 2
    channels = {}
    pockets = 0
    for row in (north, south):
        row.sort()
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            if outline == "row" and left[2] < middle < right[0]:
                pockets += 1
            elif right[0] - left[2] >= 1.0:
                label = f"channel_{macro_label(left_name)}_{macro_label(right_name)}"
                channels[label] = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
    if outline == "row" and pockets != 2:
        raise ValueError(f"{pockets} of the two macro rows are split at mid-edge by a pocket")
    return {
        "outline": outline,
        "core": core,
        "west_end": max(min(b[0] for b, _ in south), min(b[0] for b, _ in north)),
        "east_end": min(max(b[2] for b, _ in south), max(b[2] for b, _ in north)),
        "north_row": min(b[1] for b, _ in north),
        "south_row": max(b[3] for b, _ in south),
        "channels": channels,
        "targets": TARGETS[outline],
        "order": REGION_ORDER[outline],
    }


def pocket_of(point, plan):
    if plan["outline"] == "row":
        if point[1] > plan["north_row"]:
            return "north pocket"
        if point[1] < plan["south_row"]:
            return "south pocket"
        return None
    if point[0] < plan["west_end"]:
        return "west pocket"
    if point[0] > plan["east_end"]:
        return "east pocket"
    return None


def region_of(point, plan):
    for name, box in plan["channels"].items():
        if inside(point, box):
            return name
    return pocket_of(point, plan) or "middle band"


def check_mix(checks, settings, groups, layout, plan, change=None):
    targets = plan["targets"]
    listed = settings["spare_cells"]
    flow_mix = {listed[i]: (listed[i + 1], int(listed[i + 2])) for i in range(0, len(listed) - 2, 3)}
    checks.expect(flow_mix == GROUP_MIX and sum(c for _, c in GROUP_MIX.values()) == GROUP_CELLS,
                  "spare mix of the flow settings", f"{sum(c for _, c in flow_mix.values())} cells of "
                  f"{len(flow_mix)} kinds against {GROUP_CELLS} of {len(GROUP_MIX)}")

    checks.expect(len(groups) == targets["groups"], f"{targets['groups']} spare groups", f"{len(groups)} found")
    indices = collections.Counter(entry["index"] for entry in groups.values())
    bad = [f"{group}" for group, entry in groups.items()
           if len(entry["index"]) != 2 or indices[entry["index"]] > 1]
    checks.expect(not bad, "group indices of two digits, each used once", some(bad) or f"{len(indices)} indices")
    pclk = sum(entry["clock"] == "pclk" for entry in groups.values())
    checks.expect(pclk == targets["pclk groups"], f"{targets['pclk groups']} groups on pclk", f"{pclk} found")

    partial = []
    for group, entry in sorted(groups.items()):
        if not entry["complete"]:
            kinds = collections.Counter(cell["kind"] for cell in entry["cells"].values())
            short = [f"{count - kinds[kind]} {kind}" for kind, (_, count) in GROUP_MIX.items() if kinds[kind] < count]
            extra = [f"{kinds[kind] - GROUP_MIX[kind][1]} {kind}" if kind else f"{kinds[kind]} of another master"
                     for kind in kinds if kind is None or kinds[kind] > GROUP_MIX[kind][1]]
            partial.append(f"{group} ({len(entry['cells'])} cells" + (", short of " + " ".join(short) if short else "")
                           + (", over by " + " ".join(extra) if extra else "") + ")")
    checks.expect(not partial, f"every group full, {GROUP_CELLS} cells in the mix"
                  + (", used or free" if change is not None else ""),
                  "; ".join(partial[:4]) + (f" and {len(partial) - 4} more" if len(partial) > 4 else "")
                  if partial else f"{len(groups)} groups")

    counts = collections.Counter(layout["components"][name][0] for name in cells_of(groups))
    used = collections.Counter(layout["components"][name][0] for name in cells_of(groups) if name in (change or {}))
    for kind, (master, count) in GROUP_MIX.items():
        split = f", {used[master]} used and {counts[master] - used[master]} free" if change is not None else ""
        checks.expect(counts[master] == targets["groups"] * count, f"{targets['groups'] * count} {master} in spares",
                      f"{counts[master]} found{split}")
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
    targets = plan["targets"]
    core = plan["core"]
    columns = max(1, round((core[2] - core[0]) / plan["grid_pitch"]))
    rows = max(1, round((core[3] - core[1]) / plan["grid_pitch"]))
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
    checks.expect(len(points) == targets["grid points"],
                  f"{targets['grid points']} grid points of {plan['grid_pitch']:g} um with groups",
                  f"{len(points)} points, {columns} by {rows} grid of {pitch_x:.2f} by {pitch_y:.2f} um, "
                  f"groups up to {offset:.1f} um from their point")
    checks.expect(second == targets["second groups"], f"{targets['second groups']} second groups in the pockets",
                  f"{second} found")

    wrong = []
    for point, members in sorted(points.items()):
        clocks = sorted(groups[group]["clock"] for group in members)
        if clocks != POINT_CLOCKS[pocket_of(point, plan)]:
            wrong.append(f"({point[0]:.1f}, {point[1]:.1f}) {'+'.join(clocks)}")
    checks.expect(not wrong, POINT_RULE[plan["outline"]],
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
    checks.expect(count == targets["channel groups"] and len(plan["channels"]) == targets["channels"] and not uneven,
                  f"{targets['channel groups']} clk groups in the {targets['channels']} channels, one in each half of "
                  "each",
                  "; ".join(uneven) if uneven else
                  f"{count} groups at {min(shares, default=0):.2f} to {max(shares, default=0):.2f} of the length")


def check_ties(checks, groups, netlist, change=None):
    tie_of = {}
    for group, entry in groups.items():
        for name, cell in entry["cells"].items():
            if cell["kind"] in (HIGH, LOW):
                tie_of[(group, cell["kind"])] = name

    spare = "free spare" if change is not None else "spare"
    free = {name: entry for name, entry in cells_of(groups).items() if name not in (change or {})}
    floating = []
    inputs = 0
    for name, (group, cell) in free.items():
        if cell["kind"] in (FLOP, HIGH, LOW, None):
            continue
        for pin in netlist.pins(name, "INPUT"):
            inputs += 1
            driver = netlist.driver.get(netlist.net_of.get((name, pin)), (None, None))[0]
            if driver not in (tie_of.get((group, HIGH)), tie_of.get((group, LOW))) or driver is None:
                floating.append(f"{name}/{pin}")
    checks.expect(not floating, f"{spare} gate inputs on a tie of their own group",
                  f"{len(floating)} of {inputs} elsewhere, such as {some(floating, 3)}" if floating
                  else f"{inputs} inputs")

    driving = []
    for name, (group, cell) in free.items():
        if cell["kind"] in (FLOP, HIGH, LOW, None):
            continue
        for pin in netlist.pins(name, "OUTPUT"):
            net = netlist.net_of.get((name, pin))
            if net is not None and len(netlist.nets[net]) > 1:
                driving.append(f"{name}/{pin} on {net}")
    checks.expect(not driving, f"{spare} gate outputs open", some(driving, 3) or "all")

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


def check_flops(checks, groups, netlist, change=None):
    flops = cells_of(groups, FLOP)
    free = {name: entry for name, entry in flops.items() if name not in (change or {})}
    lows = {group: name for name, (group, cell) in cells_of(groups, LOW).items()}

    untied = [name for name, (group, _) in free.items()
              if netlist.driver.get(netlist.net_of.get((name, "D")), (None,))[0] != lows.get(group)
              or lows.get(group) is None]
    checks.expect(not untied, f"{'free ' if change is not None else ''}spare flops' D on their group's TIELO",
                  some(untied) or f"{len(free)} flops")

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


def check_against_placed(checks, groups, layout, netlist, placed_groups, placed, placed_netlist, change=None):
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
        if before["ties"] != after["ties"] and name not in (change or {}):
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
    checks.expect(not rewired, f"{'free ' if change is not None else ''}spare ties, gate pins and flop D connected "
                  "as placed",
                  f"{len(rewired)} changed, such as {some(rewired, 3)}" if rewired else "unchanged")
    checks.expect(not reclocked, "spare flops' clock root and chain clock as placed", some(reclocked, 3) or "unchanged")


def read_change(path):
    change = {}
    with open(path, newline="") as file:
        rows = csv.reader(line for line in file if not line.startswith("#"))
        header = next(rows, None)
        if header != ["instance", "master", "group", "signal", "inputs left on ties"]:
            raise ValueError(f"{path} has the header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 5 or not row[4].isdigit():
                raise ValueError(f"{path}:{number}: cannot read {row}")
            if row[0] in change:
                raise ValueError(f"{path}:{number}: {row[0]} listed twice")
            change[row[0]] = {"master": row[1], "group": row[2], "signal": row[3], "ties": int(row[4])}
    if not change:
        raise ValueError(f"{path} lists no spare")
    return change


def idle_inputs(function, pins, levels):
    """The inputs that the function with the tied pins held does not depend on."""
    free = [pin for pin in pins if pin not in levels]
    idle = []
    for pin in free:
        others = [other for other in free if other != pin]
        for values in range(1 << len(others)):
            setting = dict(levels)
            setting.update({other: bool(values >> i & 1) for i, other in enumerate(others)})
            if function({**setting, pin: False}) != function({**setting, pin: True}):
                break
        else:
            idle.append(pin)
    return idle if free else ["every input tied"]


def repeated_to(netlist, net, target, repeaters):
    """The repeaters that carry a net to the target net, or None where they do not reach it."""
    paths = [(net, [])]
    seen = set()
    while paths:
        net, passed = paths.pop()
        if net == target:
            return passed
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in netlist.nets.get(net, []):
            if inst in repeaters and pin in netlist.pins(inst, "INPUT"):
                for output in netlist.pins(inst, "OUTPUT"):
                    paths.append((netlist.net_of.get((inst, output)), passed + [inst]))
    return None


def check_used(checks, groups, layout, netlist, placed_netlist, change):
    spares = cells_of(groups)
    tie_group = {name: group for name, (group, cell) in spares.items() if cell["kind"] in (HIGH, LOW)}

    wrong = []
    for name, use in sorted(change.items()):
        if name not in spares:
            wrong.append(f"{name} not a spare")
        elif netlist.master(name) != use["master"]:
            wrong.append(f"{name} a {netlist.master(name)}, listed {use['master']}")
        elif spares[name][0] != use["group"]:
            wrong.append(f"{name} of {spares[name][0]}, listed {use['group']}")
        elif spares[name][1]["kind"] in (HIGH, LOW, None):
            wrong.append(f"{name} a tie or of another master")
    checks.expect(not wrong, "used spares of the change present with the master and group listed",
                  some(wrong, 3) if wrong else
                  f"{len(change)} spares in {len({use['group'] for use in change.values()})} groups")
    used = {name: use for name, use in change.items()
            if name in spares and spares[name][1]["kind"] not in (HIGH, LOW, None)
            and (netlist.master(name), spares[name][0]) == (use["master"], use["group"])}

    # outputs, and the port register's complement through its repeaters to the port
    repeaters = {name for name in used if spares[name][1]["kind"] in REPEATERS}
    astray = []
    ported = []
    for name, use in sorted(used.items()):
        (output,) = netlist.pins(name, "OUTPUT")
        net = netlist.net_of.get((name, output))
        port = PORT_REGISTER.match(use["signal"])
        if port:
            target = layout["pins"].get(port.group(1), {}).get("net")
            passed = repeated_to(netlist, net, target, repeaters) if target else None
            if passed is None:
                astray.append(f"{name}/{output} on {net} reaches no port {port.group(1)} through used repeaters")
            else:
                ported.append(f"{name}/{output} to {port.group(1)} through {len(passed)} repeaters")
            continue
        drivers = netlist.drivers(net)
        loads = len(netlist.nets.get(net, [])) - len(drivers)
        if net != use["signal"] or drivers != [(name, output)] or not loads:
            astray.append(f"{name}/{output} on {net}, listed {use['signal']}"
                          + (f", {len(drivers)} drivers" if len(drivers) > 1 else "") + ("" if loads else ", no load"))
    checks.expect(not astray, "used spare outputs alone driving the nets listed, a port register through repeaters "
                  "to its port", some(astray, 3) if astray else f"{len(used)} outputs" + (
                      f"; {'; '.join(ported)}" if ported else ""))

    # inputs: connected and driven, off the ties but for the count listed, and each one used by the function
    floating, tied, foreign, idle = [], [], [], []
    for name, use in sorted(used.items()):
        group, cell = spares[name]
        levels = {}
        pins = netlist.pins(name, "INPUT")
        for pin in pins:
            net = netlist.net_of.get((name, pin))
            driver = netlist.driver.get(net, (None, None))[0] if net else None
            if driver is None:
                floating.append(f"{name}/{pin}" + (f" on {net}" if net else ""))
                continue
            if driver != "PIN" and TIE.match(netlist.master(driver)):
                levels[pin] = netlist.master(driver).startswith("TIEHI")
                if tie_group.get(driver) != group:
                    foreign.append(f"{name}/{pin} on {net}")
        allowed = KEPT_TIES.get(cell["kind"], (0,))
        if len(levels) != use["ties"] or len(levels) not in allowed:
            rule = "" if len(levels) in allowed else f", a {cell['kind']} keeps {' or '.join(map(str, allowed))}"
            tied.append(f"{name} {len(levels)} ({', '.join(sorted(levels)) or 'none'}), listed {use['ties']}{rule}")
        if cell["kind"] in GATE_FUNCTIONS:
            unused = idle_inputs(GATE_FUNCTIONS[cell["kind"]], pins, levels)
            if unused:
                idle.append(f"{name} ({', '.join(unused)})")
    checks.expect(not floating, "used spare inputs connected and driven",
                  some(floating, 3) if floating else f"{sum(len(netlist.pins(n, 'INPUT')) for n in used)} inputs")
    kept = sum(use["ties"] for use in used.values())
    checks.expect(not tied, "used spare inputs off the ties, but for the count listed",
                  some(tied, 3) if tied else f"{kept} inputs kept on ties in "
                  f"{sum(use['ties'] > 0 for use in used.values())} spares")
    checks.expect(not foreign, "ties kept by used spares from their own group", some(foreign, 3) or "all")
    checks.expect(not idle, "used spare gates depending on every input off the ties", some(idle, 3) or "all")

    # flops: clock from their group's tree, scan enable from scan_en and scan input on their chain, as placed
    flops = {name: use for name, use in used.items() if spares[name][1]["kind"] == FLOP}
    moved = []
    held = []
    for name in sorted(flops):
        group = spares[name][0]
        clock_net = netlist.net_of.get((name, "CLK"))
        root, passed = netlist.trace(clock_net, clock=True)
        placed_root = placed_netlist.source(placed_netlist.net_of.get((name, "CLK")), clock=True)
        through = [inst for inst in passed if inst in spares]
        if root != groups[group]["clock"] or root != placed_root or not passed or through:
            moved.append(f"{name} CLK from {root}, placed {placed_root}" + ("" if passed else ", without a tree")
                         + (f", through {some(through, 2)}" if through else ""))
        enable, passed = netlist.trace(netlist.net_of.get((name, "SE")))
        through = [inst for inst in passed if inst in spares]
        if enable != "scan_en" or through:
            moved.append(f"{name} SE from {enable}" + (f", through {some(through, 2)}" if through else ""))
        chain = netlist.chains.get(name)
        if chain is None or chain != placed_netlist.chains.get(name):
            moved.append(f"{name} SI on chain {chain}, placed {placed_netlist.chains.get(name)}")
        else:
            held.append(f"{name} on {clock_net} from {root}, chain {chain[0]} at {chain[1]}")
    checks.expect(not moved, "used spare flops on their clock's tree, on scan_en's and on their chain as placed",
                  some(moved, 3) if moved else "; ".join(held) or "no flop used")


def report_regions(groups, plan, change):
    kinds = [kind for kind in GROUP_MIX if kind not in (HIGH, LOW)]
    rows = collections.defaultdict(lambda: {"groups": 0, "full": 0, "free": collections.Counter(), "used": {}})
    for group, entry in sorted(groups.items()):
        row = rows[(region_of(entry["centre"], plan), entry["clock"])]
        row["groups"] += 1
        row["full"] += entry["full"]
        row["free"].update(cell["kind"] for name, cell in entry["cells"].items() if name not in change)
        if entry["used"]:
            row["used"][group] = len(entry["used"])

    order = plan["order"] + sorted(plan["channels"])
    keys = sorted(rows, key=lambda key: (order.index(key[0]), key[1]))
    total = {"groups": sum(rows[key]["groups"] for key in keys), "full": sum(rows[key]["full"] for key in keys),
             "free": sum((rows[key]["free"] for key in keys), collections.Counter())}
    width = max(len(region) for region, _ in keys)
    print("info  free spares left by region and clock, and the groups still full")
    print(f"info  {'region':<{width}}  {'clock':<5}  groups  full  " + "  ".join(f"{kind:>5}" for kind in kinds))
    for label, clock, row in [(region, clock, rows[(region, clock)]) for region, clock in keys] + [("all", "", total)]:
        print(f"info  {label:<{width}}  {clock:<5}  {row['groups']:>6}  {row['full']:>4}  "
              + "  ".join(f"{row['free'][kind]:>5}" for kind in kinds))
    for region, clock in keys:
        used = sorted(rows[(region, clock)]["used"].items(), key=lambda item: (-item[1], item[0]))
        if used:
            print(f"info  used on {clock} in {region if CHANNEL.match(region) else 'the ' + region}: "
                  + ", ".join(f"{group} {count}" for group, count in used))


def check_reach(checks, groups, layout, masters, netlist, plan, change=None):
    full = collections.defaultdict(list)
    for entry in groups.values():
        if entry["full"]:
            full[entry["clock"]].append(entry["centre"])
    spares = {name for name in cells_of(groups) if name not in (change or {})}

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
        count, far, beyond = worst.get(key, (0, (-1.0, None, None), 0))
        worst[key] = (count + 1, max(far, (distance, name, point)), beyond + (distance > REACH_UM))
        if overall is None or distance > overall[0]:
            overall = (distance, name, point, clock)

    checks.expect(not unknown, "registers of the function clocked from clk or pclk",
                  some(unknown, 3) if unknown else f"{sum(n for n, _, _ in worst.values())} registers")
    order = plan["order"] + sorted(plan["channels"])
    for clock in ("clk", "pclk"):
        for region in order:
            if (clock, region) not in worst:
                continue
            count, (distance, name, point), beyond = worst[(clock, region)]
            if change is not None:
                print(f"note  {clock} registers in {region if CHANNEL.match(region) else 'the ' + region}: farthest "
                      f"{distance:.1f} um from a full free {clock} group, {name} at ({point[0]:.1f}, {point[1]:.1f}); "
                      f"{beyond} of {count} beyond {REACH_UM:g} um")
                continue
            checks.expect(distance <= REACH_UM,
                          f"{clock} registers in {region if CHANNEL.match(region) else 'the ' + region} within "
                          f"{REACH_UM:g} um of a full {clock} group",
                          f"{count} registers, farthest {distance:.1f} um, {name} at ({point[0]:.1f}, {point[1]:.1f})")
    if overall:
        distance, name, point, clock = overall
        print(f"info  farthest register from a full {'free ' if change is not None else ''}group of its clock: "
              f"{name} on {clock} at ({point[0]:.1f}, {point[1]:.1f}), {distance:.1f} um")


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


def check_arrivals(checks, groups, layout, found, change=None):
    checks.expect(found["corner"] == ARRIVAL_CORNER, f"arrivals at {ARRIVAL_CORNER}",
                  f"{found['corner']}, {found['stage']}, parasitics {found['parasitics']}")
    every = cells_of(groups, FLOP)
    flops = {name: entry for name, entry in every.items() if name not in (change or {})}
    free = "free " if change is not None else ""
    arrival = found["arrivals"]
    untimed = [name for name, (group, _) in every.items() if (groups[group]["clock"], name) not in arrival]
    checks.expect(not untimed, "spare flops timed on their clock", some(untimed) or f"{len(every)} flops")

    # the means leave out the used spare flops too, so that a revision's free spares are held to the base's figure
    def function_register(name):
        return name in layout["components"] and layout["components"][name][0].startswith("SDF") and name not in every

    ports = [arrival[("clk", name)] for name in found["ports"] if function_register(name) and ("clk", name) in arrival]
    spares = {name: arrival[("clk", name)] for name, (group, _) in flops.items()
              if groups[group]["clock"] == "clk" and ("clk", name) in arrival}
    timer = found["timer_mean"].get("clk")
    means = {}
    if not ports or not spares:
        checks.expect(False,
                      f"{free}clk spare flops within {ARRIVAL_WINDOW_PS:g} ps of the port registers' mean arrival",
                      f"{len(ports)} port registers and {len(spares)} spare flops timed")
    else:
        mean = means["clk"] = sum(ports) / len(ports)
        early = min(spares, key=spares.get)
        late = max(spares, key=spares.get)
        deviation = max(abs(spares[early] - mean), abs(spares[late] - mean))
        checks.expect(deviation <= ARRIVAL_WINDOW_PS,
                      f"{free}clk spare flops within {ARRIVAL_WINDOW_PS:g} ps of the port registers' mean arrival",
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
        checks.expect(False, f"{free}pclk spare flops within the pclk registers' spread of the port registers' mean "
                      "arrival",
                      f"{len(registers)} registers, {len(ports)} on port paths and {len(spares)} spare flops timed")
    else:
        low, high = min(registers), max(registers)
        spread = high - low
        mean = means["pclk"] = sum(ports) / len(ports)
        early = min(spares, key=spares.get)
        late = max(spares, key=spares.get)
        deviation = max(abs(spares[early] - mean), abs(spares[late] - mean))
        checks.expect(deviation <= spread,
                      f"{free}pclk spare flops within the pclk registers' spread of the port registers' mean arrival",
                      f"registers {low:.1f} to {high:.1f} ps over {len(registers)}, a spread of {spread:.1f} ps; mean "
                      f"{mean:.1f} ps over {len(ports)} port registers; {len(spares)} spares from "
                      f"{spares[early] - mean:+.1f} ({early}) to {spares[late] - mean:+.1f} ps ({late})")
        outside = [f"{name} {time:.1f} ps" for name, time in sorted(spares.items()) if not low <= time <= high]
        print(f"info  {free}pclk spare flops beside the pclk registers' own arrivals: {len(outside)} outside {low:.1f} "
              f"to {high:.1f} ps" + (f", {some(outside, 4)}" if outside else ""))

    for name, (group, _) in sorted(every.items()):
        clock = groups[group]["clock"]
        if name in flops or (clock, name) not in arrival:
            continue
        offset = f", {arrival[(clock, name)] - means[clock]:+.1f} ps from the port registers' mean" \
            if clock in means else ""
        role = "a port register to the timer" if name in found["ports"] else "no port register to the timer"
        print(f"info  used spare flop {name} ({change[name]['signal']}) arrives at {arrival[(clock, name)]:.1f} ps "
              f"on {clock}{offset}, {role}")


def write_list(path, def_file, groups, layout, netlist, change=None):
    rows = []
    for name, (group, cell) in sorted(cells_of(groups).items()):
        master, _, x, y, _ = layout["components"][name]
        chain, position = netlist.chains.get(name, ("", ""))
        flop = cell["kind"] == FLOP
        rows.append([name, master, group, cell["kind"], f"{x:.3f}", f"{y:.3f}",
                     groups[group]["clock"] if flop else "", chain if flop else "", position if flop else ""])
        if change is not None:
            rows[-1] += ["yes", change[name]["signal"]] if name in change else ["no", ""]
    with open(path + ".new", "w", newline="") as file:
        file.write(f"# generated by check_spares.py from the final DEF {os.path.basename(def_file)}\n")
        writer = csv.writer(file)
        writer.writerow(["instance", "master", "group", "kind", "x_um", "y_um", "clock", "scan_chain",
                         "position_from_scan_in"] + (["used", "signal"] if change is not None else []))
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
    parser.add_argument("--change", help="the used spares of a metal revision's change, whose final DEF this is")
    options = parser.parse_args()
    final = options.placed is not None
    if final != (options.arrivals is not None):
        parser.error("a final layout takes both --placed and --arrivals, a placed one neither")
    if options.list_file and not final:
        parser.error("--list takes a final layout")
    if options.change and not final:
        parser.error("--change takes a final layout")

    try:
        settings = read_settings(options.setup)
        _, masters, sites = read_lefs(settings["lefs"])
        layout = read_def(options.def_file, sites)
        plan = floorplan_regions(layout, masters, settings["outline"])
        plan["grid_pitch"] = settings["grid_pitch"]
        netlist = Netlist(layout, masters)
        change = read_change(options.change) if options.change else None
        groups = collect_spares(layout, masters, change or ())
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
    if change is not None:
        print(f"info  revision of the placed layout {options.placed}, {len(change)} spares used by {options.change}")
    checks = Checks()
    check_mix(checks, settings, groups, layout, plan, change)
    check_placement(checks, groups, plan)
    check_ties(checks, groups, netlist, change)
    check_flops(checks, groups, netlist, change)
    if final:
        check_against_placed(checks, groups, layout, netlist, placed_groups, placed, placed_netlist, change)
    if change is not None:
        check_used(checks, groups, layout, netlist, placed_netlist, change)
        report_regions(groups, plan, change)
    check_reach(checks, groups, layout, masters, netlist, plan, change)
    if final:
        check_arrivals(checks, groups, layout, found, change)

    if options.list_file:
        count = write_list(options.list_file, options.def_file, groups, layout, netlist, change)
        print(f"info  spare list of {count} cells written to {options.list_file}")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
