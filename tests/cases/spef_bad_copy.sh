#!/bin/sh
# A copy of the ECO layout's SPEF in which one untouched net's first resistor
# is half as large again; the parasitics comparison must fail on it.
set -e
base=$1
eco=$2
changed=$3
work=$4
base_def=$5
eco_def=$6
mkdir -p "$work"
python3 - "$eco" "$changed" "$work/bad.spef" <<'PYTHON'
import re, sys
eco, changed_path, out = sys.argv[1:4]
changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
text = open(eco).read()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*PORTS")] if "*PORTS" in text else text, re.M))
for match in re.finditer(r"^\*D_NET \*(\d+) ", text, re.M):
    if names.get(match.group(1), "").replace("\\", "") not in changed:
        start = text.index("*RES\n", match.end())
        line_end = text.index("\n", start + 5)
        words = text[start + 5:line_end].split()
        words[3] = "%g" % (float(words[3]) * 1.5)
        open(out, "w").write(text[:start + 5] + " ".join(words) + text[line_end:])
        print(f"planted: {names[match.group(1)]} resistor {words[1]} {words[2]} at {words[3]} ohm")
        open(out + ".net", "w").write(names[match.group(1)])
        break
else:
    sys.exit("no untouched net found")
PYTHON
if python3 scripts/spef_compare.py "$base" "$work/bad.spef" "$changed" --base-def "$base_def" --eco-def "$eco_def" \
        --largest 100000 > "$work/compare.log" 2>&1; then
    echo "the parasitics comparison passed a changed resistor on an untouched net"
    exit 1
fi
sh scripts/expected.sh "$work/compare.log" "^SPEF COMPARE FAIL" 1

# planted net, its name quoted for grep -E
net=$(sed 's/[][\.*^$+?(){}|]/\\&/g' "$work/bad.spef.net")
sh scripts/expected.sh "$work/compare.log" "$net" 1
echo "CASE PASS: the parasitics comparison rejects a changed resistor on an untouched net"
