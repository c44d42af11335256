#!/bin/bash
# Gate-level simulation of a netlist harness
# usage: gatesim.sh TOP FILE_LIST LOG [+PLUSARG ...]
set -uo pipefail

top=$1
files=$2
log=$3
shift 3

# The kit's cell models run from x with their timing blocks off, in four states.
${SIM:-poppy} sim -f "$files" -nospecify --top "$top" --threads "${THREADS:-4}" "$@" > "$log" 2>&1
status=$?
echo "gatesim: $top exited with $status, log $log"
exit $status
