#!/bin/sh
set -u

verifier=$1
log=$verifier.log

start=$(date +%s)
"$verifier" > "$log"
status=$?
seconds=$(( $(date +%s) - start ))

grep -A 3 'State Space Explored' "$log" | grep 'states'
echo "$(basename "$verifier"): $seconds s"
if [ $status -ne 0 ] || ! grep -q 'No error found' "$log"; then
  grep -A 2 'error trace for' "$log"
  echo "$(basename "$verifier"): FAILED, see $log"
  exit 1
fi
echo "$(basename "$verifier"): PASSED"
