import re
import sys

sys.path.insert(0, "flow")
from eco_splice import read_nets  # noqa: E402

PIN = re.compile(r"\( (\S+) (\S+) \)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}


def connections(entry):
    head = "\n".join(entry).split("+ ROUTED")[0]
    return [(inst, pin) for inst, pin in PIN.findall(head) if inst != "PIN"]


def section(path, name):
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END " + name))
    return lines[start + 1:end]


def main(base_path, eco_path, counters, rerouted_path=None):
    failures = []
    rerouted = {line.strip() for line in open(rerouted_path) if line.strip()} if rerouted_path else set()
    allowed_flops = {f"u_status.increment\\[{int(counter) * 5}\\]" for counter in counters.split()}

    if section(base_path, "COMPONENTS") != section(eco_path, "COMPONENTS"):
        failures.append("COMPONENTS differ: a cell was added, removed, moved or resized")

    _, _, _, base, base_order = read_nets(base_path)
    _, _, _, eco, eco_order = read_nets(eco_path)
    base_pins = {pin: name for name in base_order for pin in connections(base[name])}
    eco_pins = {pin: name for name in eco_order for pin in connections(eco[name])}

    # Every pin that changed net is a spare's, or the D of a saturating
    # counter's increment register.
    moved = set()
    for pin in set(base_pins) | set(eco_pins):
        before = base_pins.get(pin)
        after = eco_pins.get(pin)
        if before == after:
            continue
        moved.add(pin)
        inst, name = pin
        allowed = inst.startswith("spare_") or (name == "D" and re.sub(r"\$.*", "", inst) in allowed_flops)
        if not allowed:
            failures.append(f"{inst}/{name} moved from {before} to {after}")

    # A spare drives only a net of the patch, and each such net has one driver.
    for inst, name in moved:
        if inst.startswith("spare_") and name in OUTPUTS and eco_pins.get((inst, name)) is not None \
                and not eco_pins[(inst, name)].startswith("eco_"):
            failures.append(f"{inst}/{name} drives {eco_pins[(inst, name)]}, which is not a net of the patch")
    for name in eco_order:
        if name.startswith("eco_"):
            drivers = [pin for pin in connections(eco[name]) if pin[1] in OUTPUTS]
            if len(drivers) != 1:
                failures.append(f"net {name} has {len(drivers)} drivers")

    # A net whose entry changed must have gained or lost a pin.
    touched = {net for pin in moved for net in (base_pins.get(pin), eco_pins.get(pin)) if net}
    rewired = 0
    for name in base_order:
        if name not in eco:
            failures.append(f"net {name} is gone")
        elif base[name] != eco[name]:
            rewired += 1
            if name in rerouted and name not in touched:
                # routed again beside a changed net: same pins, no held layer
                if connections(base[name]) != connections(eco[name]) or \
                        re.search(r"(?:ROUTED|NEW) (?:M[5-9]|V[4-8])\b", "\n".join(base[name] + eco[name])):
                    failures.append(f"net {name}, routed again beside the change, changed its pins or a held layer")
            elif name not in touched:
                failures.append(f"net {name} changed without a change of its pins")
    added = [name for name in eco_order if name not in base]
    for name in added:
        if name not in touched:
            failures.append(f"new net {name} connects no moved pin")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    print(f"ECO CHECK {len(moved)} pins moved, {rewired} nets rewired, {len(added)} nets added")
    if failures:
        print(f"ECO CHECK FAIL: {len(failures)} findings")
        sys.exit(1)
    print("ECO CHECK PASS")


if __name__ == "__main__":
    main(*sys.argv[1:])
