"""Holds a derivative block to its slot: the abstract, the pins and the supply
mesh of its final layout must equal the reference block's, but for the cell
name and the obstructions over either block's macros.

usage: compare_blocks.py --platform DIR REFERENCE.lef REFERENCE.def BLOCK.lef BLOCK.def
       compare_blocks.py --platform DIR --layout-only REFERENCE.def BLOCK.def
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pin_table  # noqa: E402

UNITS = 1000
SUPPLY_LAYERS = ("M8", "M9")


def nm(value):
    return int(round(float(value) * UNITS))


# ABSTRACT
def read_lef(path):
    macro = {"name": None, "header": [], "pins": {}, "obstructions": {}}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
            section = "macro"
        elif section == "macro" and words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["header"].append(" ".join(words))
        elif section == "macro" and words[0] == "FOREIGN":
            macro["header"].append(" ".join(["FOREIGN", "(cell)"] + words[2:]))
        elif words[0] == "PIN":
            pin = {"lines": [], "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif section == "pin" and words[0] == "END" and words[1:2] and words[1] in macro["pins"]:
            section = "macro"
        elif section == "pin" and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(nm(word) for word in words[1:5])))
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pin["lines"].append(" ".join(words))
        elif words[0] == "OBS":
            section = "obs"
        elif section == "obs" and words == ["END"]:
            section = "macro"
        elif section == "obs" and words[0] == "LAYER":
            layer = words[1]
        elif section == "obs" and words[0] == "RECT":
            box = kdb.Box(*(nm(word) for word in words[1:5]))
            macro["obstructions"].setdefault(layer, kdb.Region()).insert(box)
    if macro["name"] is None:
        raise SystemExit("BLOCK COMPARE FAIL: no MACRO in " + path)
    return macro


# LAYOUT
def read_def(path, platform):
    units = None
    components = []
    supply = {}
    section = None
    net = None
    sizes = {}
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("SPECIALNETS "):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and match.group(2).startswith("fakeram"):
                    components.append(match.groups())
            elif section == "specialnets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                for layer, width, points in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE ((?:\( [-\d* ]+ \) ?)+)", line):
                    if layer in SUPPLY_LAYERS:
                        supply.setdefault((net, layer), set()).add((int(width), points.strip()))
    macros = kdb.Region()
    for name, master, x, y, orient in components:
        if master not in sizes:
            with open(os.path.join(platform, "lef", master + ".lef")) as handle:
                width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups()
            sizes[master] = (nm(width), nm(height))
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        scale = UNITS / units
        left, bottom = int(int(x) * scale), int(int(y) * scale)
        macros.insert(kdb.Box(left, bottom, left + width, bottom + height))
    return macros, supply


def describe(region):
    box = region.bbox()
    return "%.3f um2 around (%.3f, %.3f)-(%.3f, %.3f)" % (
        region.area() / UNITS / UNITS, box.left / UNITS, box.bottom / UNITS, box.right / UNITS, box.top / UNITS)


def compare(reference_lef, reference_def, block_lef, block_def, platform):
    faults = []
    reference_macros, reference_supply = read_def(reference_def, platform)
    block_macros, block_supply = read_def(block_def, platform)
    if reference_lef is None:
        reference = {"name": reference_def, "header": [], "pins": {}, "obstructions": {}}
        block = dict(reference, name=block_def)
    else:
        reference = read_lef(reference_lef)
        block = read_lef(block_lef)

    # Abstract header and pins, name aside.
    if reference["header"] != block["header"]:
        faults.append("the abstract's outline differs: %s against %s" % (block["header"], reference["header"]))
    for name in sorted(set(reference["pins"]) | set(block["pins"])):
        if name not in block["pins"]:
            faults.append("pin %s is missing from the abstract" % name)
        elif name not in reference["pins"]:
            faults.append("pin %s is not in the reference abstract" % name)
        elif reference["pins"][name]["lines"] != block["pins"][name]["lines"]:
            faults.append("pin %s differs in kind: %s against %s" % (
                name, block["pins"][name]["lines"], reference["pins"][name]["lines"]))
        elif sorted(reference["pins"][name]["shapes"]) != sorted(block["pins"][name]["shapes"]):
            moved = sorted(set(block["pins"][name]["shapes"]) ^ set(reference["pins"][name]["shapes"]))[:2]
            faults.append("pin %s differs in its shapes: %s" % (name, moved))

    # Obstructions may differ only over the macros of either block.
    over_macros = reference_macros + block_macros
    for layer in sorted(set(reference["obstructions"]) | set(block["obstructions"])):
        ours = block["obstructions"].get(layer, kdb.Region())
        theirs = reference["obstructions"].get(layer, kdb.Region())
        outside = (ours ^ theirs) - over_macros
        if not outside.is_empty():
            faults.append("layer %s is obstructed differently outside the macros: %s" % (layer, describe(outside)))

    # Pins of the layouts, shape by shape and as the integration notes' table.
    reference_pins = {pin["name"]: pin for pin in pin_table.read_pins(reference_def)[2]}
    block_pins = {pin["name"]: pin for pin in pin_table.read_pins(block_def)[2]}
    for name in sorted(set(reference_pins) | set(block_pins)):
        ours, theirs = block_pins.get(name), reference_pins.get(name)
        if ours is None or theirs is None:
            faults.append("layout pin %s is in one block only" % name)
            continue
        for key in ("direction", "use", "layers", "rect", "origin"):
            if ours.get(key) != theirs.get(key):
                faults.append("layout pin %s differs in %s: %s against %s" % (name, key, ours.get(key), theirs.get(key)))
                break
    if table(reference_def) != table(block_def):
        faults.append("the pin tables differ")

    # Supply straps, which carry the SoC's connection points.
    for key in sorted(set(reference_supply) | set(block_supply)):
        if reference_supply.get(key) != block_supply.get(key):
            difference = len((reference_supply.get(key) or set()) ^ (block_supply.get(key) or set()))
            faults.append("the %s straps of %s differ in %d stripes" % (key[1], key[0], difference))

    for fault in faults:
        print("BLOCK COMPARE FAIL: " + fault)
    if faults:
        return 1
    print("BLOCK COMPARE PASS: %s matches %s in outline, %d abstract pins, %d layout pins, the pin table and %d supply strap sets; "
          "obstructions differ only over the macros" % (
              block["name"], reference["name"], len(block["pins"]), len(block_pins), len(block_supply)))
    return 0


def table(path):
    from io import StringIO
    from contextlib import redirect_stdout
    saved = sys.argv
    sys.argv = ["pin_table.py", path]
    output = StringIO()
    try:
        with redirect_stdout(output):
            pin_table.main()
    finally:
        sys.argv = saved
    return output.getvalue()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--layout-only", action="store_true", help="pins and supply straps of two DEFs, no abstracts")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()
    if len(options.files) != (2 if options.layout_only else 4):
        parser.error("two DEFs with --layout-only, else two pairs of LEF and DEF")
    for path in options.files:
        if not os.path.isfile(path):
            print("BLOCK COMPARE FAIL: no file " + path)
            return 1
    if options.layout_only:
        reference_def, block_def = options.files
        return compare(None, reference_def, None, block_def, options.platform)
    reference_lef, reference_def, block_lef, block_def = options.files
    return compare(reference_lef, reference_def, block_lef, block_def, options.platform)


if __name__ == "__main__":
    sys.exit(main())
