"""Before-and-after table of two signed-off layouts, in reStructuredText.

Each side is given as NAME=REPORT,PORTS,VT,SRAM_SLOW,SRAM_FAST: sign-off's
report.json, the hand-off's port_slack.txt and vt_counts.txt, and the hold
stage's timing logs at SS and FF with their SRAM CLOCK lines, one for each of
the block's COMPARE_SRAMS macros (10 unless the environment says otherwise). A figure that
is missing from a file, or a line of the port and Vt files that does not
parse, stops the script with exit 1.

    python3 scripts/compare_releases.py \
        "release 1.3=r13/report.json,r13/port_slack.txt,r13/vt_counts.txt,slow.log,fast.log" \
        "occ_1200 1.0=r29/report.json,..."
"""

import json
import os
import re
import sys


class Missing(Exception):
    pass


def figure(figures, key, scale=1.0, digits=1):
    if key not in figures:
        raise Missing(f"no figure {key}")
    return f"{figures[key] * scale:,.{digits}f}"


def port_slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.fullmatch(r"PORT SLACK (slow|fast) (setup|hold) (\S+) (input|output): (.+)", line)
            if not match:
                raise Missing(f"{path}: unparsed line: {line}")
            corner, check, group, side, value = match.groups()
            found[f"{group} {side}, {check} at {'SS' if corner == 'slow' else 'FF'}"] = value
    if not found:
        raise Missing(f"{path}: no PORT SLACK line")
    return found


def vt_mix(path):
    shares = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(SLVT|LVT|RVT)\s+(\d+)\s+([\d.]+)%\s*", line)
            if match:
                shares[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if set(shares) != {"SLVT", "LVT", "RVT"}:
        raise Missing(f"{path}: no SLVT, LVT and RVT rows")
    return ", ".join(f"{vt} {shares[vt][1]:.1f}%" for vt in ("SLVT", "LVT", "RVT"))


SRAMS = int(os.environ.get("COMPARE_SRAMS", "10"))


def sram_clocks(path):
    ahead = []
    enable = []
    mean = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"CLOCK MEAN core_clk \S+ ([-\d.]+) ps", line)
            if match:
                mean = float(match.group(1))
            match = re.match(r"SRAM CLOCK \S+\s+\S+\s+([-\d.]+) ps ahead, slew\s+[-\d.]+ ps, enable setup\s+([-\d.]+) ps", line)
            if match:
                ahead.append(float(match.group(1)))
                enable.append(float(match.group(2)))
    if mean is None or len(ahead) != SRAMS:
        raise Missing(f"{path}: no registers' mean or not {SRAMS} SRAM CLOCK lines")
    return mean, min(ahead), max(ahead), min(enable)


def side(spec):
    name, files = spec.split("=", 1)
    parts = files.split(",")
    if len(parts) != 5:
        raise Missing(f"{name}: give REPORT,PORTS,VT,SRAM_SLOW,SRAM_FAST")
    report, ports, vt, slow, fast = parts
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    rows = {}
    rows["placed cells"] = figure(figures, "placed_cells", digits=0)
    rows["cell area (um2)"] = figure(figures, "cell_area_um2")
    rows["core clock period (ps)"] = figure(figures, "period_core_clk_ns", 1000, 0)
    for key, label in (("power_mw", "power at TT, total (mW)"), ("macro_power_mw", "SRAM macros (mW)"),
                       ("sequential_power_mw", "registers (mW)"), ("combinational_power_mw", "logic (mW)"),
                       ("clock_power_mw", "clock tree (mW)"), ("leakage_power_mw", "leakage, all groups (mW)")):
        rows[label] = figure(figures, key, digits=2)
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            rows[f"setup, {mode} {corner} (ps)"] = figure(figures, f"setup_slack_{mode}_{corner}_ns", 1000)
            rows[f"hold, {mode} {corner} (ps)"] = figure(figures, f"hold_slack_{mode}_{corner}_ns", 1000)
    for label, value in port_slacks(ports).items():
        rows[f"port {label}"] = value
    rows["IR drop, worst rail"] = f"{figure(figures, 'ir_drop_pct', digits=2)}% ({figure(figures, 'ir_drop_mv')} mV)"
    rows["Vt mix"] = vt_mix(vt)
    for corner, log in (("SS", slow), ("FF", fast)):
        mean, low, high, enable = sram_clocks(log)
        rows[f"registers' mean clock arrival at {corner} (ps)"] = f"{mean:.1f}"
        rows[f"SRAM pins ahead of it at {corner} (ps)"] = f"{low:.1f} to {high:.1f}"
        if corner == "SS":
            rows["least SRAM gate enable setup at SS (ps)"] = f"{enable:.1f}"
    return name, rows


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 1
    try:
        sides = [side(spec) for spec in argv[1:]]
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"COMPARE RELEASES FAIL: {error}")
        return 1
    (before, first), (after, second) = sides
    if list(first) != list(second):
        print("COMPARE RELEASES FAIL: the two sides give different rows")
        return 1
    print(".. list-table::\n   :header-rows: 1\n")
    print(f"   * - figure\n     - {before}\n     - {after}")
    for label in first:
        print(f"   * - {label}\n     - {first[label]}\n     - {second[label]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
