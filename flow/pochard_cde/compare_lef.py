#!/usr/bin/env python3
"""Compares two abstracts of the block pin by pin and in everything else, whatever the order of their pins."""

import argparse
import re
import sys


def read(path):
    with open(path) as file:
        text = file.read()
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S))
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return pins, rest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    args = parser.parse_args()

    base_pins, base_rest = read(args.base)
    pins, rest = read(args.revision)
    differ = sorted(name for name in set(base_pins) | set(pins) if base_pins.get(name) != pins.get(name))
    if not pins or differ or rest != base_rest:
        print(f"FAIL  abstract against {args.base}: {len(differ)} pins differ {' '.join(differ[:6])}"
              f"{', and the rest differs' if rest != base_rest else ''}")
        sys.exit(1)
    print(f"pass  abstract equal to {args.base} in its {len(pins)} pins and its obstructions")


if __name__ == "__main__":
    main()
