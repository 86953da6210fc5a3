#!/bin/sh
# ============================================================================
# run_one.sh : one measurement into its report, never a silent pass
# ============================================================================
# Usage: run_one.sh REPORT COMMAND [ARGUMENT ...]
# A run that exits in error with no FAIL line of its own gets one, and so
# does a run that gives no PASS line at all.

report=$1
shift
mkdir -p "$(dirname "$report")"
name=$(basename "$report" .txt)

"$@" > "$report" 2>&1
status=$?

if [ $status -ne 0 ] && ! grep -q '^FAIL' "$report"; then
  echo "FAIL $name: exited with status $status" >> "$report"
fi
if grep -q '^FAIL' "$report"; then
  status=1
elif ! grep -q '^PASS' "$report"; then
  echo "FAIL $name: no result" >> "$report"
  status=1
fi

grep '^\(PASS\|FAIL\)' "$report"
exit $status
