"""Readers that the column scripts share: the block's settings, LEF abstracts, the kit's layer map and DRC deck."""

import os
import re
import tkinter
from dataclasses import dataclass, field
from xml.etree import ElementTree

import klayout.db as db


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    return {
        "design": value("design"),
        "tech_lef": value("tech_lef"),
        "technology": value("klayout_tech"),
        "bus_pin_layer": value("bus_pin_layer"),
        "macro_lefs": list(tcl.splitlist(value("macro_lefs"))),
    }


@dataclass
class Macro:
    name: str
    size: tuple = (0.0, 0.0)
    pins: dict = field(default_factory=dict)
    uses: dict = field(default_factory=dict)
    obstructions: list = field(default_factory=list)

    def outline(self):
        return db.DBox(0, 0, *self.size)


def read_lef(path):
    """Macros of a LEF file, with their pins and obstructions as (layer, DBox) in microns."""
    macros = {}
    macro = None
    pin = None
    shapes = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            fields = line.split()
            if not fields:
                continue
            word = fields[0]
            if word == "MACRO" and len(fields) == 2:
                macro = Macro(fields[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif word == "SIZE":
                macro.size = (float(fields[1]), float(fields[3]))
            elif word == "PIN":
                pin = fields[1]
                macro.pins[pin] = []
            elif word == "USE" and pin is not None:
                macro.uses[pin] = fields[1]
            elif word == "PORT":
                shapes = macro.pins[pin]
            elif word == "OBS":
                shapes = macro.obstructions
            elif word == "LAYER" and shapes is not None:
                layer = fields[1]
            elif word == "RECT" and shapes is not None:
                values = line.replace(";", " ").split()[1:]
                if values[0] == "MASK":
                    values = values[2:]
                shapes.append((layer, db.DBox(*(float(value) for value in values[:4]))))
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {word} shapes are not read")
            elif word == "END":
                if len(fields) == 1:
                    shapes = None
                elif fields[1] == pin:
                    pin = None
                elif fields[1] == macro.name:
                    macro = None
    return macros


def track_pitch(tech_lef, layer):
    """The routing pitch of a layer in the technology LEF, across its direction."""
    inside = False
    with open(tech_lef) as lef:
        for line in lef:
            fields = line.split()
            if fields[:2] == ["LAYER", layer]:
                inside = True
            elif inside and fields[:1] == ["PITCH"]:
                return float(fields[1])
            elif inside and fields[:2] == ["END", layer]:
                break
    raise ValueError(f"{tech_lef} gives no pitch for {layer}")


def layer_map(technology):
    """GDS layer and datatype of each name in the technology's layer map, such as M7 or M7.PIN."""
    text = " ".join(element.text or "" for element in ElementTree.parse(technology).iter("layer-map"))
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        raise ValueError(f"{technology} holds no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def deck_text(path):
    path = os.path.expandvars(path)
    if path.endswith(".lydrc"):
        return ElementTree.parse(path).findtext("text")
    with open(path) as deck:
        return deck.read()


def deck_inputs(text):
    """The deck's layer variables and the GDS layer and datatype each reads."""
    found = re.findall(r"^\s*(\w+)\s*=\s*input\((\d+)\s*,\s*(\d+)\)", text, flags=re.M)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in found}


def deck_spacing(text):
    """The largest space rule that the deck sets on each of its input layers, in microns."""
    inputs = deck_inputs(text)
    largest = {}
    for line in text.splitlines():
        start = re.match(r"\s*(\w+)\.", line)
        if not start or start.group(1) not in inputs:
            continue
        for value, unit in re.findall(r"\.space\(\s*([\d.]+)\.(nm|um)", line):
            microns = float(value) / 1000 if unit == "nm" else float(value)
            name = start.group(1)
            largest[name] = max(largest.get(name, 0.0), microns)
    return largest
