#!/bin/bash
# usage: equivalence.sh FOLDER TOP NETLIST STAGES "LIBERTY FILES" "RTL FILES"
# proves NETLIST equal to the RTL in functional mode, with scan shift held off and the scan outputs left out
set -euo pipefail
folder=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
libs=$5
rtl=$6

rm -rf "$folder"
mkdir -p "$folder/in"
gatesyn ref --top "$top" $(for lib in $libs; do echo --lib "$lib"; done) --remove-port scan_out \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" $rtl > "$folder/ref.log" 2>&1
python3 "$(dirname "$0")/drop_port.py" "$netlist" "$top" scan_out "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIVALENCE_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$folder"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
