import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from eco_splice import read_nets  # noqa: E402

# Wiring faults that the kept dead ends and the router's copies under ports
# give; they break no spacing rule.
WIRING = {"DeadEnd", "Overlap", "Loop"}
MARGIN = 60
FREE = {"M1", "M2", "M3", "M4"}


def low_signal_nets(entries):
    """Signal nets whose wiring lies on the free layers only."""
    nets = set()
    for name, entry in entries.items():
        text = "\n".join(entry)
        if "+ USE CLOCK" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
        if layers and layers <= FREE:
            nets.add(name)
    return nets


def main(report_path, eco_dir, repair_dir):
    changed = {line.strip() for line in open(os.path.join(eco_dir, "changed_nets.txt")) if line.strip()}
    lines, start, end, current, order = read_nets(os.path.join(eco_dir, "occ_eco.def"))
    movable = low_signal_nets(current)
    text = open(report_path).read()
    found = re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)", text)
    if text.count("violation type:") != len(found):
        raise SystemExit("unparsed violations in the check report")
    nets = set()
    neighbours = set()
    keepouts = []
    count = 0
    for kind, sources, box in found:
        mine = [source[4:] for source in sources.split()
                if source.startswith("net:") and (source[4:] in changed or source[4:].startswith("eco_"))]
        if kind.strip() in WIRING or not mine:
            continue
        count += 1
        print(f"CHECK {kind.strip()}: {sources.strip()} at {box.strip()}")
        nets.update(mine)

        # A signal net beside it that lies on the free layers alone is routed
        # again with it, so that the router can move both.
        others = [source[4:] for source in sources.split() if source.startswith("net:") and source[4:] not in mine]
        movable_others = [net for net in others if net in movable]
        neighbours.update(movable_others)
        if movable_others and len(movable_others) == len(sources.split()) - len(mine):
            continue
        match = re.match(r"\(\s*([\d.]+), ([\d.]+)\s*\) - \(\s*([\d.]+), ([\d.]+)\s*\) on Layer (\S+)", box)
        if not match:
            raise SystemExit(f"unparsed violation place: {box}")
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
        keepouts.append(f"{match.group(5)} {x1 - MARGIN} {y1 - MARGIN} {x2 + MARGIN} {y2 + MARGIN}")
    print(f"CHECK {count} violations on {len(nets)} changed nets")
    if not count:
        return 0

    # The next round routes these changed nets again as the first round did,
    # from the patched layout's entries (released wiring and new pins), and
    # the neighbours from their pins; every other net is held as it stands.
    os.makedirs(repair_dir, exist_ok=True)
    _, _, _, patched, _ = read_nets(os.path.join(eco_dir, "1_patched.def"))
    replaced = {name: patched[name] for name in nets}
    out = lines[:start + 1]
    for name in order:
        out += replaced.get(name, current[name])
    out += lines[end:]
    open(os.path.join(repair_dir, "input.def"), "w").write("\n".join(out))
    with open(os.path.join(repair_dir, "changed_nets.txt"), "w") as file:
        file.writelines(net + "\n" for net in sorted(nets | neighbours))
    with open(os.path.join(repair_dir, "neighbours.txt"), "w") as file:
        file.writelines(net + "\n" for net in sorted(neighbours))
    for name in ("grown_nets.txt", "lost_pins.txt"):
        with open(os.path.join(eco_dir, name)) as source, open(os.path.join(repair_dir, name), "w") as file:
            file.writelines(line for line in source if line.split("\t")[0] in nets)
    with open(os.path.join(repair_dir, "keepouts.txt"), "w") as file:
        file.writelines(keepout + "\n" for keepout in keepouts)
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
