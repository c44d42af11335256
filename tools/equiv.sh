#!/bin/bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

top=$1
work=$2
netlist=$3
stages=$4
clocks=$5
resets=$6
rtl=$7

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "equiv: reference of $top"
libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done
$SYNTH ref --threads "${THREADS:-4}" --top "$top" "${libs[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $rtl

# The reference reads an x where an index passes the end of a word (findings x), so the job
# takes such a value as free.

# take the scan outputs off a copy of the netlist
echo "equiv: netlist $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + sep + body)
PY
cp -r "$stages" "$work/in/stages"

quoted=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
reset_map=$(for reset in $resets; do printf "%s: 0, " "$reset"; done)
lib_list=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${quoted%, }]
reset: {${reset_map%, }}
reset_cycles: 8
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

echo "equiv: $EQCHECK --config $work/job.yaml"
cd "$work"
$EQCHECK --config job.yaml
