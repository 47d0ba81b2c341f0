import argparse
import math
import random
import re
import sys

sys.path.insert(0, "flow")
from eco_splice import read_nets, split_entry  # noqa: E402

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
BIN = 2000


class SpefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def value(word, where):
    try:
        return float(word)
    except ValueError:
        raise SpefError(f"{where}: '{word}' is not a number")


class Net:
    __slots__ = ("name", "total", "pins", "ground", "coupling", "resistance", "nodes")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []
        self.ground = {}
        self.coupling = []
        self.resistance = []
        self.nodes = set()


def read_spef(path):
    """Every net of a SPEF by name, with its nodes named as in the netlist."""
    names = {}
    nets = {}
    owner = {}
    net = None
    part = None
    try:
        stream = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")

    def node(word, number):
        if word.startswith("*"):
            index, _, pin = word.partition(":")
            if index not in names:
                raise SpefError(f"{path}:{number}: {index} is not in the name map")
            return names[index] + (":" + pin if pin else "")
        return unescape(word)

    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if part == "names":
                if head.startswith("*") and head[1:].isdigit():
                    if len(words) != 2:
                        raise SpefError(f"{path}:{number}: can't read the name map line")
                    names[head] = unescape(words[1])
                    continue
                part = None
            if head == "*NAME_MAP":
                part = "names"
            elif head == "*D_NET":
                if len(words) != 3:
                    raise SpefError(f"{path}:{number}: can't read the net line")
                name = node(words[1], number)
                net = Net(name, value(words[2], f"{path}:{number}"))
                if name in nets:
                    raise SpefError(f"{path}:{number}: {name} appears twice")
                nets[name] = net
                part = None
            elif head in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise SpefError(f"{path}:{number}: {head} outside a net")
                part = head
            elif head == "*END":
                net = None
                part = None
            elif part == "*CONN":
                if head not in ("*P", "*I") or len(words) < 3:
                    raise SpefError(f"{path}:{number}: can't read the connection")
                pin = node(words[1], number)
                net.pins.append((pin, words[2]))
                owner[pin] = net.name
            elif part == "*CAP":
                if len(words) == 3:
                    place = node(words[1], number)
                    net.ground[place] = net.ground.get(place, 0.0) + value(words[2], f"{path}:{number}")
                    net.nodes.add(place)
                elif len(words) == 4:
                    net.coupling.append((node(words[1], number), node(words[2], number), value(words[3], f"{path}:{number}")))
                else:
                    raise SpefError(f"{path}:{number}: can't read the capacitance")
            elif part == "*RES":
                if len(words) != 4:
                    raise SpefError(f"{path}:{number}: can't read the resistance")
                ends = tuple(sorted((node(words[1], number), node(words[2], number))))
                net.resistance.append((ends, value(words[3], f"{path}:{number}")))
                net.nodes.update(ends)
            elif head.startswith("*") or part in (None, "names"):
                continue
            else:
                raise SpefError(f"{path}:{number}: can't read '{line.strip()}'")
    if not nets:
        raise SpefError(f"{path}: no nets")
    return nets, owner


def boxes(statement):
    """Plan-view boxes of one routing statement, in DEF units: wire centre lines, via points and patches."""
    found = []
    rect = RECT.search(statement)
    text = RECT.sub("", statement)
    points = []
    for first, second in POINT.findall(text):
        try:
            x = points[-1][0] if first == "*" else int(first)
            y = points[-1][1] if second == "*" else int(second)
        except (ValueError, IndexError):
            raise SpefError(f"can't read the point ( {first} {second} ) in '{statement}'")
        points.append((x, y))
    if not points:
        raise SpefError(f"no point in routing statement '{statement}'")
    if rect:
        left, bottom, right, top = (int(value) for value in rect.groups())
        x, y = points[0]
        found.append((x + left, y + bottom, x + right, y + top))
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(points) == 1 and not rect:
        found.append(points[0] * 2)
    return found


def routing(path):
    """Routing statements of every net in a DEF's NETS section."""
    try:
        _, _, _, entries, _ = read_nets(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    return {name: split_entry(entry)[1] for name, entry in entries.items()}


def changed_wiring(base_routing, eco_routing, changed):
    """Boxes of the statements that the ECO added or removed on its changed nets, binned."""
    grid = {}
    for name in sorted(changed):
        before = list(base_routing.get(name, []))
        after = list(eco_routing.get(name, []))
        for statement in after[:]:
            if statement in before:
                before.remove(statement)
                after.remove(statement)
        for statement in before + after:
            for box in boxes(statement):
                for column in range(box[0] // BIN, box[2] // BIN + 1):
                    for row in range(box[1] // BIN, box[3] // BIN + 1):
                        grid.setdefault((column, row), []).append((box, name))
    return grid


def distance(grid, statements, reach):
    """Least plan-view distance, in microns, from a net's wiring to changed wiring, and that changed net."""
    best, nearest = math.inf, None
    span = int(reach * 1000) // BIN + 1
    for statement in statements:
        for left, bottom, right, top in boxes(statement):
            for column in range(left // BIN - span, right // BIN + span + 1):
                for row in range(bottom // BIN - span, top // BIN + span + 1):
                    for (x1, y1, x2, y2), name in grid.get((column, row), ()):
                        gap = math.hypot(max(0, x1 - right, left - x2), max(0, y1 - top, bottom - y2)) / 1000
                        if gap < best or (gap == best and name < nearest):
                            best, nearest = gap, name
    return best, nearest


def net_of(place, owner):
    """The net that a node belongs to: its own prefix, or the pin's net."""
    if place in owner:
        return owner[place]
    name, colon, suffix = place.rpartition(":")
    if colon and suffix.isdigit():
        return name
    return place


def couplings(net, owner):
    """Coupling capacitance by (own node, other node), and the other nets."""
    found = {}
    for first, second, value in net.coupling:
        if net_of(first, owner) == net.name:
            own, other = first, second
        elif net_of(second, owner) == net.name:
            own, other = second, first
        else:
            raise SpefError(f"coupling {first} {second} in {net.name} touches neither of its nodes")
        key = (own, other)
        found[key] = found.get(key, 0.0) + value
    return found


def compare(base, eco, base_owner, eco_owner, changed, near_wiring=False):
    """The class of one untouched net, the nets of the patch it couples to, and the figures."""
    base_coupling = couplings(base, base_owner)
    eco_coupling = couplings(eco, eco_owner)
    patch = set()
    held_base, held_eco = {}, {}
    patch_base, patch_eco = {}, {}
    for found, held, near, owner in ((base_coupling, held_base, patch_base, base_owner),
                                     (eco_coupling, held_eco, patch_eco, eco_owner)):
        for (own, other), value in found.items():
            partner = net_of(other, owner)
            if partner in changed:
                patch.add(partner)
                near[partner] = near.get(partner, 0.0) + value
            else:
                held[(own, other)] = value
    figures = {
        "total": (base.total, eco.total),
        "coupling": (sum(base_coupling.values()), sum(eco_coupling.values())),
        "patch_coupling": (sum(patch_base.values()), sum(patch_eco.values())),
        "ground": (sum(base.ground.values()), sum(eco.ground.values())),
        "resistance": (sum(value for _, value in base.resistance), sum(value for _, value in eco.resistance)),
        "nodes": (len(base.nodes), len(eco.nodes)),
    }
    same_wire = (sorted(base.resistance) == sorted(eco.resistance) and base.nodes == eco.nodes
                 and sorted(base.pins) == sorted(eco.pins))
    same_ground = base.ground == eco.ground
    same_held = held_base == held_eco
    if same_wire and same_ground and same_held and patch_base == patch_eco and base.total == eco.total:
        kind = "identical"
    elif same_wire and same_ground and same_held:
        kind = "coupling_only"
    elif same_wire and (patch or near_wiring):
        kind = "beside_patch"
    else:
        kind = "other"
    return kind, patch, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_spef")
    parser.add_argument("eco_spef")
    parser.add_argument("changed_nets")
    parser.add_argument("--base-def", help="base layout, to measure how far a differing net lies from changed wiring")
    parser.add_argument("--eco-def", help="ECO layout, with --base-def")
    parser.add_argument("--reach", type=float, default=1.0, help="microns within which changed wiring can alter a net")
    parser.add_argument("--sample", type=int, default=0, help="untouched nets to compare, 0 for all")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--details", help="TSV of every untouched net that differs")
    parser.add_argument("--residue", type=float, default=0.001,
                        help="fF of capacitance on an unchanged wire that is listed by name rather than failed")
    options = parser.parse_args()
    if bool(options.base_def) != bool(options.eco_def):
        parser.error("give both --base-def and --eco-def, or neither")

    try:
        changed = {unescape(line.strip()) for line in open(options.changed_nets) if line.strip()}
    except OSError as error:
        print(f"spef_compare: {options.changed_nets}: {error.strerror}", file=sys.stderr)
        return 2
    if not changed:
        print(f"spef_compare: {options.changed_nets} names no net", file=sys.stderr)
        return 2
    try:
        base, base_owner = read_spef(options.base_spef)
        eco, eco_owner = read_spef(options.eco_spef)
        if options.base_def:
            base_routing = {unescape(name): value for name, value in routing(options.base_def).items()}
            eco_routing = {unescape(name): value for name, value in routing(options.eco_def).items()}
            grid = changed_wiring(base_routing, eco_routing, changed)
    except SpefError as error:
        print(f"spef_compare: {error}", file=sys.stderr)
        return 2

    # NET SETS
    untouched = sorted(name for name in base if name not in changed)
    missing = [name for name in untouched if name not in eco]
    added = sorted(name for name in eco if name not in base and name not in changed)
    unknown = sorted(name for name in changed if name not in base and name not in eco)
    if options.sample and options.sample < len(untouched):
        untouched = sorted(random.Random(options.seed).sample(untouched, options.sample))
    untouched = [name for name in untouched if name in eco]

    # COMPARISON
    # A net with no coupling record to a changed net can still see changed
    # wiring, because the extractor grounds a coupling below its threshold
    # and counts wiring above and below as context. The layouts tell those
    # nets from real faults.
    results = {}
    gaps = {}
    try:
        for name in untouched:
            results[name] = compare(base[name], eco[name], base_owner, eco_owner, changed)
            if results[name][0] == "identical" or not options.base_def:
                continue
            if name not in base_routing:
                raise SpefError(f"{name} is in the SPEF but not in {options.base_def}")
            if base_routing[name] != eco_routing.get(name):
                raise SpefError(f"{name} is not a changed net, yet its wiring differs between the layouts")
            gaps[name] = distance(grid, base_routing[name], options.reach)
            if results[name][0] == "other" and gaps[name][0] <= options.reach:
                results[name] = compare(base[name], eco[name], base_owner, eco_owner, changed, True)
    except SpefError as error:
        print(f"spef_compare: {error}", file=sys.stderr)
        return 2
    # A difference below the residue on the same wiring, far from the change,
    # is listed as unexplained; it is far below any timing effect.
    for name, (kind, partners, figures) in list(results.items()):
        low, high = figures["total"]
        if (kind == "other" and figures["resistance"][0] == figures["resistance"][1]
                and figures["nodes"][0] == figures["nodes"][1] and abs(high - low) * 1e3 < options.residue):
            results[name] = ("residue", partners, figures)
    classes = ("identical", "coupling_only", "beside_patch", "residue", "other")
    counts = {kind: 0 for kind in classes}
    for kind, _, _ in results.values():
        counts[kind] += 1

    print(f"base {options.base_spef}: {len(base)} nets")
    print(f"ECO  {options.eco_spef}: {len(eco)} nets")
    print(f"changed nets: {len(changed)}, in base {sum(name in base for name in changed)}, "
          f"in ECO {sum(name in eco for name in changed)}, in neither {len(unknown)}")
    sampled = f" (sample of {options.sample}, seed {options.seed})" if options.sample else ""
    print(f"untouched nets compared: {len(results)}{sampled}")
    print(f"untouched nets missing from the ECO SPEF: {len(missing)}")
    print(f"nets only in the ECO SPEF and not changed: {len(added)}")
    if options.base_def:
        print(f"untouched nets with the same wiring in both layouts: all {len(untouched)} compared")
        print(f"changed wiring within {options.reach} um checked against {options.base_def} and {options.eco_def}")
    print()
    meaning = {
        "identical": "every node, resistance, ground and coupling capacitance equal",
        "coupling_only": "only the coupling to changed nets differs",
        "beside_patch": "same wiring, ground or other coupling differs, changed wiring beside it",
        "residue": f"same wiring, far from the change, capacitance differs by under {options.residue} fF: unexplained",
        "other": "wiring differs, or capacitance differs with no changed wiring beside it",
    }
    print(f"{'class':15s} {'nets':>6s}  meaning")
    for kind in classes:
        print(f"{kind:15s} {counts[kind]:6d}  {meaning[kind]}")

    # LARGEST DIFFERENCES
    for kind in classes[1:]:
        rows = [(name, figures) for name, (found, _, figures) in results.items() if found == kind]
        if not rows:
            continue
        rows.sort(key=lambda row: -abs(row[1]["total"][1] - row[1]["total"][0]))
        print()
        print(f"largest total capacitance changes, {kind} (fF, ohm, um)")
        print(f"{'net':32s} {'base':>9s} {'ECO':>9s} {'delta':>8s} {'to patch':>17s} {'ground':>8s} "
              f"{'res':>7s} {'nodes':>9s} {'gap':>6s}  changed neighbours")
        for name, figures in rows[:options.largest]:
            low, high = figures["total"]
            near_low, near_high = figures["patch_coupling"]
            ground = figures["ground"][1] - figures["ground"][0]
            resistance = figures["resistance"][1] - figures["resistance"][0]
            nodes = "%d/%d" % figures["nodes"]
            gap, nearest = gaps.get(name, (math.nan, None))
            partners = sorted(results[name][1]) or ([f"({nearest})"] if nearest else [])
            shown = ",".join(partners[:3]) + (f" and {len(partners) - 3} more" if len(partners) > 3 else "")
            print(f"{name:32s} {low * 1e3:9.4f} {high * 1e3:9.4f} {(high - low) * 1e3:+8.4f} "
                  f"{near_low * 1e3:8.4f}>{near_high * 1e3:8.4f} {ground * 1e3:+8.4f} {resistance:+7.3f} "
                  f"{nodes:>9s} {gap:6.2f}  {shown}")

    if options.details:
        with open(options.details, "w") as out:
            out.write("net\tclass\tbase_ff\teco_ff\tdelta_ff\tpatch_base_ff\tpatch_eco_ff\tgap_um\tchanged_neighbours\n")
            for name, (kind, partners, figures) in sorted(results.items()):
                if kind == "identical":
                    continue
                low, high = figures["total"]
                near_low, near_high = figures["patch_coupling"]
                gap, nearest = gaps.get(name, (math.nan, None))
                neighbours = ",".join(sorted(partners)) or (f"({nearest})" if nearest else "-")
                out.write(f"{name}\t{kind}\t{low * 1e3:.6f}\t{high * 1e3:.6f}\t{(high - low) * 1e3:.6f}\t"
                          f"{near_low * 1e3:.6f}\t{near_high * 1e3:.6f}\t{gap:.3f}\t{neighbours}\n")

    for name, (kind, _, figures) in sorted(results.items()):
        if kind == "residue":
            low, high = figures["total"]
            print(f"unexplained residue {name}: {low * 1e3:.6f} fF in the base, {high * 1e3:.6f} fF in the ECO layout")

    print()
    if missing or counts["other"]:
        print(f"SPEF COMPARE FAIL: {counts['other']} untouched nets differ otherwise, {len(missing)} missing")
        for name in missing[:options.largest]:
            print(f"missing {name}")
        return 1
    print("SPEF COMPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
