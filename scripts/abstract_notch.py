# Shapes the block's abstract to the L, or checks an abstract against it.
#   klayout -zz -rd mode=shape -rd lef=IN -rd def=DEF -rd tech=TECH.lef -rd out=OUT [-rd cell=NAME] -r scripts/abstract_notch.py
#   klayout -zz -rd mode=check -rd lef=LEF -rd def=DEF -rd tech=TECH.lef -rd gds=GDS -r scripts/abstract_notch.py
import re
import sys

import pya

UNITS = 1000
PIN_REACH = 0.2      # a pin this close to a notch edge is reached from the notch
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def nm(value):
    return int(round(float(value) * UNITS))


def fail(message):
    print("ABSTRACT FAIL: " + message)
    sys.exit(1)


# OUTLINE
def read_outline(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [pya.Point(int(x) * UNITS // scale, int(y) * UNITS // scale)
                          for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
                if len(points) < 4:
                    fail("the DIEAREA of %s is no polygon" % path)
                return pya.Polygon(points)
    fail("no DIEAREA in " + path)


def notch_edges(outline):
    box = outline.bbox()
    edges = []
    for edge in outline.each_edge():
        on_box = ((edge.p1.x == edge.p2.x and edge.p1.x in (box.left, box.right)) or
                  (edge.p1.y == edge.p2.y and edge.p1.y in (box.bottom, box.top)))
        if not on_box:
            edges.append(edge)
    if not edges:
        fail("the outline has no notch")
    return edges


# WIDE-METAL SPACING
# The obstructions count as wide metal, so a wire into a notch pin keeps the
# largest spacing of the layer's table from them.
def read_spacing(path):
    spacing = {}
    layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["SPACING"] and layer:
            spacing[layer] = max(spacing.get(layer, 0), nm(words[1]))
        elif words[:1] == ["WIDTH"] and layer and len(words) >= 3 and index > 0:
            values = [nm(word) for word in words[2:] if re.match(r"^[0-9.]+$", word)]
            if values:
                spacing[layer] = max(spacing.get(layer, 0), max(values))
    return spacing


# ABSTRACT
def read_lef(path):
    pins = []
    obstructions = {}
    section = None
    pin = None
    layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"name": words[1], "shapes": [], "use": "SIGNAL"}
            pins.append(pin)
            section = "pin"
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            box = pya.Box(nm(words[1]), nm(words[2]), nm(words[3]), nm(words[4]))
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
    return lines, pins, obstructions


def channels(pins, edges, spacing):
    """Free paths from each pin near a notch edge out to that edge, by layer."""
    result = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            keep = spacing.get(layer)
            if keep is None:
                fail("no spacing for layer %s of pin %s" % (layer, pin["name"]))
            for edge in edges:
                if edge.p1.x == edge.p2.x:
                    low, high = sorted((edge.p1.y, edge.p2.y))
                    if not (low <= box.bottom and box.top <= high):
                        continue
                    if 0 <= edge.p1.x - box.right <= nm(PIN_REACH):
                        path = pya.Box(box.left, box.bottom - keep, edge.p1.x, box.top + keep)
                    elif 0 <= box.left - edge.p1.x <= nm(PIN_REACH):
                        path = pya.Box(edge.p1.x, box.bottom - keep, box.right, box.top + keep)
                    else:
                        continue
                else:
                    low, high = sorted((edge.p1.x, edge.p2.x))
                    if not (low <= box.left and box.right <= high):
                        continue
                    if 0 <= edge.p1.y - box.top <= nm(PIN_REACH):
                        path = pya.Box(box.left - keep, box.bottom, box.right + keep, edge.p1.y)
                    elif 0 <= box.bottom - edge.p1.y <= nm(PIN_REACH):
                        path = pya.Box(box.left - keep, edge.p1.y, box.right + keep, box.top)
                    else:
                        continue
                result.setdefault(layer, []).append((pin["name"], box, path))
    return result


def rectangles(region):
    boxes = []
    for polygon in region.merged().each():
        for trapezoid in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if not trapezoid.is_box():
                fail("an obstruction is not rectilinear")
            boxes.append(trapezoid.bbox())
    return sorted(boxes, key=lambda box: (box.bottom, box.left))


def um(value):
    return ("%.3f" % (value / UNITS)).rstrip("0").rstrip(".")


def shape(lines, outline, paths, out, cell=None):
    """Clips every obstruction to the L and opens the notch pins' paths."""
    written = []
    section = None
    layer = None
    pending = []
    macro = None

    def flush():
        if layer is None:
            return
        region = pya.Region(pending) & pya.Region(outline)
        for _, _, path in paths.get(layer, []):
            region -= pya.Region(path)
        written.append("    LAYER %s ;" % layer)
        for box in rectangles(region):
            written.append("     RECT  %s %s %s %s ;" % (um(box.left), um(box.bottom), um(box.right), um(box.top)))

    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        if cell and words[:1] in (["MACRO"], ["FOREIGN"], ["END"]) and words[1:2] == [macro]:
            line = line.replace(macro, cell, 1)
            words = line.split()
        if words[:1] == ["OBS"]:
            section = "obs"
            written.append(line)
            continue
        if section == "obs":
            if words[:1] == ["LAYER"]:
                flush()
                layer = words[1]
                pending = []
                continue
            if words[:1] == ["RECT"]:
                pending.append(pya.Box(nm(words[1]), nm(words[2]), nm(words[3]), nm(words[4])))
                continue
            if words == ["END"]:
                flush()
                section = None
                layer = None
        written.append(line)
    with open(out, "w") as handle:
        handle.write("\n".join(written))
    opened = sum(len(entries) for entries in paths.values())
    print("ABSTRACT shaped to the L: %d obstruction layers, %d notch pin paths opened" % (
        sum(1 for line in written if line.startswith("    LAYER")), opened))


def check(obstructions, pins, outline, paths, gds):
    faults = []
    notch = pya.Region(outline.bbox()) - pya.Region(outline)
    for layer, boxes in sorted(obstructions.items()):
        inside = pya.Region(boxes) & notch
        if not inside.is_empty():
            faults.append("layer %s obstructs the notch (%s)" % (layer, inside.bbox()))
        if layer in GDS_LAYERS and (pya.Region(outline) - pya.Region(boxes)).area() > 0:
            open_area = pya.Region(outline) - pya.Region(boxes)
            for _, _, path in paths.get(layer, []):
                open_area -= pya.Region(path)
            if open_area.area() > 0:
                faults.append("layer %s leaves %.3f um2 of the L open outside the pin paths" % (
                    layer, open_area.area() / UNITS / UNITS))
    notch_pins = 0
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    scale = layout.dbu * UNITS
    for layer, entries in sorted(paths.items()):
        metal = layout.find_layer(GDS_LAYERS[layer], 0)
        for name, box, path in entries:
            notch_pins += 1
            blocked = pya.Region(obstructions.get(layer, [])) & pya.Region(path)
            if not blocked.is_empty():
                faults.append("pin %s has no free path to the notch on %s" % (name, layer))
            window = pya.Box(int(path.left / scale), int(path.bottom / scale), int(path.right / scale), int(path.top / scale))
            shapes = pya.Region(top.begin_shapes_rec_overlapping(metal, window)) & pya.Region(window)
            own = pya.Region(pya.Box(int(box.left / scale), int(box.bottom / scale), int(box.right / scale), int(box.top / scale)))
            stray = shapes - own
            if not stray.is_empty():
                faults.append("the path of pin %s holds other %s metal of the block" % (name, layer))
    signal_pins = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not notch_pins:
        faults.append("no pin is reached from the notch")
    for fault in faults:
        print("ABSTRACT FAIL: " + fault)
    if faults:
        sys.exit(1)
    print("ABSTRACT PASS: no obstruction in the notch, the L closed on %d layers, %d of %d signal pins reached from the notch" % (
        len(obstructions), notch_pins, len(signal_pins)))


options = globals()
mode = options.get("mode")
outline = read_outline(options["def"])
edges = notch_edges(outline)
spacing = read_spacing(options["tech"])
lines, pins, obstructions = read_lef(options["lef"])
paths = channels(pins, edges, spacing)
if mode == "shape":
    shape(lines, outline, paths, options["out"], options.get("cell"))
elif mode == "check":
    check(obstructions, pins, outline, paths, options["gds"])
else:
    fail("mode is shape or check")
