#!/bin/sh
# Writes the equivalence job for the placed netlist against the RTL. eqcheck
# refuses symbolic links and inputs in its own folder, so the job runs in the
# real build folder with its inputs one level below.
set -e
work=$(realpath "$1")
netlist=$2
platform=$3
threads=$4
mkdir -p "$work/in"

# The scan outputs are not in the reference, so they leave the netlist copy
# too, as plain wires.
perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\(\s*scan_out\s*,/(/; s/^(\s*)output\s+\[15:0\]\s+scan_out;/$1wire [15:0] scan_out;/m' "$netlist" > "$work/in/net.v"

libs=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs'$platform/lib/NLDM/asap7sc7p5t_$group', "
  done
done
libs="$libs'$platform/lib/NLDM/$BANK_MACRO.lib', '$platform/lib/NLDM/$LINE_MACRO.lib'"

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
