#!/bin/sh
# usage: base_equivalence.sh NAME WORK RTL_FOLDER|COMMIT NETLIST STAGES PLATFORM THREADS
# RTL_EDIT=FILE:SED changes the copied RTL for a planted case. RTL_DEFINES,
# BANK_MACRO and LINE_MACRO choose the block (the eight-bank one when unset).
# The exit is 0 when equivalent, 1 when not and 2 without a verdict.
set -e
name=$1
work=$(realpath -m "$2")
source=$3
netlist=$4
stages=$5
platform=$6
threads=$7

fail() { echo "$name FAIL: $*"; exit 2; }

[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -d "$stages" ] || fail "synthesis stages $stages are missing"
rm -rf "$work" && mkdir -p "$work/in" "$work/design/rtl"

# RTL COPY
if [ -d "$source" ]; then
  cp "$source"/*.sv "$work/design/rtl/"
  origin=$source
elif git cat-file -e "$source^{commit}" 2>/dev/null; then
  git archive "$source" rtl | tar -x -C "$work/design"
  origin=$(echo "$source" | cut -c1-7)
else
  fail "$source is neither an RTL folder nor a commit of this history (a shallow clone?)"
fi
[ -f "$work/design/rtl/occ_pkg.sv" ] || fail "no occ_pkg.sv in $source"

if [ -n "$RTL_EDIT" ]; then
  sed -i -e "${RTL_EDIT#*:}" "$work/design/rtl/${RTL_EDIT%%:*}"
fi
files="$work/design/rtl/occ_pkg.sv $(ls "$work"/design/rtl/*.sv | grep -v '/occ_pkg.sv$' | sort)"

# REFERENCE
bank_macro=${BANK_MACRO:-fakeram_256x128}
line_macro=${LINE_MACRO:-fakeram_256x64}
defines=""
for define in ${RTL_DEFINES:-}; do defines="$defines -D $define"; done
gatesyn ref --top rhodolite_occ --threads "$threads" --remove-port scan_out $defines \
  --lib "$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$platform/lib/NLDM/$bank_macro.lib" --lib "$platform/lib/NLDM/$line_macro.lib" \
  -o "$work/in/ref.v" $files > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; fail "no reference from the RTL"; }

# CANDIDATE
# The scan outputs are not in the reference, so they become plain wires.
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\(\s*scan_out\s*,/(/; s/^(\s*)output\s+\[15:0\]\s+scan_out;/$1wire [15:0] scan_out;/m' "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

# JOB
libs=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs'$platform/lib/NLDM/asap7sc7p5t_$group', "
  done
done
libs="$libs'$platform/lib/NLDM/$bank_macro.lib', '$platform/lib/NLDM/$line_macro.lib'"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rhodolite_occ'
verilog_design2_top: 'rhodolite_occ'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'hclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# PROOF
# Only exit 0 is a pass and only exit 1 a shown difference. A budget that
# runs out ends as 2 and is neither.
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
took="$(($(date +%s) - start)) s"
verdict=$(grep -o 'Verdict: [A-Z-]*[A-Z]' run.log | tail -1)
against="$(basename "$netlist") against the RTL of $origin"
case $status in
  0) echo "$name PASS: equivalent, $against ($verdict, $took)" ;;
  1) echo "$name FAIL: not equivalent, $against ($verdict, $took)"; exit 1 ;;
  2) echo "$name FAIL: no verdict, $against ($verdict, $took)"; exit 2 ;;
  *) tail -5 run.log; echo "$name FAIL: the proof did not run (exit $status), $against"; exit 2 ;;
esac
