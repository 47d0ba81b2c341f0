"""Which DRC windows of a metal-only change still hold the released layout.

Sign-off's DRC checks a window on a clip of the shapes near it, so a passed
draw of the released layout still stands for a window of the changed layout
where no shape within the deck's reach of that window differs. The script
compares the two GDS files on every layer: the top cell's own shapes, its
instances, and the content of every cell. Each shape or instance that is in
one layout only is taken whole, by its bounding box, and a window is changed
when that box touches the window grown by the largest rule distance of the
deck. Every window of the grid is written with its state.

With --change, the windows that the change's wiring and spares touch
(scripts/eco_windows.py), a differing shape in any other window is an error:
the comparison then fails, because the layout holds a change that the ECO
does not account for.

    python3 scripts/layout_compare.py --base occ_final.gds --changed occ_eco.gds --deck asap7.lydrc \
        --side 202.5 --grid 21 --notch 121.5 131.49 --change drc_windows.txt --out compare.txt
"""

import argparse
import collections
import math
import re
import sys
from xml.etree import ElementTree

import klayout.db as kdb

DISTANCE_CALLS = ("space", "width", "separation", "enclosing", "notch", "isolated", "overlap", "sized", "size")


def strip_nested(text):
    depth = 0
    kept = []
    for character in text:
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def call_arguments(line, start):
    depth = 1
    index = start
    while index < len(line) and depth:
        depth += {"(": 1, ")": -1}.get(line[index], 0)
        index += 1
    return line[start:index - 1]


def deck_halo(path):
    """The largest distance that any rule of the deck measures, in um, and
    the rule that measures it."""
    text = ElementTree.parse(path).findtext("text")
    if not text:
        raise ValueError(f"{path} holds no deck text")
    best = (0.0, None)
    pattern = re.compile(r"\.(%s)\(" % "|".join(DISTANCE_CALLS))
    for line in text.splitlines():
        code = line.split("#", 1)[0]
        output = re.search(r'\.output\("([^"]*)"(?:\s*,\s*"([^"]*)")?', code)
        if not output:
            continue
        for call in pattern.finditer(code):
            arguments = strip_nested(call_arguments(code, call.end()))
            for value, unit in re.findall(r"(\d+(?:\.\d+)?)\.(nm|um)\b", arguments):
                distance = float(value) / (1000.0 if unit == "nm" else 1.0)
                if distance > best[0]:
                    name = output.group(1).strip() or output.group(2).split(" :")[0]
                    best = (distance, name)
    if best[1] is None:
        raise ValueError(f"no rule distance read from {path}")
    return best


def shape_key(shape):
    # Net names ride on the wires as properties; the deck reads geometry
    # only, so they are left out of the key.
    if shape.is_box():
        return "box " + shape.box.to_s()
    if shape.is_path():
        return "path " + shape.path.to_s()
    if shape.is_text():
        return "text " + shape.text.to_s()
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + shape.polygon.to_s()
    if shape.is_edge():
        return "edge " + shape.edge.to_s()
    return shape.to_s()


def instance_key(instance):
    array = (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb) if instance.is_regular_array() else ()
    return (instance.cell.name, instance.cplx_trans.to_s()) + array


class Side:
    def __init__(self, path):
        self.path = path
        self.layout = kdb.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}

    def shapes(self, cell, layer):
        index = self.layers.get(layer)
        found = collections.defaultdict(list)
        if index is not None:
            for shape in cell.shapes(index).each():
                found[shape_key(shape)].append(shape.bbox())
        return found

    def instances(self, cell):
        found = collections.defaultdict(list)
        for instance in cell.each_inst():
            found[instance_key(instance)].append(instance.bbox())
        return found

    def cell_signature(self, cell):
        parts = []
        for layer in sorted(self.layers):
            keys = sorted(shape_key(shape) for shape in cell.shapes(self.layers[layer]).each())
            if keys:
                parts.append((layer, tuple(keys)))
        children = sorted(instance_key(instance) for instance in cell.each_inst())
        return (tuple(parts), tuple(children))


def one_sided(base, changed):
    """Keys held more often on one side, with the boxes of the extra copies."""
    extra = []
    for key in set(base) | set(changed):
        count = len(base.get(key, [])) - len(changed.get(key, []))
        if count > 0:
            extra += [("1.0", key, box) for box in base[key][:count]]
        elif count < 0:
            extra += [("1.1", key, box) for box in changed[key][:-count]]
    return extra


def differing_cells(base, changed):
    """Cells whose content differs, or whose children's does, by name."""
    signatures = {}
    for side in (base, changed):
        for cell in side.layout.each_cell():
            if cell.cell_index() != side.top.cell_index():
                signatures.setdefault(cell.name, []).append(side.cell_signature(cell))
    own = {name for name, found in signatures.items() if len(found) != 2 or found[0] != found[1]}
    children = {}
    for side in (base, changed):
        for cell in side.layout.each_cell():
            children.setdefault(cell.name, set()).update(
                side.layout.cell(index).name for index in cell.each_child_cell())
    differing = set(own)
    grown = True
    while grown:
        grown = False
        for name, below in children.items():
            if name not in differing and below & differing:
                differing.add(name)
                grown = True
    return differing


def window_span(low, high, pitch, grid):
    return range(max(0, int(low // pitch)), min(grid - 1, int(high // pitch)) + 1)


def grown_span(low, high, halo, pitch, grid):
    """Windows whose span, grown by the halo on both sides, touches low to high."""
    return range(max(0, math.ceil((low - halo) / pitch - 1)), min(grid - 1, math.floor((high + halo) / pitch)) + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--deck", required=True, help="the DRC deck that sign-off runs")
    parser.add_argument("--side", type=float, required=True)
    parser.add_argument("--grid", type=int, required=True)
    parser.add_argument("--notch", type=float, nargs=2, required=True)
    parser.add_argument("--change", help="windows that the change touches (scripts/eco_windows.py)")
    parser.add_argument("--out", required=True, help="file for every window's state")
    args = parser.parse_args()
    pitch = args.side / args.grid
    notch_x, notch_y = args.notch
    inside = {row * args.grid + column for row in range(args.grid) for column in range(args.grid)
              if column * pitch < notch_x or row * pitch < notch_y}

    # HALO
    halo, rule = deck_halo(args.deck)

    # LAYOUTS
    base = Side(args.base)
    changed = Side(args.changed)
    if base.layout.dbu != changed.layout.dbu or base.top.name != changed.top.name:
        print(f"LAYOUT COMPARE FAIL: {args.base} and {args.changed} differ in top cell or database unit")
        return 1
    die = base.top.dbbox()
    if abs(die.left) > 1e-6 or abs(die.bottom) > 1e-6 or abs(die.right - args.side) > 1e-6 or abs(die.top - args.side) > 1e-6:
        print(f"LAYOUT COMPARE FAIL: {args.base} spans {die}, not the {args.side} um die of the grid")
        return 1
    dbu = base.layout.dbu

    # SHAPES AND INSTANCES IN ONE LAYOUT ONLY
    differences = []
    for layer in sorted(set(base.layers) | set(changed.layers)):
        for side, key, box in one_sided(base.shapes(base.top, layer), changed.shapes(changed.top, layer)):
            differences.append((side, f"{layer[0]}/{layer[1]}", key, box))
    for side, key, box in one_sided(base.instances(base.top), changed.instances(changed.top)):
        differences.append((side, f"instance {key[0]}", " ".join(map(str, key[1:])), box))
    for name in sorted(differing_cells(base, changed)):
        for side, layout in (("1.0", base), ("1.1", changed)):
            for instance in layout.top.each_inst():
                if instance.cell.name == name:
                    differences.append((side, f"cell {name}", instance.cplx_trans.to_s(), instance.bbox()))

    # WINDOWS
    reach = collections.Counter()
    own = collections.defaultdict(list)
    for side, layer, key, box in differences:
        left, bottom, right, top = box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu
        for row in window_span(bottom, top, pitch, args.grid):
            for column in window_span(left, right, pitch, args.grid):
                own[row * args.grid + column].append((side, layer, key, (left, bottom, right, top)))
        for row in grown_span(bottom, top, halo, pitch, args.grid):
            for column in grown_span(left, right, halo, pitch, args.grid):
                reach[row * args.grid + column] += 1

    listed = set()
    if args.change:
        listed = {int(entry.split()[0]) for entry in open(args.change) if entry.strip() and not entry.startswith("#")}
        if not listed:
            print(f"LAYOUT COMPARE FAIL: {args.change} lists no window")
            return 1

    layers = collections.Counter(layer for _, layer, _, _ in differences)
    with open(args.out, "w") as handle:
        handle.write(f"# {args.base} against {args.changed}: halo {halo:g} um, rule {rule} of {args.deck}\n")
        handle.write("# window row column state differing-shapes-within-halo differing-shapes-in-window\n")
        for window in range(args.grid * args.grid):
            row, column = divmod(window, args.grid)
            state = "notch" if window not in inside else ("changed" if reach[window] else "unchanged")
            handle.write(f"{window} {row} {column} {state} {reach[window]} {len(own[window])}\n")

    changed_windows = sorted(window for window in inside if reach[window])
    print(f"LAYOUT COMPARE: halo {halo:g} um, the largest rule distance of {args.deck} ({rule})")
    print(f"LAYOUT COMPARE: {len(differences)} shapes or instances in one layout only"
          + (f" ({', '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))})" if layers else ""))
    print(f"LAYOUT COMPARE: {len(changed_windows)} of the {len(inside)} windows in the L changed within the halo, "
          f"{len(inside) - len(changed_windows)} unchanged; {len([w for w in own if own[w]])} windows hold a difference")

    status = 0
    stray = sorted(window for window in own if own[window] and window not in listed) if args.change else []
    for window in stray[:20]:
        side, layer, key, box = own[window][0]
        print(f"LAYOUT COMPARE FAIL: window ({window // args.grid},{window % args.grid}), which the change does not touch, "
              f"holds {len(own[window])} differing shape{'s' if len(own[window]) > 1 else ''}, such as {layer} {key} of {side} at "
              f"({box[0]:.3f}, {box[1]:.3f}, {box[2]:.3f}, {box[3]:.3f})")
    if stray:
        status = 1
    if args.change and not differences:
        print(f"LAYOUT COMPARE FAIL: no shape differs, while {args.change} lists {len(listed)} windows")
        status = 1
    if status == 0:
        scope = f"lie in the {len(listed)} windows of {args.change}" if args.change else "are listed"
        print(f"LAYOUT COMPARE PASS: all differing shapes {scope}; {args.out} holds every window's state")
    return status


if __name__ == "__main__":
    sys.exit(main())
