#!/bin/sh
# Proves the eight-bank netlist of this tree against the RTL of a released
# commit, exported from the history: $1 work folder, $2 commit, $3 netlist,
# $4 synthesis stages, $5 platform, $6 threads. BASE_EDIT (file:sed script)
# changes the exported RTL, for the planted case.
set -e
work=$(realpath "$1")
commit=$2
netlist=$3
stages=$4
platform=$5
threads=$6
rm -rf "$work" && mkdir -p "$work/in" "$work/base"

git cat-file -e "$commit^{commit}" 2>/dev/null || {
  echo "BASE EQUIVALENCE FAIL: commit $commit is missing from the history (a shallow clone?)"; exit 1; }
git archive "$commit" rtl | tar -x -C "$work/base"
if [ -n "$BASE_EDIT" ]; then
  sed -i -e "${BASE_EDIT#*:}" "$work/base/${BASE_EDIT%%:*}"
fi
files="$work/base/rtl/occ_pkg.sv $(ls "$work"/base/rtl/*.sv | grep -v '/occ_pkg.sv$' | sort)"

gatesyn ref --top rhodolite_occ --threads "$threads" --remove-port scan_out \
  --lib "$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
  --lib "$platform/lib/NLDM/fakeram_256x128.lib" --lib "$platform/lib/NLDM/fakeram_256x64.lib" \
  -o "$work/in/ref.v" $files > "$work/reference.log" 2>&1 || { tail -5 "$work/reference.log"; exit 1; }

perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\(\s*scan_out\s*,/(/; s/^(\s*)output\s+\[15:0\]\s+scan_out;/$1wire [15:0] scan_out;/m' "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libs=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs'$platform/lib/NLDM/asap7sc7p5t_$group', "
  done
done
libs="$libs'$platform/lib/NLDM/fakeram_256x128.lib', '$platform/lib/NLDM/fakeram_256x64.lib'"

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

cd "$work"
if eqcheck --config job.yaml > run.log 2>&1; then
  echo "BASE EQUIVALENCE PASS: $(grep -o 'Verdict: [A-Z]*' run.log | tail -1) against the RTL of $(echo $commit | cut -c1-7)"
else
  echo "BASE EQUIVALENCE FAIL: $(grep -o 'Verdict: .*' run.log | tail -1)"; exit 1
fi
