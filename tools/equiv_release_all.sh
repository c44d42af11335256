#!/bin/bash
# Equivalence of every changed module across two releases
set -uo pipefail

work=$1
old_rtl=$2
new_rtl=$3
only=${4:-}

# Each run is module:claim:holds. A module is proved when every run marked + passes all its
# checks, and the other runs are kept as a record. The strict claim pairs registers one to one.
# Gates that are exact only at the pins need free registers, settled or from reset, and the
# claim synth checks only the newer release's own netlist. The memory test's controller changes
# mode only under reset, so it runs from reset with the mode held at each value. The partition
# and the top run in the main mode alone. The aligner reads the next cycle's sync state and
# the start of ILAS from its neighbours, so it is proved only within the lane.
runs="
+jrx_lane_ilas:strict:
+jrx_lane_cgs:strict:
+jrx_lane_decode:strict:
jrx_lane_align:strict:
jrx_lane_align:settled:
jrx_lane_rx:strict:
jrx_lane_rx:settled:
+jrx_lane_rx:reset:
+jrx_deskew:strict:
jrx_decimator:strict:
jrx_decimator:settled:
+jrx_decimator:reset:
jrx_mbist:strict:
jrx_mbist:settled:
+jrx_mbist:reset:mode=0
+jrx_mbist:reset:mode=1
+jrx_sample_port:strict:
+jrx_buffer_reader:strict:
+jrx_buffer_writer:strict:
+jrx_link_control:strict:
jrx_top_regs:strict:
jrx_top_regs:settled:
+jrx_top_regs:reset:
jrx_link:strict:
jrx_link:reset:mbist_mode=0
+jrx_link:reset_chosen:mbist_mode=0
+jrx_link:synth:
jrx_top:strict:
+jrx_top:reset:mbist_mode=0
jrx_top:reset_chosen:mbist_mode=0
"

# A module name runs that module alone, and "none" only judges the runs kept
mkdir -p "$work"
summary=$work/summary.txt
[ -z "$only" ] && : > "$summary"
for run in $runs; do
  [ "$only" = none ] && break
  IFS=: read -r module claim holds <<< "${run#+}"
  if [ -n "$only" ] && [ "$module" != "$only" ]; then
    continue
  fi
  folder=$work/$module.$claim${holds:+.${holds//[=,]/_}}
  echo "equiv_release_all: $module, $claim ${holds}"
  legs="release synth"
  [ "$claim" = synth ] && legs=synth
  LEGS=$legs tools/equiv_release.sh "$module" "$folder" "$old_rtl" "$new_rtl" "$claim" "$holds" > "$folder.out" 2>&1
  code=$?
  grep -E '^equiv_release: .*exit' "$folder.out"
  if [ -f "$folder/result.txt" ]; then
    line=$(cat "$folder/result.txt")
  else
    line="$module $claim ${holds:--} no result, exit $code"
  fi
  grep -v "^$module $claim ${holds:--} " "$summary" > "$summary.new" 2>/dev/null
  echo "$line" >> "$summary.new"
  mv "$summary.new" "$summary"
done

# judge each module by its runs
echo "equiv_release_all: summary in $summary"
failed=0
within="jrx_lane_align:jrx_lane_rx"
pattern=$only
[ -z "$only" ] || [ "$only" = none ] && pattern=".*"
for module in $(printf '%s\n' $runs | tr -d + | cut -d: -f1 | uniq | grep -x "$pattern"); do
  judged=$module
  for pair in $within; do
    [ "${pair%%:*}" = "$module" ] && judged=${pair##*:}
  done
  proved=1
  for run in $(printf '%s\n' $runs | grep "^+$judged:"); do
    IFS=: read -r _ claim holds <<< "${run#+}"
    line=$(grep -E "^$judged $claim ${holds:--} " "$summary")
    echo "$line" | awk 'NF < 6 { exit 1 } { for (i = 5; i <= NF; i += 3) if ($i != 0) exit 1 }' || proved=0
  done
  if [ "$proved" = 1 ] && [ "$judged" = "$module" ]; then
    echo "equiv_release_all: $module proved"
  elif [ "$proved" = 1 ]; then
    echo "equiv_release_all: $module proved within $judged"
  else
    echo "equiv_release_all: $module NOT proved"
    failed=1
  fi
done
exit $failed
