#!/bin/bash
# Integration checks of one landing
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# run one check and count it
check() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED"
  fi
}

check "function jrx_top" make ci-function-top
check "function jrx_link" make ci-function-link
check "flow jrx_link to placement, timing, floorplan and equivalence" make ci-link
check "early sign-off jrx_link" make ci-early-link
check "early sign-off jrx_top" make ci-early-top

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
