"""Scan chains of a stitched netlist, with the forces that the saturation scan bench includes."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
COUNTER_BITS = 320
INCREMENT_BITS = 50

# CELL CLASSES
# Only cells that a chain can pass through are followed: buffers, inverters
# and lockup latches. Scan flops end each step at their SI pin.
SCAN_FLOP = re.compile(r"SDF[A-Z]*x")
BUFFER = re.compile(r"(BUF|HB)[0-9a-z]*x")
INVERTER = re.compile(r"(INV|CKINVDC)[0-9a-z]*x")
LATCH = re.compile(r"(DHL|DLL)[0-9a-z]*x")

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}

COUNTER = re.compile(r"^\\?u_status\.counters\[(\d+)\]")
INCREMENT = re.compile(r"^\\?u_status\.increment\[(\d+)\]")

# EVENT SOURCES
# Registers in the other units whose outputs are the saturating counters'
# events, by counter index.
EVENT_SOURCES = {
    4: "u_splat.count_range_drop",
    5: "u_splat.count_band_drop",
    7: "u_depth_in.count_depth_framing",
    8: "u_compare.count_overlay_framing",
}
INCREMENT_WIDTH = 5


class Cell:
    def __init__(self, kind, name, pins):
        self.kind = kind
        self.name = name
        self.pins = pins


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(");") + 2:]
    cells = []
    loads = defaultdict(list)
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        kind, name, connections = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        cell = Cell(kind, name.strip(), pins)
        cells.append(cell)
        for pin, net in pins.items():
            loads[net].append((cell, pin))
    return cells, loads


def next_element(loads, net, parity):
    """The scan flop or scan_out bit that a net reaches through buffers,
    inverters and lockup latches, with the polarity on the way."""
    found = []
    latches = 0
    queue = [(net, parity)]
    seen = {net}
    while queue:
        net, parity = queue.pop()
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("out", int(port.group(1)), parity))
        for cell, pin in loads.get(net, ()):
            if SCAN_FLOP.match(cell.kind) and pin == "SI":
                found.append(("flop", cell, parity))
                continue
            if BUFFER.match(cell.kind) and pin == "A":
                following = (cell.pins.get("Y"), parity)
            elif INVERTER.match(cell.kind) and pin == "A":
                following = (cell.pins.get("Y"), parity ^ 1)
            elif LATCH.match(cell.kind) and pin == "D":
                following = (cell.pins.get("Q"), parity)
                latches += 1
            else:
                continue
            if following[0] and following[0] not in seen:
                seen.add(following[0])
                queue.append(following)
    return found, latches


def trace(cells, loads):
    chains = []
    for chain in range(CHAINS):
        elements = []
        latches = 0
        net, parity = f"scan_in[{chain}]", 0
        while True:
            found, passed = next_element(loads, net, parity)
            latches += passed
            if len(found) != 1:
                names = [item[1].name if item[0] == "flop" else f"scan_out[{item[1]}]" for item in found]
                sys.exit(f"SATURATION FAIL: chain {chain} after {len(elements)} registers reaches "
                         f"{len(found)} elements: {names[:4]}")
            kind, element, parity = found[0]
            if kind == "out":
                chains.append((chain, element, elements, parity, latches))
                break
            elements.append((element, parity))
            net, parity = element.pins["QN"], parity ^ 1
            if len(elements) > len(cells):
                sys.exit(f"SATURATION FAIL: chain {chain} loops")
    return chains


def netlist_name(name):
    name = name.lstrip("\\")
    return name.split("$")[0]


def reference(net):
    # An escaped name keeps its closing space.
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()

    cells, loads = read_netlist(arguments.netlist)
    chains = trace(cells, loads)
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    counters = {}
    increments = {}
    lines = [f"chains {len(chains)} {max(len(elements) for _, _, elements, _, _ in chains)}"]
    for chain, out_bit, elements, out_parity, latches in chains:
        lines.append(f"chain {chain} {out_bit} {len(elements)} {out_parity}")
        print(f"chain {chain:2d} to scan_out[{out_bit}]: {len(elements)} registers, "
              f"{latches} lockup latches, {'inverting' if out_parity else 'non-inverting'}")
    for chain, _, elements, _, _ in chains:
        for position, (cell, parity) in enumerate(elements):
            name = netlist_name(cell.name)
            kind, index = 0, 0
            match = COUNTER.match(name)
            if match:
                kind, index = 1, int(match.group(1))
                counters[index] = cell
            match = INCREMENT.match(name)
            if match:
                kind, index = 2, int(match.group(1))
                increments[index] = cell
            lines.append(f"{chain} {position} {parity} {kind} {index}")

    if sorted(counters) != list(range(COUNTER_BITS)):
        sys.exit(f"SATURATION FAIL: {len(counters)} of {COUNTER_BITS} counter registers on the chains")
    if sorted(increments) != list(range(INCREMENT_BITS)):
        sys.exit(f"SATURATION FAIL: {len(increments)} of {INCREMENT_BITS} increment registers on the chains")
    (out / "scan_map.txt").write_text("\n".join(lines) + "\n")

    # FORCES
    # The wrapping counters' increment registers are driven at their D nets.
    # The saturating counters are driven at the outputs of their event
    # registers instead, so that the drop ahead of the increment register
    # stays in the path. Those outputs also feed the chains, so the bench
    # forces them in the functional cycles only.
    drive = ["task drive_increments();"]
    free = ["task free_increments();"]
    for index in range(INCREMENT_BITS):
        if index // INCREMENT_WIDTH in EVENT_SOURCES:
            continue
        net = increments[index].pins["D"]
        if re.fullmatch(r"\d*'[bh][0-9a-fA-F]+", net):
            continue
        drive.append(f"  force {reference(net)} = increment_drive[{index}];")
        free.append(f"  release {reference(net)};")
    drive.append("endtask")
    free.append("endtask")

    # The event registers hold the event itself and have only an inverted output.
    sources = defaultdict(list)
    for cell in cells:
        name = netlist_name(cell.name)
        for index, source in EVENT_SOURCES.items():
            if name == source:
                sources[index].append(cell)
    drive += ["", "task drive_events();"]
    free += ["", "task free_events();"]
    for index, source in EVENT_SOURCES.items():
        if len(sources[index]) != 1 or not SCAN_FLOP.match(sources[index][0].kind) or "QN" not in sources[index][0].pins:
            sys.exit(f"SATURATION FAIL: {len(sources[index])} scan registers named {source}")
        net = sources[index][0].pins["QN"]
        drive.append(f"  force {reference(net)} = ~event_drive[{index}];")
        free.append(f"  release {reference(net)};")
        print(f"counter {index} events from {source}, output net {net}")
    drive.append("endtask")
    free.append("endtask")
    (out / "saturation_scan_forces.svh").write_text("\n".join(drive + [""] + free) + "\n")
    print(f"{len(counters)} counter and {len(increments)} increment registers on the chains")


if __name__ == "__main__":
    main()
