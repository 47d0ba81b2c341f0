import re
import subprocess
import sys

sys.path.insert(0, "flow")
from eco_splice import read_nets, split_entry  # noqa: E402

base_path, eco_path, used_path, picture = sys.argv[1:5]
scale = 6.0  # pixels per um
colours = {"M1": "#999999", "M2": "#2a9d2a", "M3": "#e07b00", "M4": "#7b2ab0"}
text = open(eco_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# NEW WIRING
# Statements of the change: those of a changed or new net that the released
# layout does not have.
_, _, _, base, _ = read_nets(base_path)
_, _, _, eco, eco_order = read_nets(eco_path)
segments = []
masks = {}
for name in eco_order:
    if name in base and base[name] == eco[name]:
        continue
    old = set(split_entry(base[name])[1]) if name in base else set()
    for statement in split_entry(eco[name])[1]:
        if statement in old:
            continue
        words = statement.replace("(", " ").replace(")", " ").split()
        layer = words[0]
        if not words[-1].endswith(")") and "RECT" not in words and len(words) in (4, 6):
            layer = words[-1]
        masks[layer] = masks.get(layer, 0) + 1
        if words[0] not in colours or "RECT" in words or len(words) != 5:
            continue
        ax, ay, bx, by = words[1:]
        bx = ax if bx == "*" else bx
        by = ay if by == "*" else by
        segments.append((words[0], *(float(value) / units for value in (ax, ay, bx, by))))

# SPARES
used = {line.strip() for line in open(used_path) if line.strip()}
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, x, y in re.findall(r"- (spare_\S+) \S+ .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", components):
    cells.append((name in used, float(x) / units, float(y) / units))

points = [(x, y) for _, x1, y1, x2, y2 in segments for x, y in ((x1, y1), (x2, y2))]
points += [(x, y) for is_used, x, y in cells if is_used]
left = min(x for x, _ in points) - 4
right = max(x for x, _ in points) + 4
bottom = min(y for _, y in points) - 4
top = max(y for _, y in points) + 4


def pixel(x, y):
    return (x - left) * scale, (top - y) * scale


commands = ["viewbox 0 0 %d %d" % ((right - left) * scale, (top - bottom) * scale), "fill white",
            "rectangle 0 0 %d %d" % ((right - left) * scale, (top - bottom) * scale)]
for is_used, x, y in cells:
    if left <= x <= right and bottom <= y <= top:
        px, py = pixel(x, y)
        commands.append("fill %s stroke none rectangle %.1f,%.1f %.1f,%.1f" % ("#0044cc" if is_used else "#bbbbbb", px, py - 4, px + 4, py))
for layer, x1, y1, x2, y2 in segments:
    (px1, py1), (px2, py2) = pixel(x1, y1), pixel(x2, y2)
    commands.append("stroke %s stroke-width 1.5 line %.1f,%.1f %.1f,%.1f" % (colours[layer], px1, py1, px2, py2))
with open(picture + ".mvg", "w") as handle:
    handle.write("\n".join(commands) + "\n")
subprocess.run(["convert", "mvg:" + picture + ".mvg", picture], check=True)
print("ECO PICTURE %d new wires, %d spares used, window %.1f to %.1f um by %.1f to %.1f um" % (
    len(segments), sum(1 for is_used, _, _ in cells if is_used), left, right, bottom, top))
print("ECO NEW STATEMENTS " + ", ".join("%s %d" % (layer, count) for layer, count in sorted(masks.items())))

