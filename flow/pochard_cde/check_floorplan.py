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

BUFFER = re.compile(r"^(BUF|INV|HB)")
FIRST_STAGE = re.compile(r"(^|[./])stage1([\[$_.]|$)")
SPARE = re.compile(r"^spare_p?clk_\d+_")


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
    for record in records(parts.get("BLOCKAGES", "")):
        match = re.search(r"PLACEMENT(?:\s+\+ COMPONENT (\S+))?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record, re.S)
        if match:
            owner = unescape(match.group(1)) if match.group(1) else None
            blockages.append((owner, tuple(float(v) / units for v in match.groups()[1:])))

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
            "stripes": stripes, "nets": nets, "wire_layers": wire_layers}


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
    checks.expect(settings["bus_pin_layer"] in allowed and set(settings["side_pin_layers"]) <= set(allowed),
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
        checks.expect(0.0 <= gap < row_height, f"{name} flush with the core edge", f"{gap:.3f} um")
        keepout = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                   min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        covered = any(owner == name and b[0] <= keepout[0] + 1e-3 and b[1] <= keepout[1] + 1e-3
                      and b[2] >= keepout[2] - 1e-3 and b[3] >= keepout[3] - 1e-3
                      for owner, b in layout["blockages"])
        intruders = [cell for cell, cell_box, _ in cells if overlaps(cell_box, keepout)]
        checks.expect(covered and not intruders, f"keep-out of {halo} um around {name}",
                      f"blockage {'present' if covered else 'missing'}, {len(intruders)} cells inside")


def check_pins(checks, settings, layout):
    die_width, die_height = layout["die"][2], layout["die"][3]
    middle = die_height / 2
    bus = settings["bus_pin_layer"]
    sides = set(settings["side_pin_layers"])
    rules = [
        (r"tu_in_", "north", {bus}, None),
        (r"tu_out_", "south", {bus}, None),
        (r"(smp|est)_", "west", sides, None),
        (r"(clk|pclk)$", "east", sides, 2.0),
        (r"(apb_|done$)", "east", sides, die_height / 6),
        (r"(rst_n|prst_n|scan_)", "east", sides, None),
    ]
    misplaced = []
    for name, pin in sorted(layout["pins"].items()):
        rule = next((r for r in rules if re.match(r[0], name)), None)
        if rule is None or pin["layer"] is None:
            misplaced.append(f"{name} unexpected or unplaced")
            continue
        x0, y0, x1, y1 = pin["box"]
        edge = {"north": y1 >= die_height - 1e-3, "south": y0 <= 1e-3,
                "west": x0 <= 1e-3, "east": x1 >= die_width - 1e-3}[rule[1]]
        near_middle = rule[3] is None or abs((y0 + y1) / 2 - middle) <= rule[3]
        if not edge or pin["layer"] not in rule[2] or not near_middle:
            misplaced.append(f"{name} on {pin['layer']} at ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})")
    checks.expect(not misplaced, "pin sides and layers", "; ".join(misplaced[:5]) or f"{len(layout['pins'])} pins")

    unpaired = []
    for name, pin in layout["pins"].items():
        if not name.startswith("tu_in_"):
            continue
        partner = layout["pins"].get("tu_out_" + name[len("tu_in_"):])
        if partner is None or partner["layer"] is None or pin["layer"] is None or \
                abs((pin["box"][0] + pin["box"][2]) - (partner["box"][0] + partner["box"][2])) > 2e-3:
            unpaired.append(name)
    checks.expect(not unpaired, "tap-update bit b at one x on both edges", ", ".join(unpaired[:5]) or "513 pairs")

    straps = [s for s in layout["stripes"] if s[1] == bus and s[0] in ("VDD", "VSS")]
    blocked = [name for name, pin in layout["pins"].items() if name.startswith("tu_") and pin["layer"] == bus and any(
        overlaps(pin["box"], (s[3] - s[2] / 2, min(s[4], s[6]), s[3] + s[2] / 2, max(s[4], s[6]))) for s in straps)]
    checks.expect(not blocked, "tap-update pins between the supply straps", ", ".join(blocked[:5]) or "clear")

    for net in ("VDD", "VSS"):
        full = sorted(s[3] for s in straps if s[0] == net and min(s[4], s[6]) <= 1e-3
                      and max(s[4], s[6]) >= die_height - 1e-3)
        gaps = [b - a for a, b in zip(full, full[1:])]
        checks.expect(len(full) > 1 and max(gaps) <= STRAP_GAP_UM,
                      f"{net} straps on {bus} over the full height at most {STRAP_GAP_UM} um apart",
                      f"{len(full)} straps, widest gap {max(gaps, default=0):.2f} um")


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

    def source(net, through):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = driver.get(net, (None, None))
            if inst is None or inst == "PIN":
                return pin
            master = components[inst][0]
            if master.startswith("ICG") and through == "clock":
                net = net_of.get((inst, "CLK"))
            elif BUFFER.match(master):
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
            elif BUFFER.match(master):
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


def floorplan_record(layout):
    """What every grade shares with release 1.0: outline, pins, macros, power grid and the scan chains."""
    grid = sorted(f"{net} {layer} {width:.4f} {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f}"
                  for net, layer, width, x0, y0, x1, y1 in layout["stripes"])
    macros = {}
    for name, (master, _, x, y, orientation) in layout["components"].items():
        if master.startswith(("fakeram", "fakeregfile")):
            macros[name] = [master, round(x, 4), round(y, 4), orientation]
    return {
        "generated_by": "check_floorplan.py --write-reference from the placed DEF of release 1.0",
        "die": [round(v, 4) for v in layout["die"]],
        "pins": {name: [pin["layer"], [round(v, 4) for v in pin["box"]]] if pin["layer"] else None
                 for name, pin in sorted(layout["pins"].items())},
        "macros": dict(sorted(macros.items())),
        "grid_stripes": len(grid),
        "grid_sha256": hashlib.sha256("\n".join(grid).encode()).hexdigest(),
        "chains": layout["chain_lengths"],
    }


def check_reference(checks, layout, path):
    with open(path) as file:
        reference = json.load(file)
    record = floorplan_record(layout)
    checks.expect(record["die"] == reference["die"], "outline of release 1.0",
                  f"{record['die']} against {reference['die']}")
    moved = sorted(name for name in set(record["pins"]) | set(reference["pins"])
                   if record["pins"].get(name) != reference["pins"].get(name))
    checks.expect(not moved, "pins of release 1.0, by name, layer and shape",
                  ", ".join(moved[:5]) + (f" and {len(moved) - 5} more" if len(moved) > 5 else "")
                  if moved else f"{len(record['pins'])} pins")
    moved = sorted(name for name in set(record["macros"]) | set(reference["macros"])
                   if record["macros"].get(name) != reference["macros"].get(name))
    checks.expect(not moved, "macros of release 1.0, by master, place and orientation",
                  ", ".join(moved) if moved else f"{len(record['macros'])} macros")
    checks.expect(record["grid_sha256"] == reference["grid_sha256"], "power grid of release 1.0, stripe by stripe",
                  f"{record['grid_stripes']} stripes against {reference['grid_stripes']}")
    # spare flops join the chains from release 1.2, so the function's flops are counted apart
    lengths, released = record["chains"], reference["chains"]
    spares = layout["spare_flops"]
    spread = (max(lengths[:CLK_CHAINS]) - min(lengths[:CLK_CHAINS])) / max(min(lengths[:CLK_CHAINS]), 1)
    checks.expect(len(lengths) == len(released) and sum(lengths) - spares == sum(released) and spread <= CHAIN_BALANCE,
                  "scan chains of release 1.0, in number and balance",
                  f"{len(lengths)} chains of {min(lengths[:CLK_CHAINS])} to {max(lengths[:CLK_CHAINS])} flops on clk, "
                  f"{sum(lengths) - spares} of the function and {spares} spares; release 1.0 {len(released)} chains "
                  f"of {min(released[:CLK_CHAINS])} to {max(released[:CLK_CHAINS])}, {sum(released)} in all")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--setup", required=True, help="the block's flow settings (setup.tcl)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--utilization", type=float, help="utilization target in percent, once the outline is frozen")
    parser.add_argument("--reference", help="the floorplan record of release 1.0, which every grade keeps")
    parser.add_argument("--write-reference", help="write the DEF's floorplan record here instead of checking")
    options = parser.parse_args()

    settings = read_settings(options.setup)
    settings["utilization"] = options.utilization
    routing, masters, sites = read_lefs(settings["lefs"])
    layout = read_def(options.def_file, sites)

    checks = Checks()
    check_layers(checks, settings, routing, layout)
    check_macros(checks, settings, masters, layout)
    check_pins(checks, settings, layout)
    check_scan(checks, settings, masters, layout)
    if options.write_reference:
        record = floorplan_record(layout)
        lines = []
        for key, value in record.items():
            if isinstance(value, dict):
                inner = ",\n".join(f"  {json.dumps(k)}: {json.dumps(v)}" for k, v in value.items())
                lines.append(f" {json.dumps(key)}: {{\n{inner}\n }}")
            else:
                lines.append(f" {json.dumps(key)}: {json.dumps(value)}")
        with open(options.write_reference, "w") as file:
            file.write("{\n" + ",\n".join(lines) + "\n}\n")
        print(f"floorplan record written to {options.write_reference}")
    elif options.reference:
        check_reference(checks, layout, options.reference)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
