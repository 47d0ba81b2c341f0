"""Draws the spare cells of a DEF over its outline and macros, as a PNG."""
import re
import subprocess
import sys

definition, picture = sys.argv[1], sys.argv[2]
scale = 4.0  # pixels per um
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [tuple(float(v) / units for v in point) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", re.search(r"DIEAREA (.*?);", text).group(1))]
width = max(x for x, _ in die)
height = max(y for _, y in die)


def pixel(x, y):
    return x * scale, (height - y) * scale


commands = ["viewbox 0 0 %d %d" % (width * scale, height * scale), "fill white", "rectangle 0 0 %d %d" % (width * scale, height * scale)]
points = die if len(die) > 2 else [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
commands.append("fill #dddddd stroke black polygon " + " ".join("%.1f,%.1f" % pixel(x, y) for x, y in points))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
spares = 0
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \)", components):
    x, y = float(x) / units, float(y) / units
    if master.startswith("fakeram"):
        size = {"fakeram_256x128": (16.72, 84.0), "fakeram7_256x256": (33.25, 84.0), "fakeram_256x64": (16.72, 42.0)}.get(master)
        left, top = pixel(x, y + size[1])
        right, bottom = pixel(x + size[0], y)
        commands.append("fill #7777aa stroke none rectangle %.1f,%.1f %.1f,%.1f" % (left, top, right, bottom))
    elif name.startswith("spare_"):
        spares += 1
        colour = "#0066cc" if name.startswith("spare_s") else "#cc0000"
        px, py = pixel(x, y)
        commands.append("fill %s stroke none rectangle %.1f,%.1f %.1f,%.1f" % (colour, px, py - 4, px + 4, py))
with open(picture + ".mvg", "w") as handle:
    handle.write("\n".join(commands) + "\n")
subprocess.run(["convert", "mvg:" + picture + ".mvg", picture], check=True)
print("SPARE PICTURE %d spares in %s" % (spares, picture))
