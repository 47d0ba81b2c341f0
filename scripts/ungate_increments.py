"""Reconnects the saturating counters' increment registers to their ungated events, as an ECO without its gating would leave them."""
import argparse
import re
import sys
from pathlib import Path

import scan_load

INCREMENTS = {4: 20, 5: 25, 7: 35, 8: 40}    # counter index to increment bit 0
NOR = re.compile(r"NOR2x[0-9]+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    cells, loads = scan_load.read_netlist(arguments.netlist)
    by_name = {scan_load.netlist_name(cell.name): cell for cell in cells}

    added_nets = []
    added_cells = []
    for index, bit in INCREMENTS.items():
        source = by_name.get(scan_load.EVENT_SOURCES[index])
        increment = by_name.get(f"u_status.increment[{bit}]")
        if source is None or increment is None:
            sys.exit(f"no event or increment register for counter {index}")
        event_output = source.pins["QN"]

        # Release 1.2 gates the event with the reset in a NOR of the event
        # register's inverted output. An ECO netlist keeps that net, so it is
        # used where found. A resynthesized netlist has none, and gets an
        # inverter, which differs only while the core is in reset.
        ungated = None
        for cell, pin in loads[event_output]:
            if NOR.match(cell.kind) and pin in ("A", "B") and cell.pins.get("Y") != increment.pins["D"]:
                ungated = cell.pins["Y"]
        if ungated is None:
            ungated = f"ungated_event_{index}"
            added_nets.append(f"  wire {ungated};\n")
            added_cells.append(f"  INVx1_ASAP7_75t_R ungate_{index} (.A({event_output}{' ' if event_output.startswith(chr(92)) else ''}), .Y({ungated}));\n")

        # Rewire the D pin inside the increment register's own statement.
        start = text.index(increment.name)
        end = text.index(";", start)
        statement, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", f".D({ungated})", text[start:end], count=1)
        if count != 1:
            sys.exit(f"no D pin on {increment.name}")
        text = text[:start] + statement + text[end:]
        print(f"counter {index}: {scan_load.netlist_name(increment.name)} D from {increment.pins['D']} to {ungated}")

    # New nets are declared after the port list, ahead of their first use.
    header = text.index(");") + 3
    text = text[:header] + "".join(added_nets) + text[header:]
    tail = text.rindex("endmodule")
    text = text[:tail] + "".join(added_cells) + text[tail:]
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
