#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes what the shift bench expects of each."""

import argparse
import glob
import os
import re
import sys

CHAINS = 16

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
FLOW_REPORT = re.compile(r"^scan chain (\d+): (\d+) flops$", re.M)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_outputs(paths):
    """Output pins of each cell, from the cell models, with the kit's flavour suffix taken off."""
    outputs = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
            pins = set()
            body = match.group(3)
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?([\w\s,]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.group(1).split(",") if pin.strip())
            outputs[name] = pins
    return outputs


def read_netlist(path, top):
    with open(path) as file:
        text = file.read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        sys.exit(f"no module {top} in {path}")
    body = module.group(1)

    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){},]*?)\s*\)", connections)}
        instances[unescape(name)] = (master, pins)
    return instances


def drivers(instances, outputs):
    driver = {}
    for name, (master, pins) in instances.items():
        base = re.sub(r"_ASAP7_75t_\w+$", "", master)
        for pin, net in pins.items():
            if net and pin in outputs.get(base, ()):
                driver[net] = (name, base, pin)
    return driver


def clock_root(net, instances, driver):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net not in driver:
            return net
        name, base, pin = driver[net]
        pins = instances[name][1]
        if CLOCK_GATE.match(base):
            net = pins.get("CLK")
        elif BUFFER.match(base) or INVERTER.match(base):
            net = pins.get("A")
        else:
            return f"{name} ({base})"
    return None


def follow(chain, instances, driver):
    """Walks from scan_out back to scan_in through buffers and inverters."""
    flops = []
    inverters = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return flops, inverters, None
        if not net:
            return flops, inverters, f"the SI of {flops[-1]} is open" if flops else "scan_out is open"
        if net in seen:
            return flops, inverters, f"loop at {net}"
        seen.add(net)
        if net not in driver:
            return flops, inverters, f"net {net} has no driver"
        name, base, pin = driver[net]
        pins = instances[name][1]
        if SCAN_FLOP.match(base) and pin == "QN":
            flops.append(name)
            net = pins.get("SI")
        elif BUFFER.match(base):
            net = pins.get("A")
        elif INVERTER.match(base):
            inverters += 1
            net = pins.get("A")
        else:
            return flops, inverters, f"reached {name} ({base}) at {net}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="pochard_cde")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, for the pin directions")
    parser.add_argument("--flow-log", required=True, help="the layout log that reports the stitched chains")
    parser.add_argument("--out", required=True, help="the include file for the bench")
    options = parser.parse_args()

    reported = {int(chain): int(length) for chain, length in FLOW_REPORT.findall(open(options.flow_log).read())}
    if sorted(reported) != list(range(CHAINS)):
        sys.exit(f"{options.flow_log} reports chains {sorted(reported)}, expected 0 to {CHAINS - 1}")

    cells = [path for pattern in options.cells for path in sorted(glob.glob(pattern))]
    outputs = read_outputs(cells)
    instances = read_netlist(options.netlist, options.top)
    driver = drivers(instances, outputs)

    lengths = []
    inverts = []
    traced = []
    domains = []
    print(f"{'chain':>5}  {'reported':>8}  {'traced':>6}  {'inverters':>9}  {'polarity':>8}  clock")
    for chain in range(CHAINS):
        flops, inverters, broken = follow(chain, instances, driver)
        clocks = sorted({str(clock_root(instances[name][1].get("CLK"), instances, driver)) for name in flops})
        lengths.append(reported[chain])
        domains.append({"clk": 0, "pclk": 1}.get(clocks[0], -1) if len(clocks) == 1 else -1)
        if broken:
            traced.append(-1)
            inverts.append(-1)
            print(f"{chain:>5}  {reported[chain]:>8}  {'broken':>6}  {inverters:>9}  {'unknown':>8}  "
                  f"{', '.join(clocks)}  ({len(flops)} flops from scan_out, then {broken})")
            continue
        # each SDFH stage gives QN, so a chain inverts where its flops and inverters add up to an odd number
        parity = (len(flops) + inverters) % 2
        traced.append(len(flops))
        inverts.append(parity)
        print(f"{chain:>5}  {reported[chain]:>8}  {len(flops):>6}  {inverters:>9}  "
              f"{'inverted' if parity else 'true':>8}  {', '.join(clocks)}")

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as file:
        file.write(f"// written by tests/scan/chains.py from {options.netlist}\n")
        file.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = {array(lengths)};\n")
        file.write(f"localparam int CHAIN_TRACED [{CHAINS}] = {array(traced)};\n")
        file.write(f"localparam int CHAIN_INVERTS [{CHAINS}] = {array(inverts)};\n")
        file.write(f"localparam int CHAIN_DOMAIN [{CHAINS}] = {array(domains)};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
