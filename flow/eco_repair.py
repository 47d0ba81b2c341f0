import re
import sys

# Wiring faults that the kept dead ends and the router's copies under ports
# give; they break no spacing rule.
WIRING = {"DeadEnd", "Overlap", "Loop"}
MARGIN = 60


def main(report_path, changed_path, keepouts_path):
    changed = {line.strip() for line in open(changed_path) if line.strip()}
    text = open(report_path).read()
    found = re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)", text)
    if text.count("violation type:") != len(found):
        raise SystemExit("unparsed violations in the check report")
    keepouts = []
    for kind, sources, box in found:
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        if kind.strip() in WIRING or not any(net in changed or net.startswith("eco_") for net in nets):
            continue
        match = re.match(r"\(\s*([\d.]+), ([\d.]+)\s*\) - \(\s*([\d.]+), ([\d.]+)\s*\) on Layer (\S+)", box)
        if not match:
            raise SystemExit(f"unparsed violation place: {box}")
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in match.groups()[:4])
        keepouts.append(f"{match.group(5)} {x1 - MARGIN} {y1 - MARGIN} {x2 + MARGIN} {y2 + MARGIN}")
        print(f"CHECK {kind.strip()}: {sources.strip()} at {box.strip()}")
    with open(keepouts_path, "a") as file:
        for keepout in keepouts:
            file.write(keepout + "\n")
    print(f"CHECK {len(keepouts)} violations on changed nets")
    sys.exit(1 if keepouts else 0)


if __name__ == "__main__":
    main(*sys.argv[1:])
