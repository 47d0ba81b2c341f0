"""The slack map of a placement, by unit, before and after the setup repair.

Reads the reports that flow/slack_map.tcl writes (format end) and prints,
for each unit among the worst 200 core endpoints before the repair, their
count, their worst slack before the repair and the worst slack of the same
endpoints after it; then the SRAM input and read paths and the core port
paths, worst first.

    python3 scripts/slack_map.py build/occ_1200/flow/slack_map
"""

import collections
import os
import re
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def endpoints(path):
    found = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            found[match.group(1)] = float(match.group(4))
    return found


def unit(endpoint):
    parts = endpoint.split("/")[0].split(".")
    if parts[0] == "u_reproject" and len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    if parts[0].startswith("u_bank_") or parts[0].startswith("u_"):
        return re.sub(r"_\d+$", "_N", parts[0]) if parts[0].startswith("u_bank_") else parts[0]
    return "top"


def main():
    folder = sys.argv[1]
    for name in ("before_core.rpt", "after_core.rpt", "before_sram_inputs.rpt", "after_sram_inputs.rpt"):
        if not os.path.exists(os.path.join(folder, name)):
            print(f"SLACK MAP FAIL: {folder}/{name} is missing")
            return 1
    before = endpoints(os.path.join(folder, "before_core.rpt"))
    after = endpoints(os.path.join(folder, "after_core.rpt"))
    if not before or not after:
        print(f"SLACK MAP FAIL: no endpoint read in {folder}")
        return 1
    # The after-report lists its own worst 200; an endpoint of the first list
    # that is not among them has at least the after-report's last slack.
    floor = max(after.values())
    units = collections.defaultdict(list)
    for endpoint, slack in before.items():
        units[unit(endpoint)].append((slack, after.get(endpoint)))
    print(f"worst 200 core endpoints before the repair: {min(before.values()):.1f} ps; "
          f"after it the worst is {min(after.values()):.1f} ps")
    print(f"{'unit':40s} {'ends':>5s} {'worst before':>13s} {'worst after':>12s}")
    for name, rows in sorted(units.items(), key=lambda item: min(slack for slack, _ in item[1])):
        known = [later for _, later in rows if later is not None]
        worst_after = f"{min(known):.1f}" if len(known) == len(rows) else f">= {min(known + [floor]):.1f}"
        print(f"{name:40s} {len(rows):5d} {min(slack for slack, _ in rows):13.1f} {worst_after:>12s}")
    after_units = collections.Counter(unit(endpoint) for endpoint in after)
    print("units among the worst 200 after the repair: " +
          ", ".join(f"{name} {count}" for name, count in after_units.most_common()))
    for tag in ("before", "after"):
        sram = endpoints(os.path.join(folder, f"{tag}_sram_inputs.rpt"))
        reads = [float(value) for value in re.findall(r"^\s+(-?[\d.]+)\s+slack", open(os.path.join(folder, f"{tag}_sram_reads.rpt")).read(), re.M)]
        print(f"{tag}: SRAM inputs worst {min(sram.values()):.1f} ps; SRAM read paths worst {min(reads):.1f} ps")
        for kind in ("inputs", "outputs"):
            ports = endpoints(os.path.join(folder, f"{tag}_port_{kind}.rpt"))
            worst = sorted(ports.items(), key=lambda item: item[1])[:4]
            print(f"{tag}: port {kind}, worst: " + ", ".join(f"{name} {slack:.1f}" for name, slack in worst))
    return 0


if __name__ == "__main__":
    sys.exit(main())
