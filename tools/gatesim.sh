#!/bin/bash
# Gate-level simulation of a netlist harness
# usage: gatesim.sh [--sdf SCOPE=FILE] TOP FILE_LIST LOG [+PLUSARG ...]
set -uo pipefail

sdf=""
if [ "${1:-}" = "--sdf" ]; then
  sdf=$2
  shift 2
fi
top=$1
files=$2
log=$3
shift 3

if [ -z "$sdf" ]; then
  # The kit's cell models run from x with their timing blocks off, in four states.
  ${SIM:-poppy} sim -f "$files" -nospecify --top "$top" --threads "${THREADS:-4}" "$@" > "$log" 2>&1
  status=$?
  echo "gatesim: $top exited with $status, log $log"
  exit $status
fi

# Take the typical delays of the SDF on every cell and wire. Every module runs at 1 ps, because the
# cell models' own 10 ps step rounds most wire delays away. Timing checks are off, because the SDF's
# conditioned checks of the SRAM find no match in its model, which then reports its own 1 ns hold limit
# at every access.
raw="${log%.log}_sim.log"
${SIM:-poppy} sim -f "$files" --top "$top" --threads "${THREADS:-4}" -sdf "typ:$sdf" \
  --timescale-override 1ns/1ps -notimingchecks "$@" > "$raw" 2>&1
status=$?

# keep the simulator's annotation report apart from the bench's lines
annotation="${log%.log}_sdf.log"
pattern='^(\[sdf\] |\[tchk\] |poppy: warning: .*\.sdf: )'
grep -E "$pattern" "$raw" > "$annotation"
grep -vE "$pattern" "$raw" > "$log"
rm -f "$raw"

# restate the annotation in the scripts' words
summary=$(grep -m1 '^\[sdf\] ' "$annotation")
number='([0-9]+)'
if [[ $summary =~ cells\ $number/$number\ matched ]]; then
  cells="${BASH_REMATCH[1]} of ${BASH_REMATCH[2]}"
fi
if [[ $summary =~ IOPATH\ $number\ \($number\ applied\) ]]; then
  paths="${BASH_REMATCH[2]} of ${BASH_REMATCH[1]}"
fi
if [[ $summary =~ INTERCONNECT/PORT\ $number\ \($number\ applied,\ $number\ unresolved\) ]]; then
  wires="${BASH_REMATCH[2]} of ${BASH_REMATCH[1]}"
fi
if [[ $summary =~ parse\ errors\ $number ]]; then
  errors=${BASH_REMATCH[1]}
fi
if [ -z "${cells:-}" ] || [ -z "${paths:-}" ] || [ -z "${wires:-}" ] || [ -z "${errors:-}" ]; then
  echo "gatesim: the simulator gave no readable annotation report, see $annotation" | tee -a "$log"
  [ $status -eq 0 ] && status=1
else
  echo "gatesim: sdf cells $cells, paths $paths, wires $wires, parse errors $errors" | tee -a "$log"
fi
echo "gatesim: $top exited with $status, log $log"
exit $status
