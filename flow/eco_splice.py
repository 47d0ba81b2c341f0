import os
import re
import sys

HELD_VIA = re.compile(r"^(VIA[4-9]\d|via[4-9]_)")
LAYER = re.compile(r"^M(\d)$")


def read_nets(path):
    """NETS entries by name, as lists of lines, with the section's bounds."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            name = match.group(1)
            entries[name] = []
            order.append(name)
        entries[name].append(line)
    return lines, start, end, entries, order


def split_entry(entry):
    """An entry's connection text and its routing statements."""
    text = "\n".join(entry).rstrip()
    if not text.endswith(";"):
        raise SystemExit(f"unterminated net entry: {entry[0]}")
    text = text[:-1]
    parts = re.split(r"\+ ROUTED |\n\s+NEW ", text)
    head = parts[0].rstrip()
    statements = [part.strip() for part in parts[1:]]
    if "+ ROUTED" in head or " NEW " in head:
        raise SystemExit(f"unparsed routing in {entry[0]}")
    return head, statements


def held(statement):
    """True for wiring on M5 and above, or a via above M4."""
    words = statement.split()
    level = int(LAYER.match(words[0]).group(1))
    via = words[-1] if not words[-1].endswith(")") else None
    if "RECT" in words:
        via = None
    if level >= 5:
        return True
    if via and HELD_VIA.match(via):
        if statement.count("(") > 1:
            raise SystemExit(f"segment and held via in one statement: {statement}")
        return True
    return False


WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24}


def inside(statement, box):
    """True for a wire or patch that lies within the box on its layer."""
    layer, x1, y1, x2, y2 = box
    words = statement.replace("(", " ").replace(")", " ").split()
    if words[0] != layer:
        return False
    numbers = []
    for word in words[1:]:
        if word == "*":
            numbers.append(None)
        elif re.match(r"^-?\d+$", word):
            numbers.append(int(word))
        elif word != "RECT":
            return False
    if "RECT" in words:
        px, py, dx1, dy1, dx2, dy2 = numbers
        rect = (px + dx1, py + dy1, px + dx2, py + dy2)
    elif len(numbers) == 4:
        ax, ay, bx, by = numbers
        bx = ax if bx is None else bx
        by = ay if by is None else by
        half = WIDTH[layer] // 2
        rect = (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
    else:
        return False
    return x1 <= rect[0] and y1 <= rect[1] and rect[2] <= x2 and rect[3] <= y2


def on_cut(statement, box):
    """True for a via placed in, a wire lying in, or a patch touching a shape
    cut off a lost pin."""
    words = statement.replace("(", " ").replace(")", " ").split()
    layer, x1, y1, x2, y2 = box
    if words[0] != layer:
        return False
    if "RECT" in words:
        px, py, dx1, dy1, dx2, dy2 = map(int, words[1:3] + words[4:8])
        return px + dx1 <= x2 and x1 <= px + dx2 and py + dy1 <= y2 and y1 <= py + dy2
    if len(words) == 4:
        x, y = int(words[1]), int(words[2])
        return x1 <= x <= x2 and y1 <= y <= y2
    return inside(statement, box)


def route_faults(report_path, changed, grown_pins, anchors):
    """Violations that the router left on a changed net. The session itself
    makes two kinds that the splice does not keep: a kept shape split into
    boxes can be short of minimum area alone, and a released pin, taken off
    its net there, touches that net's kept wiring."""
    text = open(report_path).read()
    faults = []
    for kind, sources, box in re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)", text):
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        pins = [source[6:] for source in sources.split() if source.startswith("iterm:")]
        mine = [net for net in nets if net in changed]
        if not mine:
            continue
        if len(nets) == 1 and pins and all(pin in grown_pins.get(nets[0], set()) for pin in pins):
            continue
        if len(nets) == 1 and not pins and len(sources.split()) == 1:
            match = re.match(r"\(\s*([\d.]+), ([\d.]+)\s*\) - \(\s*([\d.]+), ([\d.]+)\s*\) on Layer (\S+)", box)
            if not match:
                raise SystemExit(f"unparsed violation place: {box}")
            x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
            layer = match.group(5)
            points = [(x1 + 1, y1 + 1), (x1 + 1, y2 - 1), (x2 - 1, y1 + 1), (x2 - 1, y2 - 1), ((x1 + x2) // 2, (y1 + y2) // 2)]
            boxes = [kept for kept in anchors.get(nets[0], []) if kept[0] == layer]
            if all(any(b[1] <= x <= b[3] and b[2] <= y <= b[4] for b in boxes) for x, y in points):
                continue
        faults.append(f"{kind}: {sources} at {box}")
    return faults


def entry_text(head, statements):
    if not statements:
        return [head + " ;"]
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    lines[-1] += " ;"
    return lines


def main(base_path, patched_path, routed_path, changed_path, grown_path, anchors_path, whole_path, cuts_path, released_path, report_path, out_path):
    cuts = {}
    for line in open(cuts_path):
        name, layer, *corners = line.split()
        cuts.setdefault(name, []).append((layer, *map(int, corners)))
    whole = {line.strip() for line in open(whole_path) if line.strip()}
    anchors = {}
    for line in open(anchors_path):
        name, layer, *corners = line.split()
        anchors.setdefault(name, []).append((layer, *map(int, corners)))
    changed = [line.strip() for line in open(changed_path) if line.strip()]
    grown = {line.split("\t")[0] for line in open(grown_path) if line.strip()}
    grown_pins = {}
    for line in open(released_path):
        if line.strip():
            name, pin = line.rstrip("\n").split("\t")
            grown_pins.setdefault(name, set()).add(pin)
    base_lines, base_start, base_end, base, base_order = read_nets(base_path)
    _, _, _, patched, patched_order = read_nets(patched_path)
    _, _, _, routed, _ = read_nets(routed_path)

    faults = route_faults(report_path, set(changed), grown_pins, anchors)
    for fault in faults[:20]:
        print(f"ROUTE FAULT {fault}")
    # Where the caller checks the spliced layout itself, the faults are
    # left to that check, which sees every net as regular wiring.
    if faults and not os.environ.get("ECO_CHECK_SPLICE"):
        raise SystemExit(f"the router left {len(faults)} violations on changed nets")

    spliced = {}
    kept_total = 0
    drawn_total = 0
    for name in changed:
        if name not in patched or name not in routed:
            raise SystemExit(f"changed net {name} missing from the patched or routed DEF")
        head, _ = split_entry(patched[name])
        _, new = split_entry(routed[name])
        kept = []
        if name in base:
            _, old = split_entry(base[name])
            if name in whole:
                kept = []
            elif name in grown:
                kept = old
            elif name in cuts:
                kept = [statement for statement in old if held(statement) or not any(on_cut(statement, box) for box in cuts[name])]
            else:
                kept = [statement for statement in old if held(statement)]
            kept_total += len(kept)

        # The router draws metal under the kept pieces and the anchor
        # segments, which stood in as the net's ports. The released
        # statements replace that copy.
        drawn = [statement for statement in new if held(statement)]
        if drawn and not kept:
            raise SystemExit(f"the routing session put {name} on a held layer")
        new = [statement for statement in new if not held(statement)]
        if name in anchors:
            drawn += [statement for statement in new if any(inside(statement, box) for box in anchors[name])]
            new = [statement for statement in new if not any(inside(statement, box) for box in anchors[name])]
        drawn_total += len(drawn)
        spliced[name] = entry_text(head, kept + new)

    out = base_lines[:base_start]
    added = [name for name in patched_order if name not in base]
    if sorted(added) != sorted(name for name in changed if name not in base):
        raise SystemExit("nets added by the patch and nets routed differ")
    out.append(f"NETS {len(base_order) + len(added)} ;")
    for name in base_order:
        out += spliced.get(name, base[name])
    for name in added:
        out += spliced[name]
    out += base_lines[base_end:]
    open(out_path, "w").write("\n".join(out))
    print(f"SPLICE {len(spliced)} nets replaced or added, {len(added)} new, "
          f"{kept_total} held statements kept for {drawn_total} drawn under ports, {len(base_order) - len(set(changed) & set(base_order))} nets as released")


if __name__ == "__main__":
    main(*sys.argv[1:])
