import argparse
import csv
import sys

FIELDS = {
    "run": ["corner", "mode", "def", "spef"],
    "clock": ["clock", "mean", "reference", "early", "late", "middle"],
    "candidate": ["clock", "rank", "pin", "middle", "offset", "early", "late"],
    "sinks": ["clock", "count"],
    "group": ["group", "port"],
    "path": ["id", "check", "port", "direction", "group", "start", "end", "slack"],
    "nopath": ["port", "direction", "check", "group"],
    "stage": ["id", "section", "pin", "net", "cell", "edge", "fanout", "cap", "slew", "delay", "time"],
    "item": ["id", "section", "label", "delay", "time"],
    "end": ["count"],
}
NUMBERS = {"mean", "early", "late", "middle", "offset", "slack", "cap", "slew", "delay", "time"}
DELAY_STEP = 0.01   # ps, above the report's rounding
CAP_STEP = 0.001    # fF
SECTIONS = ("launch_clock", "data", "capture_clock")

# CAUSES
PATCH = "shared with patch"
COUPLING = "coupling/cap change on untouched net"
REFERENCE = "reference-pin change"
CLOCK = "clock-arrival change"
SLEW = "slew from upstream"
UNEXPLAINED = "unexplained"
CAUSES = (REFERENCE, CLOCK, PATCH, COUPLING, SLEW, UNEXPLAINED)


class TraceError(Exception):
    pass


def to_number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise TraceError(f"{where}: '{text}' is not a number")


def read_dump(path):
    """One session's records: its run, clocks, groups and paths with their stages."""
    dump = {"run": None, "clocks": {}, "candidates": {}, "groups": {}, "paths": {}, "nopaths": [], "end": None}
    try:
        stream = open(path)
    except OSError as error:
        raise TraceError(f"{path}: {error.strerror}")
    with stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            line = line.rstrip("\n")
            if line.startswith(("Error", "[ERROR")):
                raise TraceError(f"{where}: the session failed: {line}")
            if not line.startswith("TRACE\t"):
                continue
            words = line.split("\t")[1:]
            kind = words[0]
            if kind not in FIELDS or len(words) - 1 != len(FIELDS[kind]):
                raise TraceError(f"{where}: can't read '{line}'")
            record = dict(zip(FIELDS[kind], words[1:]))
            for key in NUMBERS & record.keys():
                record[key] = to_number(record[key], where)
            if kind == "run":
                dump["run"] = record
            elif kind == "clock":
                dump["clocks"][record["clock"]] = record
            elif kind == "candidate":
                dump["candidates"].setdefault(record["clock"], []).append(record)
            elif kind == "group":
                dump["groups"][record["port"]] = record["group"]
            elif kind == "path":
                path_record = dump["paths"].setdefault(record["id"], {"entries": []})
                if "check" in path_record:
                    raise TraceError(f"{where}: path {record['id']} appears twice")
                path_record.update(record)
            elif kind == "nopath":
                dump["nopaths"].append(record)
            elif kind in ("stage", "item"):
                record["kind"] = kind
                dump["paths"].setdefault(record["id"], {"entries": []})["entries"].append(record)
            elif kind == "end":
                if not record["count"].isdigit():
                    raise TraceError(f"{where}: can't read '{line}'")
                dump["end"] = int(record["count"])
    if dump["run"] is None or dump["end"] is None:
        raise TraceError(f"{path}: no run or end record, so the session did not finish")
    if dump["end"] != len(dump["paths"]):
        raise TraceError(f"{path}: {len(dump['paths'])} paths, but the session reported {dump['end']}")
    for identity, path_record in dump["paths"].items():
        if "check" not in path_record or not path_record["entries"]:
            raise TraceError(f"{path}: path {identity} lacks its header or its stages")
    if set(dump["clocks"]) != {"core_clk", "hclk"}:
        raise TraceError(f"{path}: clocks {sorted(dump['clocks'])}, expected core_clk and hclk")
    return dump


def by_key(dump):
    return {(path["check"], path["port"], path["start"], path["end"]): path for path in dump["paths"].values()}


def section_end(entries, section, previous):
    times = [entry["time"] for entry in entries if entry["section"] == section]
    return times[-1] if times else previous


def section_delays(path):
    """Each section's own delay: its end time less the end of the section before it."""
    delays = {}
    previous = 0.0
    for section in SECTIONS:
        end = section_end(path["entries"], section, previous)
        delays[section] = end - (previous if section != "capture_clock" else 0.0)
        previous = end
    return delays


def slack_effect(check, section, delta):
    """How a delay change in a section moves the slack."""
    late = section != "capture_clock"
    return -delta if (check == "setup") == late else delta


def entry_key(entry):
    return (entry["section"], entry["kind"], entry.get("pin") or entry.get("label"))


def align(before, after):
    """Pairs of entries in path order, matched by section and pin or label."""
    remaining = {}
    for entry in after["entries"]:
        remaining.setdefault(entry_key(entry), []).append(entry)
    pairs = []
    for entry in before["entries"]:
        matches = remaining.get(entry_key(entry))
        pairs.append((entry, matches.pop(0) if matches else None))
    for entries in remaining.values():
        pairs.extend((None, entry) for entry in entries)
    return pairs


def changed_value(first, second, step):
    if first is None or second is None:
        return first is not second
    return abs(second - first) >= step


class Classifier:
    def __init__(self, changed, spef):
        self.changed = changed
        self.spef = spef

    def net(self, name, cap_before, cap_after):
        """The cause that a net's own parasitics give, with a note, or None where they did not change."""
        if name in self.changed:
            return PATCH, ""
        if name in self.spef:
            row = self.spef[name]
            neighbours = row["changed_neighbours"]
            beside = f", beside {shorten(neighbours)}" if neighbours != "-" else ""
            return COUPLING, f"{row['class']} {float(row['delta_ff']):+.4f} fF{beside}"
        if changed_value(cap_before, cap_after, CAP_STEP):
            return COUPLING, "not in the SPEF comparison"
        return None


def shorten(names, count=3):
    parts = names.strip("()").split(",")
    return ",".join(parts[:count]) + (f" and {len(parts) - count} more" if len(parts) > count else "")


def reference_of(entries, section, clocks):
    """The clock whose reference pin ends this section, if any."""
    pins = [entry["pin"] for entry in entries if entry["section"] == section and entry["kind"] == "stage"]
    if not pins:
        return None
    for clock, record in clocks.items():
        if pins[-1] == record["reference"]:
            return clock
    return None


def explain(before, after, base, eco, classifier):
    """Each cause's effect on the slack, as (effect, section, cause, detail), and the sections' total."""
    check = before["check"]
    causes = []
    delays_before = section_delays(before)
    delays_after = section_delays(after)
    pairs = align(before, after)
    explained = 0.0
    for section in SECTIONS:
        effect = slack_effect(check, section, delays_after[section] - delays_before[section])
        explained += effect
        if abs(effect) < DELAY_STEP:
            continue
        clock = reference_of(before["entries"], section, base["clocks"]) or reference_of(after["entries"], section, eco["clocks"])
        if clock and base["clocks"][clock]["reference"] != eco["clocks"][clock]["reference"]:
            causes.append((effect, section, REFERENCE,
                           f"{clock} {base['clocks'][clock]['reference']} -> {eco['clocks'][clock]['reference']}"))
            continue
        causes.extend(stage_causes(pairs, section, check, classifier))
    return explained, merge(causes)


def stage_causes(pairs, section, check, classifier):
    """Causes inside one section, from the entries whose delay changed."""
    found = []
    previous = (None, None)
    for first, second in pairs:
        entry = first or second
        if entry["section"] != section:
            continue
        if first is None or second is None:
            found.append((None, section, UNEXPLAINED, f"path differs at {entry.get('pin') or entry.get('label')}"))
            continue
        if changed_value(first["delay"], second["delay"], DELAY_STEP):
            effect = slack_effect(check, section, second["delay"] - first["delay"])
            if first["kind"] == "item":
                found.append((effect, section, item_cause(first["label"]), first["label"]))
            else:
                cause, detail = stage_cause(first, second, previous, classifier)
                if section != "data":
                    cause, detail = CLOCK, f"{detail} ({cause})"
                found.append((effect, section, cause, detail))
        if first["kind"] == "stage":
            previous = (first, second)
    return found


def item_cause(label):
    if label.startswith("library"):
        return SLEW
    if "reconvergence" in label:
        return CLOCK
    return UNEXPLAINED


def stage_cause(first, second, previous, classifier):
    """A driver's delay follows its load, then its input slew; a wire's delay follows its net, then the driver's slew."""
    upstream, upstream_after = previous
    slew_moved = upstream is not None and changed_value(upstream["slew"], upstream_after["slew"], DELAY_STEP)
    slew = f"{upstream['slew']:.4f} -> {upstream_after['slew']:.4f} ps" if slew_moved else ""
    if first["cap"] is not None:
        name, cap_before, cap_after = first["net"], first["cap"], second["cap"]
        where = f"{name} load {cap_before:.4f} -> {cap_after:.4f} fF"
    else:
        name = first["net"]
        cap_before = upstream["cap"] if upstream else None
        cap_after = upstream_after["cap"] if upstream_after else None
        where = f"{name} wire to {first['pin']}"
    found = classifier.net(name, cap_before, cap_after)
    load_moved = changed_value(cap_before, cap_after, CAP_STEP)
    if found and (load_moved or not slew_moved):
        cause, note = found
        extra = f", input slew also {slew}" if slew_moved else ""
        return cause, f"{where}{', ' + note if note else ''}{extra}"
    if slew_moved:
        return SLEW, f"{first['pin']} input slew {slew}"
    return UNEXPLAINED, f"{first['pin']} delay moved with no load or slew change"


def merge(found):
    merged = {}
    for effect, section, cause, detail in found:
        key = (section, cause, detail)
        if key in merged and None not in (effect, merged[key]):
            merged[key] += effect
        else:
            merged.setdefault(key, effect)
    return [(effect, section, cause, detail) for (section, cause, detail), effect in merged.items()]


def show_path(before, after, base, eco, classifier, out):
    delta = after["slack"] - before["slack"]
    explained, causes = explain(before, after, base, eco, classifier)
    print(f"  {before['check']:5s} {before['start']} -> {before['end']}", file=out)
    print(f"        slack {before['slack']:.4f} -> {after['slack']:.4f} ps ({delta:+.4f})", file=out)
    print(f"        {'section':13s} {'pin or item':52s} {'cell':24s} {'delay':>19s} {'slew':>19s} "
          f"{'load fF':>17s}  changed", file=out)
    for first, second in align(before, after):
        entry = first or second
        label = entry.get("pin") or entry.get("label")

        def pair(key, width):
            values = [record[key] if record and record.get(key) is not None else None for record in (first, second)]
            return " ".join(f"{value:{width}.4f}" if value is not None else " " * width for value in values)

        marks = []
        if first is None or second is None:
            marks.append("only " + ("ECO" if first is None else "base"))
        else:
            if changed_value(first["delay"], second["delay"], DELAY_STEP):
                marks.append("delay")
            if changed_value(first.get("cap"), second.get("cap"), CAP_STEP):
                marks.append("load")
        cell = entry.get("cell", "")
        print(f"        {entry['section']:13s} {label:52s} {cell:24s} {pair('delay', 9)} {pair('slew', 9)} "
              f"{pair('cap', 8)}  {'*' + ','.join(marks) if marks else ''}", file=out)
    print("        causes:", file=out)
    for effect, section, cause, detail in sorted(causes, key=lambda cause: -abs(cause[0] or 0.0)):
        shown = f"{effect:+8.4f}" if effect is not None else "       ?"
        print(f"          {shown} ps  {section:13s} {cause}: {detail}", file=out)
    residual = delta - explained
    if abs(residual) >= DELAY_STEP:
        print(f"          {residual:+8.4f} ps  unexplained: the sections do not add up to the slack change", file=out)
    return causes


def compare(base, eco, changed, spef, count, out):
    run = f"{base['run']['mode']} {base['run']['corner']}"
    print(f"RUN {run}", file=out)
    print(f"  base {base['run']['def']}", file=out)
    print(f"  ECO  {eco['run']['def']}", file=out)
    print(file=out)
    print(f"  {'clock':8s} {'layout':6s} {'mean ps':>10s} {'early ps':>10s} {'late ps':>10s}  reference pin", file=out)
    for clock in ("core_clk", "hclk"):
        for name, dump in (("base", base), ("ECO", eco)):
            record = dump["clocks"][clock]
            print(f"  {clock:8s} {name:6s} {record['mean']:10.4f} {record['early']:10.4f} {record['late']:10.4f}  "
                  f"{record['reference']}", file=out)
        first, second = base["clocks"][clock], eco["clocks"][clock]
        print(f"  {clock:8s} {'moved':6s} {second['mean'] - first['mean']:+10.4f} {second['early'] - first['early']:+10.4f} "
              f"{second['late'] - first['late']:+10.4f}  "
              f"{'same pin' if first['reference'] == second['reference'] else 'other pin'}", file=out)
    print(file=out)
    print(f"  registers nearest the mean: {'clock':8s} {'layout':6s} {'offset ps':>10s} {'early ps':>10s} {'late ps':>10s}  pin",
          file=out)
    for clock in ("core_clk", "hclk"):
        for name, dump in (("base", base), ("ECO", eco)):
            for record in dump["candidates"].get(clock, []):
                print(f"  {'':27s} {clock:8s} {name:6s} {record['offset']:+10.4f} {record['early']:10.4f} "
                      f"{record['late']:10.4f}  {record['pin']}", file=out)

    classifier = Classifier(changed, spef)
    before, after = by_key(base), by_key(eco)
    groups = sorted(set(path["group"] for path in list(before.values()) + list(after.values())))
    summary = []
    for group in groups:
        keys = [key for key in before if key in after and before[key]["group"] == group]
        lost = [key for key in before if key not in after and before[key]["group"] == group]
        gained = [key for key in after if key not in before and after[key]["group"] == group]
        if not keys and not lost and not gained:
            continue
        moves = sorted(keys, key=lambda key: -abs(after[key]["slack"] - before[key]["slack"]))
        print(file=out)
        print(f"GROUP {group}, {run}: {len(keys)} paths in both layouts, {len(lost)} only in base, {len(gained)} only in ECO",
              file=out)
        for key in lost + gained:
            side = before.get(key) or after.get(key)
            print(f"  only in {'base' if key in lost else 'ECO'}: {side['check']} {side['start']} -> {side['end']} "
                  f"slack {side['slack']:.4f}", file=out)
        for key in moves[:count]:
            show_path(before[key], after[key], base, eco, classifier, out)
        for check in ("setup", "hold"):
            checked = [key for key in moves if key[0] == check]
            if not checked:
                continue
            top = checked[0]
            worst_before = min(before[key]["slack"] for key in checked)
            worst_after = min(after[key]["slack"] for key in checked)
            explained, causes = explain(before[top], after[top], base, eco, classifier)
            shares = {cause: 0.0 for cause in CAUSES}
            for effect, _, cause, _ in causes:
                shares[cause] += effect or 0.0
            shares[UNEXPLAINED] += after[top]["slack"] - before[top]["slack"] - explained
            deltas = [after[key]["slack"] - before[key]["slack"] for key in checked]
            summary.append((group, check, len(checked), worst_before, worst_after, min(deltas), max(deltas),
                            after[top]["slack"] - before[top]["slack"], shares))

    print(file=out)
    print(f"SUMMARY {run}: worst slack of the group's paths, the range of their moves, and the causes of the largest move (ps)",
          file=out)
    heads = ["reference", "clock", "patch", "coupling", "slew", "unexpl."]
    print(f"  {'group':16s} {'check':5s} {'paths':>5s} {'worst base':>10s} {'worst ECO':>10s} {'least':>8s} {'most':>8s} "
          f"{'largest':>8s} " + " ".join(f"{head:>9s}" for head in heads), file=out)
    for group, check, paths, worst_before, worst_after, least, most, largest, shares in summary:
        print(f"  {group:16s} {check:5s} {paths:5d} {worst_before:10.4f} {worst_after:10.4f} {least:+8.4f} {most:+8.4f} "
              f"{largest:+8.4f} " + " ".join(f"{shares[cause]:+9.4f}" for cause in CAUSES), file=out)
    print(file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+", help="base and ECO dump of each run, in pairs")
    parser.add_argument("--changed-nets", required=True)
    parser.add_argument("--spef-details", help="the differing nets that spef_compare.py lists")
    parser.add_argument("--count", type=int, default=5)
    options = parser.parse_args()
    if len(options.dumps) % 2:
        parser.error("give the dumps in base and ECO pairs")

    try:
        try:
            changed = {line.strip() for line in open(options.changed_nets) if line.strip()}
        except OSError as error:
            raise TraceError(f"{options.changed_nets}: {error.strerror}")
        if not changed:
            raise TraceError(f"{options.changed_nets} names no net")
        spef = {}
        if options.spef_details:
            try:
                with open(options.spef_details) as stream:
                    reader = csv.DictReader(stream, delimiter="\t")
                    rows = list(reader)
            except OSError as error:
                raise TraceError(f"{options.spef_details}: {error.strerror}")
            if not {"net", "class", "delta_ff", "changed_neighbours"} <= set(reader.fieldnames or ()):
                raise TraceError(f"{options.spef_details}: no net, class, delta_ff and changed_neighbours columns")
            for line_number, row in enumerate(rows, 2):
                if None in row or None in row.values():
                    raise TraceError(f"{options.spef_details}:{line_number}: can't read the row")
                to_number(row["delta_ff"], f"{options.spef_details}:{line_number}")
                spef[row["net"]] = row
        for base_path, eco_path in zip(options.dumps[0::2], options.dumps[1::2]):
            base, eco = read_dump(base_path), read_dump(eco_path)
            if (base["run"]["mode"], base["run"]["corner"]) != (eco["run"]["mode"], eco["run"]["corner"]):
                raise TraceError(f"{base_path} and {eco_path} are not the same mode and corner")
            compare(base, eco, changed, spef, options.count, sys.stdout)
    except TraceError as error:
        print(f"port_trace: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
