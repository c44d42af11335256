#!/bin/bash
# Unchanged layout check
# Compare each pair of files, a released one and its copy, by sha1, and fail on any difference.
set -euo pipefail

if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "unchanged: FAIL, give pairs of a released file and its copy" >&2
  exit 1
fi

status=0
while [ $# -gt 0 ]; do
  released=$1 copy=$2
  shift 2
  for file in "$released" "$copy"; do
    if [ ! -f "$file" ]; then
      echo "unchanged: FAIL, $file is missing"
      exit 1
    fi
  done
  expected=$(sha1sum "$released" | cut -d' ' -f1)
  actual=$(sha1sum "$copy" | cut -d' ' -f1)
  if [ "$expected" = "$actual" ]; then
    echo "unchanged: $copy sha1 $actual, as $released"
  else
    echo "unchanged: MISS, $copy sha1 $actual differs from $released ($expected)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "unchanged: PASS"
else
  echo "unchanged: FAIL"
fi
exit $status
