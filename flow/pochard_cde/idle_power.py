import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

MACRO_CLOCK_PINS = [f"u_datapath.u_spectrum_bank{bank}.u_ram/clk" for bank in range(8)] \
    + [f"u_datapath.u_phase_bank{bank}.u_ram/clk" for bank in range(4)] \
    + ["u_search.u_figure_memory.u_ram/rclk", "u_search.u_figure_memory.u_ram/wclk"]

KINDS = ["memories", "clock network", "ungated registers", "through bus", "gated registers", "pclk registers",
         "logic"]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")
RECORD = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "number", number
        else:
            yield "mark", mark


# the cells of the flat top, each with its pins' nets, a constant as its level after a quote
def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"idle_power: no module {top} in {path}")
    body = text.index(";", start.end()) + 1
    stream = tokens(text[body:text.index("endmodule", body)])
    lookahead = []

    def take():
        return lookahead.pop() if lookahead else next(stream)

    def give(token):
        lookahead.append(token)

    def reference():
        kind, value = take()
        if kind == "const":
            return "'" + value[-1]
        if kind != "name":
            raise ValueError(f"net expected, found {value}")
        following = take()
        if following == ("mark", "["):
            index = take()[1]
            take()
            return f"{value}[{index}]"
        give(following)
        return value

    cells = {}
    while True:
        try:
            kind, value = take()
        except StopIteration:
            break
        if kind == "mark" and value in "();,":
            continue
        if value in ("input", "output", "inout", "wire"):
            while take() != ("mark", ";"):
                pass
            continue
        cell = value
        instance = take()[1]
        pins = {}
        take()
        while True:
            token = take()
            if token == ("mark", ")"):
                break
            if token != ("mark", "."):
                continue
            pin = take()[1]
            take()
            token = take()
            if token == ("mark", ")"):
                continue
            if token == ("mark", "{"):
                bits = []
                while True:
                    bits.append(reference())
                    if take() == ("mark", "}"):
                        break
                take()
                for position, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            else:
                give(token)
                pins[pin] = reference()
                take()
        take()
        cells[instance] = (cell, pins)
    return cells


# the records of every instance scope, by its path
def read_saif_tree(path):
    header = []
    records = defaultdict(dict)
    stack = []
    opened = []
    for raw in open(path):
        line = raw.strip()
        if line.startswith("(INSTANCE "):
            stack.append(unescape(line.split(None, 1)[1]))
            opened.append("instance")
            continue
        if line == "(NET":
            opened.append("net")
            continue
        if line == ")":
            if opened:
                if opened.pop() == "instance":
                    stack.pop()
            continue
        match = RECORD.match(line)
        if match and stack:
            records["/".join(stack)][unescape(match.group(1))] = tuple(int(match.group(g)) for g in range(2, 6))
            continue
        if not stack and line.startswith("(") and not line.startswith("(SAIFILE"):
            header.append(line)
    return header, records


# each cell's kind, from the clk and pclk trees traced through buffers, inverters and clock gates
def clock_kinds(cells):
    loads = defaultdict(list)
    for instance, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((instance, pin))
    kinds = {}
    for root in ("clk", "pclk"):
        pending = [(root, False)]
        seen = set()
        while pending:
            net, gated = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads[net]:
                cell, pins = cells[instance]
                if re.match(r"(BUF|INV|CKINV|HB)", cell) and pin == "A":
                    kinds[instance] = "clock network"
                    pending.append((pins["Y"], gated))
                elif cell.startswith("ICG") and pin == "CLK":
                    kinds[instance] = "clock network"
                    pending.append((pins["GCLK"], True))
                elif cell.startswith("fake"):
                    kinds[instance] = "memories"
                elif pin != "CLK":
                    continue
                elif root == "pclk":
                    kinds[instance] = "pclk registers"
                elif instance.startswith("u_through_bus."):
                    kinds[instance] = "through bus"
                else:
                    kinds[instance] = "gated registers" if gated else "ungated registers"
    for instance, (cell, pins) in cells.items():
        if cell.startswith("fake"):
            kinds[instance] = "memories"
        elif instance.startswith("u_through_bus."):
            kinds.setdefault(instance, "through bus")
        kinds.setdefault(instance, "logic")
    return kinds


def activity(args):
    cells = read_netlist(args.netlist, args.top)
    header, records = read_saif_tree(args.saif)
    nets = records.get(args.scope, {})
    if not nets:
        sys.exit(f"idle_power: no nets under {args.scope} in {args.saif}")
    duration = next(int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION"))

    # every pin takes its net's record, and a pin tied to a constant is still for the whole window
    missing = 0
    blocks = []
    for instance, (cell, pins) in sorted(cells.items()):
        lines = []
        for pin, net in sorted(pins.items()):
            if net.startswith("'"):
                level = net[1]
                values = (duration, 0, 0, 0) if level == "0" else (0, duration, 0, 0) if level == "1" else \
                    (0, 0, duration, 0)
            elif net in nets:
                values = nets[net]
            else:
                missing += 1
                continue
            lines.append(f"({pin} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))")
        if lines:
            blocks.append(f"(INSTANCE {instance}\n(NET\n" + "\n".join(lines) + "\n)\n)")

    parts = args.scope.split("/")
    with open(args.out, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for part in parts:
            out.write(f"(INSTANCE {part}\n")
        out.write("(NET\n")
        for net, values in sorted(nets.items()):
            out.write(f"({net} (T0 {values[0]}) (T1 {values[1]}) (TX {values[2]}) (TC {values[3]}))\n")
        out.write(")\n")
        out.write("\n".join(blocks) + "\n")
        out.write(")\n" * len(parts) + ")\n")

    kinds = clock_kinds(cells)
    with open(args.kinds, "w") as out:
        for instance in sorted(cells):
            out.write(f"{instance}\t{cells[instance][0]}\t{kinds[instance]}\n")

    # the macro clock pins' records of the simulation itself
    edges = {}
    for pin in MACRO_CLOCK_PINS:
        instance, port = pin.split("/")
        values = records.get(f"{args.scope}/{instance}", {}).get(port)
        if values is None:
            sys.exit(f"idle_power: the activity has no record of {pin}")
        edges[pin] = {"toggles": values[3], "high_ps": values[1], "unknown_ps": values[2]}
    with open(args.edges, "w") as out:
        json.dump({"duration_ps": duration, "pins_without_record": missing, "pins": edges}, out, indent=1)
    print(f"idle_power: {len(cells)} cells, {len(nets)} nets in the activity, {missing} pins on nets without a record")


def figure(value, places=3):
    return f"{value:,.{places}f}"


def report(args):
    edges = json.load(open(args.edges))
    kinds = {}
    for line in open(args.kinds):
        instance, cell, kind = line.rstrip("\n").split("\t")
        kinds[instance] = kind
    totals = {kind: [0, 0.0, 0.0] for kind in KINDS}
    leakage = 0.0
    rows = 0
    for line in open(args.power):
        instance, internal, switching, leak = line.rstrip("\n").split("\t")
        kind = kinds.get(instance)
        if kind is None:
            sys.exit(f"idle_power: {instance} has power but no kind")
        totals[kind][0] += 1
        totals[kind][1] += float(internal) * 1e3
        totals[kind][2] += float(switching) * 1e3
        leakage += float(leak) * 1e3
        rows += 1
    if rows != len(kinds):
        sys.exit(f"idle_power: power of {rows} cells, {len(kinds)} in the netlist")
    total = sum(internal + switching for count, internal, switching in totals.values()) + leakage

    window = re.search(r"idle window from ([\d.]+) ns to ([\d.]+) ns, (\d+) clk cycles of (\d+) ps",
                       open(args.sim_log).read())
    if not window:
        sys.exit(f"idle_power: no idle window in {args.sim_log}")
    start, end = float(window.group(1)), float(window.group(2))
    cycles, period = int(window.group(3)), int(window.group(4))
    # pins that the activity leaves unannotated must be pins without a net, such as the outputs of spare cells
    power_log = open(args.power_log).read()
    annotation = dict(re.findall(r"^(\w+)\s+(\d+)$", power_log, re.M))
    unannotated = re.findall(r"^ (\S+)$", power_log.split("Unannotated pins:", 1)[-1], re.M)
    _, records = read_saif_tree(args.pins)
    written = {f"{path.split('/', 2)[2]}/{pin}" for path, pins in records.items() if path.count("/") >= 2
               for pin in pins}
    connected = [pin for pin in map(unescape, unannotated) if pin in written]

    lines = [f"Idle power of {args.name} at TT",
             "",
             f"Netlist {args.netlist} (MD5 {hashlib.md5(open(args.netlist, 'rb').read()).hexdigest()[:12]}) "
             f"with parasitics {args.spef}.",
             f"clk {period} ps and pclk 4 ns, both running, after bring-up and configuration, with no run.",
             f"Window from {figure(start)} ns to {figure(end)} ns, {cycles:,} clk cycles, "
             f"activity over {edges['duration_ps']:,} ps.",
             f"Pins annotated from the activity: {int(annotation.get('saif', 0)):,}. Left unannotated: "
             f"{int(annotation.get('unannotated', 0)):,}, of which {len(connected):,} are on a net.",
             "",
             f"{'Macro clock pin':<42}  {'Toggles':>8}  {'Rising edges':>12}"]
    toggling = []
    for pin in MACRO_CLOCK_PINS:
        record = edges["pins"][pin]
        rising = (record["toggles"] + 1) // 2
        lines.append(f"{pin:<42}  {record['toggles']:>8,}  {rising:>12,}")
        if record["toggles"] or record["unknown_ps"]:
            toggling.append(pin)
    lines += ["", f"{'Kind':<18}  {'Cells':>6}  {'Internal mW':>11}  {'Switching mW':>12}  {'Power mW':>9}"]
    for kind in KINDS:
        count, internal, switching = totals[kind]
        lines.append(f"{kind:<18}  {count:>6,}  {internal:>11.3f}  {switching:>12.3f}  {internal + switching:>9.3f}")
    lines.append(f"{'leakage':<18}  {rows:>6,}  {'':>11}  {'':>12}  {leakage:>9.3f}")
    lines.append(f"{'total':<18}  {rows:>6,}  {'':>11}  {'':>12}  {total:>9.3f}")

    result = {"name": args.name, "period_ps": period, "window_ns": [start, end], "cycles": cycles,
              "total_mw": total, "leakage_mw": leakage,
              "kinds_mw": {kind: totals[kind][1] + totals[kind][2] for kind in KINDS},
              "macro_clock_toggles": {pin: edges["pins"][pin]["toggles"] for pin in MACRO_CLOCK_PINS}}

    failures = []
    if "saif" not in annotation or len(unannotated) != int(annotation.get("unannotated", -1)):
        failures.append("the annotation of the activity was not reported")
    if connected:
        failures.append(f"{len(connected)} pins on a net took no activity, such as {connected[0]}")
    if edges["pins_without_record"]:
        failures.append(f"{edges['pins_without_record']} pins are on nets that the activity does not record")
    if cycles < 2000:
        failures.append(f"the window holds {cycles} clk cycles, fewer than 2,000")
    if edges["duration_ps"] != cycles * period:
        failures.append(f"the activity lasts {edges['duration_ps']} ps, not the window's {cycles * period} ps")
    if args.saving_mw is not None or args.no_macro_edges:
        lines.append("")
        base = None
        if args.saving_mw is not None:
            try:
                base = json.load(open(args.base))
            except OSError as error:
                failures.append(f"no result of the base: {error}")
        verdict = "FAIL" if toggling else "pass"
        lines.append(f"{verdict}  macro clock pins that toggle in idle: {len(toggling)} of {len(MACRO_CLOCK_PINS)}"
                     + (f" ({', '.join(toggling)})" if toggling else ""))
        if toggling:
            failures.append("macro clock pins toggle in idle")
        if base is not None and (base["failures"] or base["period_ps"] != period):
            failures.append(f"the result of {base['name']} is not a passing run at {period} ps")
            base = None
        if base is not None:
            saving = base["total_mw"] - total
            verdict = "pass" if saving >= args.saving_mw else "FAIL"
            lines.append(f"{verdict}  idle power {total:.3f} mW against {base['total_mw']:.3f} mW of {base['name']}, "
                         f"{saving:.3f} mW lower, at least {args.saving_mw:g} mW asked")
            if verdict == "FAIL":
                failures.append(f"idle power only {saving:.3f} mW below {base['name']}")
            result["base"] = base["name"]
            result["saving_mw"] = saving
    result["failures"] = failures

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.result, "w") as out:
        json.dump(result, out, indent=1)
    print("\n".join(lines))
    if failures:
        print(f"idle power of {args.name}: FAIL, " + "; ".join(failures))
        sys.exit(1)
    print(f"idle power of {args.name}: pass")


def main():
    parser = argparse.ArgumentParser(description="idle power from a gate-level simulation's activity")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("activity", help="the activity of every cell pin, the cells' kinds and the "
                                                   "macro clock pins' edges")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", default="pochard_cde")
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", default="idle_tb/dut")
    command.add_argument("--out", required=True)
    command.add_argument("--kinds", required=True)
    command.add_argument("--edges", required=True)
    command.set_defaults(run=activity)

    command = commands.add_parser("report", help="power by kind, the edges, and the checks of a revision")
    command.add_argument("--name", required=True)
    command.add_argument("--power", required=True)
    command.add_argument("--power-log", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--kinds", required=True)
    command.add_argument("--edges", required=True)
    command.add_argument("--sim-log", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--result", required=True)
    command.add_argument("--base")
    command.add_argument("--saving-mw", type=float)
    command.add_argument("--no-macro-edges", action="store_true",
                         help="fail where any macro clock pin toggles in idle, with no base to compare with")
    command.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
