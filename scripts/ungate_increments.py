"""Reconnects the saturating counters' increment registers to their ungated events, as an ECO without its gating would leave them."""
import argparse
import re
import sys
from pathlib import Path

import scan_load

INCREMENTS = {4: 20, 5: 25, 7: 35, 8: 40}    # counter index to increment bit 0
NOR = re.compile(r"NOR2x[0-9]+")
OAI22 = re.compile(r"OAI22x[0-9a-z]+")
OUTPUTS = ("Y", "Q", "QN")


def drivers_of(cells):
    drivers = {}
    for cell in cells:
        for pin in OUTPUTS:
            if pin in cell.pins:
                drivers[cell.pins[pin]] = cell
    return drivers


def event_gates(loads, event_output):
    """Outputs of the NOR2 gates that take the event register's inverted
    output, directly or through buffers and pairs of inverters, which timing
    repair may have put on that net."""
    found = []
    queue = [(event_output, 0)]
    seen = {event_output}
    while queue:
        net, parity = queue.pop()
        for cell, pin in loads.get(net, ()):
            if NOR.match(cell.kind) and pin in ("A", "B"):
                if parity == 0:
                    found.append(cell.pins["Y"])
                continue
            if scan_load.BUFFER.match(cell.kind) and pin == "A":
                following = (cell.pins.get("Y"), parity)
            elif scan_load.INVERTER.match(cell.kind) and pin == "A":
                following = (cell.pins.get("Y"), parity ^ 1)
            else:
                continue
            if following[0] and following[0] not in seen:
                seen.add(following[0])
                queue.append(following)
    return found


def eco_event(drivers, index, increment):
    """The event that the ECO's gate takes: D comes from an inverter of the
    OAI22 whose B inputs carry the event, which a spare buffer may carry
    from its released net (eco_counterN_event_far)."""
    inverter = drivers.get(increment.pins["D"])
    if inverter is None or not scan_load.INVERTER.match(inverter.kind):
        return None
    gate = drivers.get(inverter.pins.get("A"))
    if gate is None or not OAI22.match(gate.kind) or gate.pins.get("B1") != gate.pins.get("B2"):
        return None
    event = gate.pins["B1"]
    if event.lstrip("\\").startswith(f"eco_counter{index}_event_far"):
        buffer = drivers.get(event)
        if buffer is None or not scan_load.BUFFER.match(buffer.kind):
            sys.exit(f"counter {index}: {event} has no buffer driving it")
        event = buffer.pins["A"]
    return event


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    cells, loads = scan_load.read_netlist(arguments.netlist)
    drivers = drivers_of(cells)
    by_name = {scan_load.netlist_name(cell.name): cell for cell in cells}

    added_nets = []
    added_cells = []
    for index, bit in INCREMENTS.items():
        source = by_name.get(scan_load.EVENT_SOURCES[index])
        increment = by_name.get(f"u_status.increment[{bit}]")
        if source is None or increment is None:
            sys.exit(f"no event or increment register for counter {index}")
        event_output = source.pins["QN"]
        gates = event_gates(loads, event_output)

        # Releases 1.0 and 1.2 gate the event with the reset in a NOR of the
        # event register's inverted output, and the ECO's gate takes that
        # NOR's net, which must be the one that the event register drives.
        # A netlist without the ECO keeps its increment register on that net.
        # A resynthesized netlist has no such gate, and gets an inverter,
        # which differs only while the core is in reset.
        ungated = eco_event(drivers, index, increment)
        if ungated is not None:
            if ungated not in gates:
                sys.exit(f"counter {index}: the ECO's gate takes {ungated}, which is not the reset gate "
                         f"of {scan_load.EVENT_SOURCES[index]} ({', '.join(gates) or 'none found'})")
        elif increment.pins["D"] in gates:
            ungated = increment.pins["D"]
        elif len(gates) == 1:
            ungated = gates[0]
        elif gates:
            sys.exit(f"counter {index}: {len(gates)} gates take {scan_load.EVENT_SOURCES[index]}: {', '.join(gates)}")
        else:
            ungated = f"ungated_event_{index}"
            added_nets.append(f"  wire {ungated};\n")
            added_cells.append(f"  INVx1_ASAP7_75t_R ungate_{index} (.A({event_output}{' ' if event_output.startswith(chr(92)) else ''}), .Y({ungated}));\n")
        if ungated.startswith("\\"):
            ungated += " "

        # Rewire the D pin inside the increment register's own statement.
        start = text.index(increment.name)
        end = text.index(";", start)
        statement, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", lambda match: f".D({ungated})", text[start:end], count=1)
        if count != 1:
            sys.exit(f"no D pin on {increment.name}")
        text = text[:start] + statement + text[end:]
        print(f"counter {index}: {scan_load.netlist_name(increment.name)} D from {increment.pins['D']} to {ungated.strip()}")

    # New nets are declared after the port list, ahead of their first use.
    header = text.index(");") + 3
    text = text[:header] + "".join(added_nets) + text[header:]
    tail = text.rindex("endmodule")
    text = text[:tail] + "".join(added_cells) + text[tail:]
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
