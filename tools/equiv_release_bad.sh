#!/bin/bash
# Release equivalence on a narrowed clock gate, which must fail
set -uo pipefail

work=$1
old_rtl=$2
new_rtl=$3

# narrow the sync gate of the code-group counter, so that a bad word in sync is missed
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/rtl"
cp -r "$new_rtl" "$work/rtl"
sed -i 's/ || (bad_words != 2'"'"'d0);/;/' "$work/rtl/jrx_lane_cgs.sv"
if cmp -s "$new_rtl/jrx_lane_cgs.sv" "$work/rtl/jrx_lane_cgs.sv"; then
  echo "equiv_release_bad: the gate was not narrowed"
  exit 1
fi
diff "$new_rtl/jrx_lane_cgs.sv" "$work/rtl/jrx_lane_cgs.sv"

# only a difference found between the releases passes
tools/equiv_release.sh jrx_lane_cgs "$work/jrx_lane_cgs" "$old_rtl" "$work/rtl" strict
code=$?
if grep -q ' release 1 ' "$work/jrx_lane_cgs/result.txt"; then
  echo "equiv_release_bad: the narrowed gate is found, as it must be"
  exit 0
fi
echo "equiv_release_bad: the narrowed gate is NOT found (exit $code)"
exit 1
