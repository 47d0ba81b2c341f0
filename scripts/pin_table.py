"""Pin groups of a DEF by bus, edge and layer, as a reStructuredText table."""

import re
import sys
from collections import OrderedDict

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)")
LAYER = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
FIXED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)")
DIEAREA = re.compile(r"^DIEAREA (.*);")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


def read_pins(path):
    units = None
    outline = []
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if units is None and UNITS.match(line):
                units = int(UNITS.match(line).group(1))
            elif DIEAREA.match(line):
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                outline = [(int(x), int(y)) for x, y in points]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                in_pins = False
            elif in_pins:
                match = PIN.match(line)
                if match:
                    current = {"name": match.group(1), "direction": match.group(2),
                               "use": match.group(3), "layers": [], "origin": None}
                    pins.append(current)
                    continue
                match = LAYER.search(line)
                if match and current is not None:
                    current["layers"].append(match.group(1))
                    current["rect"] = [int(value) for value in match.groups()[1:]]
                match = FIXED.search(line)
                if match and current is not None:
                    current["origin"] = (int(match.group(1)), int(match.group(2)))
    if units is None or len(outline) < 4:
        raise SystemExit("pin_table: no UNITS or DIEAREA polygon in " + path)
    return units, outline, pins


def edges_of(outline):
    corners = outline if len(outline) > 2 else []
    edges = []
    for index, start in enumerate(corners):
        end = corners[(index + 1) % len(corners)]
        edges.append((start, end))
    return edges


def edge_name(pin, outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    x, y = pin["origin"]
    left, bottom, right, top = pin["rect"]
    box = (x + left, y + bottom, x + right, y + top)
    if box[0] == min(xs):
        return "west"
    if box[1] == min(ys):
        return "south"
    if box[2] == max(xs):
        return "east"
    if box[3] == max(ys):
        return "north"
    # Pins on the notch's edges may stand a spacing inside it.
    reach = 0.2 * 1000
    for (x0, y0), (x1, y1) in edges_of(outline):
        if x0 == x1 and min(abs(x0 - box[0]), abs(x0 - box[2])) <= reach and min(y0, y1) <= y <= max(y0, y1):
            return "notch, vertical edge"
        if y0 == y1 and min(abs(y0 - box[1]), abs(y0 - box[3])) <= reach and min(x0, x1) <= x <= max(x0, x1):
            return "notch, horizontal edge"
    return "inside"


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: pin_table.py DEF")
    units, outline, pins = read_pins(sys.argv[1])
    if units != 1000:
        raise SystemExit("pin_table: the DEF is not in nanometres")
    groups = OrderedDict()
    for pin in pins:
        if pin["origin"] is None or not pin["layers"]:
            raise SystemExit("pin_table: pin " + pin["name"] + " has no placed shape")
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        if pin["use"] in ("POWER", "GROUND"):
            edge = "straps over the block"
        else:
            edge = edge_name(pin, outline)
        key = (bus, pin["direction"].lower(), edge, "/".join(sorted(set(pin["layers"]))))
        group = groups.setdefault(key, [])
        along = pin["origin"][1] if edge in ("west", "east", "notch, vertical edge") else pin["origin"][0]
        group.append(along / units)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for cell in ("pin", "direction", "bits", "edge", "layer", "span (um)"):
        print(("   * - " if cell == "pin" else "     - ") + cell)
    for (bus, direction, edge, layer), spots in groups.items():
        span = "{:.1f} to {:.1f}".format(min(spots), max(spots)) if edge != "straps over the block" else ""
        print("   * - ``{}``".format(bus))
        for cell in (direction, str(len(spots)), edge, layer, span):
            print("     - " + cell)
    print()
    print("{} pins in {} groups.".format(len(pins), len(groups)))


if __name__ == "__main__":
    main()
