#!/usr/bin/env python3
"""Holds a placed DEF and the flow settings to the floorplan and scan targets of the specification."""

import argparse
import hashlib
import json
import re
import sys
import tkinter

# targets of the specification
LAYER_RANGE = ("M1", "M7")
ORIENTATIONS = {"N", "FN"}
SCAN_CHAINS = 16
CLK_CHAINS = 15
CHAIN_BALANCE = 0.05
STRAP_GAP_UM = 10.0
# the row's seam band is wide metal, which keeps 72 nm from a bus pin of minimum width, so its opening on a bus pin
# layer reaches two tracks from the pin's centre
SEAM_OPENING_TRACKS = 2.0

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FIRST_STAGE = re.compile(r"(^|[./])stage1([\[$_.]|$)")
SPARE = re.compile(r"^spare_p?clk_\d+_")

# the edges of the tap-update bus and of the other interfaces, by outline
OUTLINES = ("column", "row")
PIN_EDGES = {
    "column": {"bus_in": "north", "bus_out": "south", "sample": "west", "control": "east"},
    "row": {"bus_in": "west", "bus_out": "east", "sample": "south", "control": "north"},
}


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    def words(name):
        return tcl.splitlist(value(name))

    settings = {name: value(name) for name in (
        "tech_lef", "top_layer", "bottom_layer", "signal_layers", "clock_layers", "bus_pin_layer")}
    settings["lefs"] = [settings["tech_lef"], *words("cell_lefs"), *words("macro_lefs")]
    settings["side_pin_layers"] = list(words("side_pin_layers"))
    settings["macro_halo"] = float(value("macro_halo"))
    settings["scan_chains"] = int(value("scan_chains"))
    settings["clk_chains"] = int(value("clk_chains"))
    settings["chain_balance"] = float(value("chain_balance"))

    # the row derivative's outline puts the bus on the west and east edges and the seams there
    settings["outline"] = value("outline") if tcl.eval("info exists outline") == "1" else "column"
    if settings["outline"] not in OUTLINES:
        raise ValueError(f"unknown outline {settings['outline']} in the flow settings")
    if settings["outline"] == "row":
        settings["bus_layers"] = list(words("bus_pin_layers"))
        settings["port_layers"] = list(words("edge_pin_layers"))
        settings["seam_layers"] = list(words("seam_layers"))
        settings["seam_pin_layers"] = list(words("seam_pin_layers"))
        settings["seam_band"] = float(value("shared_edge_band"))
        settings["bus_keepout"] = float(value("bus_keepout"))
        settings["pin_clearance"] = float(value("pin_clearance"))
    else:
        settings["bus_layers"] = [settings["bus_pin_layer"]]
        settings["port_layers"] = settings["side_pin_layers"]
    return settings


def read_lefs(paths):
    layers = []
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "LAYER" and master is None and len(fields) == 2:
                    layers.append(fields[1])
                elif fields[0] == "SITE" and master is None and len(fields) == 2:
                    site = fields[1]
                elif fields[0] == "SIZE" and master is None and site is not None:
                    sites[site] = (float(fields[1]), float(fields[3]))
                    site = None
                elif fields[0] == "MACRO":
                    master = {"name": fields[1], "pins": {}, "class": "", "size": (0.0, 0.0)}
                    masters[fields[1]] = master
                elif master is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif fields[0] == "SIZE":
                    master["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == master["name"]:
                    master = None
    routing = [name for name in dict.fromkeys(layers) if re.fullmatch(r"M\d+", name)]
    return routing, masters, sites


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def records(section):
    return [record.strip() for record in re.split(r";\s*$", section, flags=re.M) if record.strip().startswith("-")]


def transform(orientation, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path, sites):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        site, x, y, count, step = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units, sites[site][1]))
    parts = sections(text)

    components = {}
    for record in records(parts["COMPONENTS"]):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components[unescape(name)] = (master, status, float(x) / units, float(y) / units, orientation)
        else:
            name, master = record.split()[1:3]
            components[unescape(name)] = (master, "UNPLACED", 0.0, 0.0, "N")

    pins = {}
    for record in records(parts["PINS"]):
        if "+ SPECIAL" in record:
            continue
        name = unescape(record.split()[1])
        net = unescape(re.search(r"\+ NET (\S+)", record).group(1))
        direction = re.search(r"\+ DIRECTION (\w+)", record).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        if not layer or not placed:
            pins[name] = {"net": net, "direction": direction, "layer": None}
            continue
        x0, y0, x1, y1 = (float(v) for v in layer.groups()[1:])
        px, py = (float(v) for v in placed.groups()[:2])
        corners = [transform(placed.group(3), cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
        box = (min(c[0] for c in corners) + px, min(c[1] for c in corners) + py,
               max(c[0] for c in corners) + px, max(c[1] for c in corners) + py)
        pins[name] = {"net": net, "direction": direction, "layer": layer.group(1),
                      "box": tuple(v / units for v in box)}

    blockages = []
    obstructions = []
    for record in records(parts.get("BLOCKAGES", "")):
        match = re.search(r"PLACEMENT(?:\s+\+ COMPONENT (\S+))?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record, re.S)
        if match:
            owner = unescape(match.group(1)) if match.group(1) else None
            blockages.append((owner, tuple(float(v) / units for v in match.groups()[1:])))
        layer = re.match(r"-\s+LAYER\s+(\S+)", record)
        if layer:
            if "POLYGON" in record:
                raise ValueError(f"a routing blockage on {layer.group(1)} is a polygon, which is not read")
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record):
                obstructions.append((layer.group(1), tuple(float(v) / units for v in box)))

    tracks = {}
    for match in re.finditer(r"^TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", text, re.M):
        tracks.setdefault((match.group(3), match.group(1)), float(match.group(2)) / units)

    stripes = []
    wire_layers = set()
    for record in records(parts.get("SPECIALNETS", "")):
        net = record.split()[1]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", record):
            layer, width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            stripes.append((net, layer, float(width) / units,
                            float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)\b", record))

    nets = {}
    for record in records(parts.get("NETS", "")):
        name = unescape(record.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)\b", record))

    return {"die": die, "rows": rows, "components": components, "pins": pins, "blockages": blockages,
            "obstructions": obstructions, "tracks": tracks, "stripes": stripes, "nets": nets,
            "wire_layers": wire_layers}


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, name, detail=""):
        if condition:
            self.passed += 1
            print(f"pass  {name}" + (f"  ({detail})" if detail else ""))
        else:
            self.failed += 1
            print(f"FAIL  {name}" + (f"  ({detail})" if detail else ""))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_layers(checks, settings, routing, layout):
    allowed = routing[routing.index(LAYER_RANGE[0]):routing.index(LAYER_RANGE[1]) + 1]
    checks.expect(settings["bottom_layer"] == LAYER_RANGE[0] and settings["top_layer"] == LAYER_RANGE[1],
                  "layer range of the flow", f"{settings['bottom_layer']} to {settings['top_layer']}")
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        checks.expect(low in allowed and high in allowed, f"{key} within {LAYER_RANGE[0]} to {LAYER_RANGE[1]}",
                      settings[key])
    checks.expect(set(settings["bus_layers"]) <= set(allowed) and set(settings["port_layers"]) <= set(allowed),
                  "pin layers within range")
    outside = sorted({pin["layer"] for pin in layout["pins"].values() if pin["layer"] and pin["layer"] not in allowed}
                     | {layer for layer in layout["wire_layers"] if layer not in allowed})
    checks.expect(not outside, "pins and wires within range", ", ".join(outside) or "none outside")


def check_macros(checks, settings, masters, layout):
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows))
    row_height = min(r[3] for r in rows)
    halo = settings["macro_halo"]

    macros = {}
    cell_area = 0.0
    cells = []
    for name, (master, status, x, y, orientation) in layout["components"].items():
        width, height = masters[master]["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if masters[master]["class"].startswith("BLOCK"):
            macros[name] = (orientation, box, status)
        else:
            cell_area += width * height
            cells.append((name, box, status))

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b, _ in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    layout["utilization"] = utilization
    print(f"info  utilization {utilization:.1f} % (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2)")
    if settings.get("utilization") is not None:
        checks.expect(abs(utilization - settings["utilization"]) <= 1.0, "utilization",
                      f"{utilization:.1f} % against {settings['utilization']:.1f} %")

    unplaced = [name for name, (_, _, status) in macros.items() if status == "UNPLACED"]
    unplaced += [name for name, _, status in cells if status == "UNPLACED"]
    checks.expect(not unplaced, "every instance placed", f"{len(unplaced)} unplaced")

    checks.expect(len(macros) == 13, "thirteen macros", f"{len(macros)} found")
    for name, (orientation, box, _) in sorted(macros.items()):
        checks.expect(orientation in ORIENTATIONS, f"orientation of {name}", orientation)
        gap = min(box[1] - core[1], core[3] - box[3])
        # on the row's outline the register file stands at the band's north edge under a macro of the north row
        above = [(other[1] - box[3], other_name) for other_name, (_, other, _) in macros.items()
                 if other_name != name and other[0] < box[2] and box[0] < other[2] and other[1] >= box[3]]
        if settings["outline"] == "row" and not 0.0 <= gap < row_height and above:
            gap, neighbour = min(above)
            checks.expect(0.0 <= gap < row_height, f"{name} flush with {neighbour} above it", f"{gap:.3f} um")
        else:
            checks.expect(0.0 <= gap < row_height, f"{name} flush with the core edge", f"{gap:.3f} um")
        keepout = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                   min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        covered = any(owner == name and b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3
                      and b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3
                      for owner, b in layout["blockages"])
        intruders = [cell for cell, cell_box, _ in cells if overlaps(cell_box, keepout)]
        checks.expect(covered and not intruders, f"keep-out of {halo} um around {name}",
                      f"blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside")


def on_edge(box, die, edge):
    return {"north": box[3] >= die[3] - 1e-3, "south": box[1] <= die[1] + 1e-3,
            "west": box[0] <= die[0] + 1e-3, "east": box[2] >= die[2] - 1e-3}[edge]


def along(box, edge):
    """The span of a shape along an edge of the die."""
    return (box[0], box[2]) if edge in ("north", "south") else (box[1], box[3])


def check_pins(checks, settings, layout):
    die_width, die_height = layout["die"][2], layout["die"][3]
    edges = PIN_EDGES[settings["outline"]]
    bus = set(settings["bus_layers"])
    sides = set(settings["port_layers"])
    control_length = die_height if edges["control"] in ("west", "east") else die_width
    rules = [
        (r"tu_in_", edges["bus_in"], bus, None),
        (r"tu_out_", edges["bus_out"], bus, None),
        (r"(smp|est)_", edges["sample"], sides, None),
        (r"(clk|pclk)$", edges["control"], sides, 2.0),
        (r"(apb_|done$)", edges["control"], sides, control_length / 6),
        (r"(rst_n|prst_n|scan_)", edges["control"], sides, None),
    ]
    misplaced = []
    for name, pin in sorted(layout["pins"].items()):
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if rule is None or pin["layer"] is None:
            misplaced.append(f"{name} unexpected or unplaced")
            continue
        x0, y0, x1, y1 = pin["box"]
        edge = on_edge(pin["box"], layout["die"], rule[1])
        near_middle = rule[3] is None or abs(sum(along(pin["box"], rule[1])) / 2 - control_length / 2) <= rule[3]
        if not edge or pin["layer"] not in rule[2] or not near_middle:
            misplaced.append(f"{name} on {pin['layer']} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")
    checks.expect(not misplaced, "pin sides and layers", "; ".join(misplaced[:5]) or f"{len(layout['pins'])} pins")

    unpaired = []
    for name, pin in layout["pins"].items():
        if not name.startswith("tu_in_"):
            continue
        partner = layout["pins"].get("tu_out_" + name[len("tu_in_"):])
        if partner is None or partner["layer"] is None or pin["layer"] is None or \
                abs(sum(along(pin["box"], edges["bus_in"])) - sum(along(partner["box"], edges["bus_in"]))) > 2e-3:
            unpaired.append(name)
    coordinate = "x" if edges["bus_in"] in ("north", "south") else "y"
    checks.expect(not unpaired, f"tap-update bit b at one {coordinate} on both edges",
                  ", ".join(unpaired[:5]) or "513 pairs")

    if settings["outline"] == "column":
        straps = [s for s in layout["stripes"] if s[1] == settings["bus_pin_layer"] and s[0] in ("VDD", "VSS")]
        blocked = [name for name, pin in layout["pins"].items() if name.startswith("tu_") and pin["layer"] in bus
                   and any(overlaps(pin["box"], (s[3] - s[2] / 2, min(s[4], s[6]), s[3] + s[2] / 2, max(s[4], s[6])))
                           for s in straps)]
        checks.expect(not blocked, "tap-update pins between the supply straps", ", ".join(blocked[:5]) or "clear")

    top = settings["top_layer"]
    straps = [s for s in layout["stripes"] if s[1] == top and s[0] in ("VDD", "VSS")]
    for net in ("VDD", "VSS"):
        full = sorted(s[3] for s in straps if s[0] == net and min(s[4], s[6]) <= 1e-3
                      and max(s[4], s[6]) >= die_height - 1e-3)
        gaps = [b - a for a, b in zip(full, full[1:])]
        checks.expect(len(full) > 1 and max(gaps) <= STRAP_GAP_UM,
                      f"{net} straps on {top} over the full height at most {STRAP_GAP_UM} um apart",
                      f"{len(full)} straps, widest gap {max(gaps, default=0):.2f} um")


def stripe_box(stripe):
    _, _, width, x0, y0, x1, y1 = stripe
    if x0 == x1:
        return (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
    return (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)


def uncovered(spans, low, high):
    """The parts of low to high that no span covers."""
    gaps = []
    reached = low
    for start, end in sorted(spans):
        if start > reached + 1e-6:
            gaps.append((reached, min(start, high)))
        reached = max(reached, end)
    if reached < high - 1e-6:
        gaps.append((reached, high))
    return [(start, end) for start, end in gaps if end > start + 1e-6]


def row_macros(layout, masters):
    """The macros of the north and south rows, flush with the core edges, and the others."""
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] + r[3] for r in rows))
    row_height = min(r[3] for r in rows)
    found = {"north": [], "south": [], "other": []}
    for name, (master, _, x, y, orientation) in layout["components"].items():
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        width, height = masters[master]["size"]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        place = "south" if box[1] - core[1] < row_height else "north" if core[3] - box[3] < row_height else "other"
        found[place].append((box, name, master))
    return found


def check_row_pins(checks, settings, masters, layout):
    """The row's bus in the band below the register file, the other pins in the pockets at mid-edge, every pin
    clear of its layer's straps, and the seams clear of supply straps."""
    die = layout["die"]
    halo = settings["macro_halo"]
    macros = row_macros(layout, masters)
    bus_pins = {name: pin for name, pin in layout["pins"].items() if name.startswith("tu_") and pin["layer"]}

    register_files = [box for box, _, master in macros["other"] if master.startswith("fakeregfile")]
    if not macros["south"] or len(register_files) != 1 or not bus_pins:
        checks.expect(False, "tap-update pins in the band below the register file",
                      f"{len(macros['south'])} macros in the south row, {len(register_files)} register files in the "
                      f"band, {len(bus_pins)} bus pins")
    else:
        low = max(box[3] for box, _, _ in macros["south"]) + halo + settings["bus_keepout"]
        high = register_files[0][1] - halo - settings["bus_keepout"]
        centres = {name: (pin["box"][1] + pin["box"][3]) / 2 for name, pin in bus_pins.items()}
        outside = sorted(name for name, y in centres.items() if not low - 1e-3 <= y <= high + 1e-3)
        checks.expect(not outside, "tap-update pins in the band below the register file",
                      ", ".join(outside[:5]) or f"{len(centres)} pins from {min(centres.values()):.2f} to "
                      f"{max(centres.values()):.2f} um, band {low:.2f} to {high:.2f} um")

    middle = (die[0] + die[2]) / 2
    for edge in ("north", "south"):
        row = sorted(macros[edge])
        pocket = next(((left[2], right[0]) for (left, _, _), (right, _, _) in zip(row, row[1:])
                       if left[2] < middle < right[0]), None)
        pins = {name: pin for name, pin in layout["pins"].items() if pin["layer"] and on_edge(pin["box"], die, edge)}
        if pocket is None:
            checks.expect(False, f"{edge} pins in the pocket of the {edge} row at mid-edge",
                          f"no gap of the {edge} row spans the middle at {middle:.2f} um")
            continue
        outside = sorted(name for name, pin in pins.items() if pin["box"][0] < pocket[0] or pin["box"][2] > pocket[1])
        spans = [pin["box"][0] for pin in pins.values()] + [pin["box"][2] for pin in pins.values()]
        checks.expect(bool(pins) and not outside, f"{edge} pins in the pocket of the {edge} row at mid-edge",
                      ", ".join(outside[:5]) or f"{len(pins)} pins from {min(spans, default=0):.2f} to "
                      f"{max(spans, default=0):.2f} um, pocket {pocket[0]:.2f} to {pocket[1]:.2f} um")

    # a pin reaches into the die on its layer's tracks, so no strap of that layer may run beside it
    clearance = settings["pin_clearance"]
    crowded = []
    for name, pin in sorted(layout["pins"].items()):
        if pin["layer"] is None:
            continue
        edge = next((edge for edge in ("west", "east", "north", "south") if on_edge(pin["box"], die, edge)), None)
        if edge is None:
            crowded.append(f"{name} on no edge")
            continue
        low, high = along(pin["box"], edge)
        for stripe in layout["stripes"]:
            running_in = (stripe[4] == stripe[6]) if edge in ("west", "east") else (stripe[3] == stripe[5])
            if stripe[1] != pin["layer"] or not running_in:
                continue
            start, end = along(stripe_box(stripe), edge)
            if start - clearance < high and low < end + clearance:
                crowded.append(f"{name} on {pin['layer']} beside {stripe[0]} at {(start + end) / 2:.3f} um")
                break
    checks.expect(not crowded, f"pins at least {clearance:g} um from the supply straps of their layer",
                  "; ".join(crowded[:4]) + (f" and {len(crowded) - 4} more" if len(crowded) > 4 else "")
                  if crowded else f"{len(layout['pins'])} pins")

    band = settings["seam_band"]
    crossing = sorted({f"{stripe[0]} {stripe[1]}" for stripe in layout["stripes"]
                       if stripe_box(stripe)[0] < die[0] + band or stripe_box(stripe)[2] > die[2] - band})
    checks.expect(not crossing, f"no supply strap in the {band:g} um seam bands of the west and east edges",
                  ", ".join(crossing) or f"{len(layout['stripes'])} straps clear")


def check_seams(checks, settings, layout):
    """The west and east edges, where the copies abut: some layers kept clear over the whole band, the bus pin
    layers but for each bus pin and the tracks beside it."""
    die = layout["die"]
    band = settings["seam_band"]
    bands = {"west": (die[0], die[0] + band), "east": (die[2] - band, die[2])}
    for layer in settings["seam_layers"] + settings["seam_pin_layers"]:
        pitch = layout["tracks"].get((layer, "Y"))
        openings = 0
        bus_pins = 0
        faults = []
        for edge, (x0, x1) in bands.items():
            spans = [(box[1], box[3]) for name, box in layout["obstructions"]
                     if name == layer and box[0] <= x0 + 1e-6 and box[2] >= x1 - 1e-6]
            gaps = uncovered(spans, die[1], die[3])
            if layer in settings["seam_layers"]:
                faults += [f"{edge} open from {start:.3f} to {end:.3f} um" for start, end in gaps]
                continue
            if pitch is None:
                faults.append(f"no tracks of {layer} across the {edge} edge in the DEF")
                continue
            pins = [along(pin["box"], edge) for name, pin in layout["pins"].items()
                    if name.startswith("tu_") and pin["layer"] == layer and on_edge(pin["box"], die, edge)]
            reach = SEAM_OPENING_TRACKS * pitch
            windows = [((low + high) / 2 - reach, (low + high) / 2 + reach) for low, high in pins]
            for start, end in gaps:
                if uncovered([(max(a, start), min(b, end)) for a, b in windows if a < end and start < b], start, end):
                    faults.append(f"{edge} open from {start:.3f} to {end:.3f} um beyond a bus pin's tracks")
            closed = [(low, high) for low, high in pins
                      if not any(start <= low + 1e-6 and high <= end + 1e-6 for start, end in gaps)]
            faults += [f"{edge} bus pin at {(low + high) / 2:.3f} um closed" for low, high in closed]
            openings += len(gaps)
            bus_pins += len(pins)
        if layer in settings["seam_layers"]:
            checks.expect(not faults, f"{layer} kept clear over the whole west and east edges in a band of {band:g} um",
                          "; ".join(faults[:4]) or "closed over both edges")
        else:
            checks.expect(not faults, f"{layer} kept clear along the west and east edges in a band of {band:g} um but "
                          "for the bus pins and the tracks beside each",
                          "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else "")
                          if faults else f"{bus_pins} bus pins in {openings} openings, none open beyond "
                          f"{SEAM_OPENING_TRACKS:g} tracks of a pin")


def check_scan(checks, settings, masters, layout):
    checks.expect(settings["scan_chains"] == SCAN_CHAINS and settings["clk_chains"] == CLK_CHAINS
                  and settings["chain_balance"] <= CHAIN_BALANCE, "scan settings",
                  f"{settings['scan_chains']} chains, {settings['clk_chains']} on clk, "
                  f"balance {settings['chain_balance']}")

    components = layout["components"]
    net_of = {}
    driver = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            net_of[(inst, pin)] = net
            if masters[components[inst][0]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    # repair may drive a tree through pairs of inverters, so the source counts the inversions on its way
    def source(net, through):
        seen = set()
        inverted = False
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return f"{pin} inverted" if inverted else pin
            master = components[inst][0]
            if master.startswith("ICG") and through == "clock":
                net = net_of.get((inst, "CLK"))
            elif BUFFER.match(master):
                net = net_of.get((inst, "A"))
            elif INVERTER.match(master):
                inverted = not inverted
                net = net_of.get((inst, "A"))
            else:
                return f"{inst} ({master})"
        return None

    flops = {name for name, c in components.items() if c[0].startswith("SDF")}
    plain = sorted(name for name, c in components.items() if re.match(r"DFF|DHL|DLL", c[0]))
    checks.expect(not plain, "every flop scanned", ", ".join(plain[:5]) or f"{len(flops)} scan flops")

    chained = {}
    lengths = []
    for chain in range(SCAN_CHAINS):
        members = []
        net = layout["pins"].get(f"scan_out[{chain}]", {}).get("net")
        start = None
        while net is not None:
            inst, pin = driver.get(net, (None, None))
            if inst is None:
                break
            if inst == "PIN":
                start = pin
                break
            master = components[inst][0]
            if master.startswith("SDF") and pin == "QN":
                if inst in chained or inst in members:
                    break
                members.append(inst)
                net = net_of.get((inst, "SI"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = net_of.get((inst, "A"))
            else:
                break
        for inst in members:
            chained[inst] = chain
        lengths.append(len(members))
        domain = {source(net_of.get((inst, "CLK")), "clock") for inst in members}
        expected = "pclk" if chain == CLK_CHAINS else "clk"
        checks.expect(start == f"scan_in[{chain}]" and domain == {expected},
                      f"scan chain {chain} from scan_in[{chain}] to scan_out[{chain}] on {expected}",
                      f"{len(members)} flops, starts at {start}, clocks {', '.join(sorted(map(str, domain)))}")
        checks.expect(bool(members) and not FIRST_STAGE.search(members[0]),
                      f"scan chain {chain} does not end on a synchronizer's first stage",
                      members[0] if members else "empty")

    layout["chain_lengths"] = lengths
    layout["spare_flops"] = sum(1 for inst in chained if SPARE.match(inst))
    clk_lengths = lengths[:CLK_CHAINS]
    spread = (max(clk_lengths) - min(clk_lengths)) / max(min(clk_lengths), 1)
    checks.expect(min(clk_lengths) > 0 and spread <= CHAIN_BALANCE,
                  f"chains 0 to {CLK_CHAINS - 1} within {CHAIN_BALANCE:.0%} of each other",
                  f"{min(clk_lengths)} to {max(clk_lengths)} flops, {spread:.1%}")
    missing = sorted(flops - set(chained))
    checks.expect(not missing, "every scan flop in a chain", ", ".join(missing[:5]) or f"{len(chained)} chained")
    enables = {source(net_of.get((inst, "SE")), "data") for inst in flops}
    checks.expect(enables == {"scan_en"}, "scan enable from scan_en", ", ".join(sorted(map(str, enables))))


def floorplan_record(layout, settings, def_file):
    """The outline, pins, macros, power grid and scan chains that every grade shares with release 1.0, and the
    utilization, routing keep-outs and spare flops that the row's record keeps besides."""
    grid = sorted(f"{net} {layer} {width:.4f} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}"
                  for net, layer, width, x0, y0, x1, y1 in layout["stripes"])
    macros = {}
    for name, (master, _, x, y, orientation) in layout["components"].items():
        if master.startswith(("fakeram", "fakeregfile")):
            macros[name] = [master, round(x, 4), round(y, 4), orientation]
    record = {
        "generated_by": f"check_floorplan.py --write-reference with LAYOUT_OUTLINE={settings['outline']} "
                        f"from {def_file}",
        "name": f"the recorded {settings['outline']}",
        "die": [round(v, 4) for v in layout["die"]],
        "utilization": round(layout["utilization"], 2),
        "pins": {name: [pin["layer"], [round(v, 4) for v in pin["box"]]] if pin["layer"] else None
                 for name, pin in sorted(layout["pins"].items())},
        "macros": dict(sorted(macros.items())),
        "grid_stripes": len(grid),
        "grid_sha256": hashlib.sha256("\n".join(grid).encode()).hexdigest(),
    }
    keepouts = obstruction_lines(layout)
    record["obstructions"] = len(keepouts)
    record["obstructions_sha256"] = hashlib.sha256("\n".join(keepouts).encode()).hexdigest()
    record["chains"] = layout["chain_lengths"]
    record["spare_flops"] = layout["spare_flops"]
    return record


def obstruction_lines(layout):
    return sorted(f"{layer} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}" for layer, (x0, y0, x1, y1) in layout["obstructions"])


def check_reference(checks, layout, settings, reference):
    record = floorplan_record(layout, settings, "")
    name = reference.get("name", "release 1.0")
    checks.expect(record["die"] == reference["die"], f"outline of {name}",
                  f"{record['die']} against {reference['die']}")
    moved = sorted(pin for pin in set(record["pins"]) | set(reference["pins"])
                   if record["pins"].get(pin) != reference["pins"].get(pin))
    checks.expect(not moved, f"pins of {name}, by name, layer and shape",
                  ", ".join(moved[:5]) + (f" and {len(moved) - 5} more" if len(moved) > 5 else "")
                  if moved else f"{len(record['pins'])} pins")
    moved = sorted(macro for macro in set(record["macros"]) | set(reference["macros"])
                   if record["macros"].get(macro) != reference["macros"].get(macro))
    checks.expect(not moved, f"macros of {name}, by master, place and orientation",
                  ", ".join(moved) if moved else f"{len(record['macros'])} macros")
    checks.expect(record["grid_sha256"] == reference["grid_sha256"], f"power grid of {name}, stripe by stripe",
                  f"{record['grid_stripes']} stripes against {reference['grid_stripes']}")
    if "obstructions_sha256" in reference:
        checks.expect(record["obstructions_sha256"] == reference["obstructions_sha256"],
                      f"routing keep-outs of {name}, shape by shape",
                      f"{record['obstructions']} shapes against {reference['obstructions']}")
    # spare flops join the chains, so the function's flops are counted apart
    lengths, released = record["chains"], reference["chains"]
    spares = layout["spare_flops"]
    recorded_spares = reference.get("spare_flops", 0)
    spread = (max(lengths[:CLK_CHAINS]) - min(lengths[:CLK_CHAINS])) / max(min(lengths[:CLK_CHAINS]), 1)
    if "spare_flops" in reference:
        against = (f"{name} {len(released)} chains of {min(released[:CLK_CHAINS])} to {max(released[:CLK_CHAINS])}, "
                   f"{sum(released) - recorded_spares} of the function and {recorded_spares} spares")
    else:
        against = (f"{name} {len(released)} chains of {min(released[:CLK_CHAINS])} to {max(released[:CLK_CHAINS])}, "
                   f"{sum(released)} in all")
    checks.expect(len(lengths) == len(released) and sum(lengths) - spares == sum(released) - recorded_spares
                  and spread <= CHAIN_BALANCE,
                  f"scan chains of {name}, in number and balance",
                  f"{len(lengths)} chains of {min(lengths[:CLK_CHAINS])} to {max(lengths[:CLK_CHAINS])} flops on clk, "
                  f"{sum(lengths) - spares} of the function and {spares} spares; {against}")


def write_reference(record, path):
    lines = []
    for key, value in record.items():
        if isinstance(value, dict):
            inner = ",\n".join(f"  {json.dumps(k)}: {json.dumps(v)}" for k, v in value.items())
            lines.append(f" {json.dumps(key)}: {{\n{inner}\n }}")
        else:
            lines.append(f" {json.dumps(key)}: {json.dumps(value)}")
    with open(path, "w") as file:
        file.write("{\n" + ",\n".join(lines) + "\n}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--utilization", type=float, help="utilization target in percent, once the outline is frozen; "
                        "a record that keeps a utilization sets it otherwise")
    parser.add_argument("--reference", help="the floorplan record of release 1.0, which every grade keeps, or the "
                        "row's own")
    parser.add_argument("--write-reference", help="write the DEF's floorplan record here instead of checking")
    options = parser.parse_args()

    settings = read_settings(options.setup)
    reference = None
    if options.reference and not options.write_reference:
        with open(options.reference) as file:
            reference = json.load(file)
    settings["utilization"] = options.utilization
    if options.utilization is None and reference is not None:
        settings["utilization"] = reference.get("utilization")
    routing, masters, sites = read_lefs(settings["lefs"])
    layout = read_def(options.def_file, sites)

    checks = Checks()
    check_layers(checks, settings, routing, layout)
    check_macros(checks, settings, masters, layout)
    check_pins(checks, settings, layout)
    if settings["outline"] == "row":
        check_row_pins(checks, settings, masters, layout)
        check_seams(checks, settings, layout)
    check_scan(checks, settings, masters, layout)
    if options.write_reference:
        write_reference(floorplan_record(layout, settings, options.def_file), options.write_reference)
        print(f"floorplan record written to {options.write_reference}")
    elif reference is not None:
        check_reference(checks, layout, settings, reference)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
