#!/bin/bash
# Equivalence of one module across two releases
set -uo pipefail

module=$1
work=$2
old_rtl=$3
new_rtl=$4
claim=${5:-strict}
holds=${6:-}

# clocks and resets of each module
boxes=""
synth_claim=strict
case $module in
  jrx_buffer_writer)
    clocks="clk link_clk_gated[0] link_clk_gated[1] link_clk_gated[2] link_clk_gated[3]"
    resets="rst_n write_rst_n" ;;
  jrx_link_control)
    clocks="clk link_clk_gated[0] link_clk_gated[1] link_clk_gated[2] link_clk_gated[3]"
    resets="rst_n" ;;
  jrx_top_regs)
    clocks="ring_clk link_clk"
    resets="ring_rst_n link_rst_n" ;;
  jrx_link)
    clocks="link_clk ring_clk"
    resets="link_rst_n ring_rst_n"
    synth_claim=replace ;;
  jrx_top)
    clocks="link_clk emu_clk ring_clk"
    resets="link_rst_n emu_rst_n ring_rst_n"
    boxes="jrx_link"
    synth_claim=replace ;;
  *)
    clocks="clk"
    resets="rst_n" ;;
esac

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/*.json "$work"/*.log "$work"/*.vcd
mkdir -p "$work/in"
old_files=$(ls "$old_rtl"/*.sv)
new_files=$(ls "$new_rtl"/*.sv)
libs=()
for lib in $SLOW_LIBS; do
  libs+=(--lib "$lib")
done
box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done

# write both references
echo "equiv_release: $module, references of both releases"
$SYNTH ref --threads "${THREADS:-4}" --top "$module" "${libs[@]}" "${box_args[@]}" \
  --findings "$work/in/old_findings.txt" -o "$work/in/old.v" $old_files > "$work/ref_old.log" 2>&1 || {
  echo "equiv_release: $module, reference of the older release failed"; exit 5; }
$SYNTH ref --threads "${THREADS:-4}" --top "$module" "${libs[@]}" "${box_args[@]}" \
  -o "$work/in/new_ports.v" $new_files > "$work/ref_new_ports.log" 2>&1 || {
  echo "equiv_release: $module, reference of the newer release failed"; exit 5; }

# list the ports that only the newer release has
read -r added dropped < <(python3 - "$work/in/old.v" "$work/in/new_ports.v" "$module" <<'PY'
import re, sys
def ports(path, top):
    text = open(path).read()
    body = text[text.index(f"module {top}("):]
    body = body[:body.index("endmodule")]
    return {kind: re.findall(rf"^\s*{kind}\s+(?:\[[^\]]+\]\s*)?(\w+);", body, re.M) for kind in ("input", "output")}
old, new = ports(sys.argv[1], sys.argv[3]), ports(sys.argv[2], sys.argv[3])
added = [p for p in new["input"] if p not in old["input"]]
dropped = [p for p in new["output"] if p not in old["output"]]
missing = [p for p in old["input"] + old["output"] if p not in new["input"] + new["output"]]
if missing:
    sys.exit(f"ports of the older release missing in the newer: {missing}")
print(",".join(added) or "-", ",".join(dropped) or "-")
PY
) || { echo "equiv_release: $module, port lists unreadable"; exit 5; }
added=${added//-/}
dropped=${dropped//-/}
echo "equiv_release: $module, new inputs [${added//,/ }], new outputs left out [${dropped//,/ }]"

# give the older reference the new inputs, read by nothing
python3 - "$work/in/old.v" "$work/in/golden.v" "$module" "$added" <<'PY'
import sys
source, target, top, added = sys.argv[1:]
text = open(source).read()
for name in filter(None, added.split(",")):
    head = f"module {top}("
    text = text.replace(head, f"{head}{name}, ", 1)
    start = text.index(head)
    end = text.index(";\n", start) + 2
    text = text[:end] + f"  input {name};\n  wire {name};\n" + text[end:]
open(target, "w").write(text)
PY
cp "$work/in/old.v.boxes" "$work/in/golden.v.boxes"

remove=()
for port in ${dropped//,/ }; do
  remove+=(--remove-port "$port")
done
$SYNTH ref --threads "${THREADS:-4}" --top "$module" "${libs[@]}" "${box_args[@]}" "${remove[@]}" \
  --findings "$work/in/new_findings.txt" -o "$work/in/new.v" $new_files > "$work/ref_new.log" 2>&1 || {
  echo "equiv_release: $module, reference of the newer release failed"; exit 5; }

# synthesize the newer release
echo "equiv_release: $module, netlist of the newer release"
TOP=$module OUT=$work/in RTL_FILES="$new_files" BOXES="$boxes" DROP_OUTPUTS="${dropped//,/ }" \
  THREADS=${THREADS:-4} $SYNTH tools/equiv_release.tcl > "$work/synth.log" 2>&1 || {
  echo "equiv_release: $module, synthesis failed"; exit 5; }
gates=$(grep -c 'sg13g2_slgcp_1 ' "$work/in/net.v")
echo "equiv_release: $module, $gates clock gates in the netlist"

# hold the test inputs at zero, and any input named in holds (mode=0)
constants=""
for name in test_enable scan_en; do
  if grep -qE "^\s*input\s+$name;" "$work/in/net.v"; then
    constants+="$name: 0, "
  fi
done
for hold in ${holds//,/ }; do
  constants+="${hold%%=*}: ${hold##*=}, "
done

quoted=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
lib_list=$(for lib in $SLOW_LIBS; do printf "'%s', " "$lib"; done)
reset_map=$(for reset in $resets; do printf "%s: 0, " "$reset"; done)

# The kit has no flip-flop that sets without scan, so a register that resets to one holds
# its complement in the netlist (polarity: either, which asks for controls: plain).
# The gates' enables hold the asynchronous reset (!rst_n), which the pulse rule refuses, so
# control_rule is off. Glitches on the gated clocks are then left to the latch of the cell.
case $claim in
  strict) claim_keys="mode: strict
registers: paired
polarity: either
controls: plain" ;;
  settled) claim_keys="mode: settled
registers: free" ;;
  reset) claim_keys="mode: reset
registers: free
reset: {${reset_map%, }}
reset_cycles: 8" ;;
  reset_chosen) claim_keys="mode: reset
registers: free
reset: {${reset_map%, }}
reset_cycles: 8
unset_registers: chosen_after_reset" ;;
  synth) claim_keys="" ;;
  *) echo "equiv_release: unknown claim $claim"; exit 4 ;;
esac

# The ring node's clear at either level comes through logic, which the complement rule
# refuses, so both levels check their own synthesis one way from reset, as the placed check does.
if [ "$synth_claim" = strict ]; then
  synth_keys="mode: strict
registers: paired
polarity: either
controls: plain"
else
  synth_keys="mode: replace
reset: {${reset_map%, }}
reset_cycles: 8"
fi

# The older release against the newer netlist, each clock gate read as its registers' enable
cat > "$work/release.yaml" <<YAML
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/net.v', 'in/golden.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
$claim_keys
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [${quoted%, }]
control_rule: off
constants: {${constants%, }}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${BUDGET:-900}
report_json: 'release.json'
log_file: 'release.log'
trace_vcd: 'release.vcd'
YAML

# the newer release's RTL against its own netlist, gates as cells
cat > "$work/synth.yaml" <<YAML
input_paths:
  - ['in/new.v', 'in/new.v.boxes']
  - ['in/net.v', 'in/new.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
$synth_keys
golden_x: free
coarse_cells: true
clock: [${quoted%, }]
control_rule: off
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${BUDGET:-900}
report_json: 'synth.json'
log_file: 'synth_check.log'
trace_vcd: 'synth.vcd'
YAML

cd "$work"
verdicts=()
codes=()
for job in ${LEGS:-release synth}; do
  echo "equiv_release: $module, $EQCHECK --config $work/$job.yaml"
  start=$(date +%s)
  $EQCHECK --config $job.yaml > $job.out 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -m1 -o 'Verdict: .*' $job.out || echo "Verdict: none (exit $code)")
  echo "equiv_release: $module, $job: exit $code in ${seconds} s"
  echo "  $verdict"
  codes+=("$code")
  verdicts+=("$job $code ${seconds}s")
done
printf '%s\n' "$module $claim ${holds:--} ${verdicts[*]}" > result.txt

# only passes of every check pass
for code in "${codes[@]}"; do
  [ "$code" != 0 ] && exit "$code"
done
exit 0
