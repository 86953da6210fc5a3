#!/bin/sh
# ============================================================================
# expect_fail.sh : a measurement on a bad input must fail where told
# ============================================================================
# Usage: expect_fail.sh REPORT PATTERN [PATTERN ...] -- COMMAND [ARGUMENT ...]
# Each PATTERN (grep basic expression) must match a FAIL line of the report,
# and the run must exit in error.

report=$1
shift
patterns=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  patterns="$patterns
$1"
  shift
done
shift
name=$(basename "$report" .txt)

"$(dirname "$0")/run_one.sh" "$report" "$@" > /dev/null
status=$?

missed=0
if [ $status -eq 0 ]; then
  echo "MISS $name: exited with status 0"
  missed=1
fi
echo "$patterns" | while read -r pattern; do
  [ -z "$pattern" ] && continue
  if grep "^FAIL" "$report" | grep -q "$pattern"; then
    echo "     $name: $(grep "^FAIL" "$report" | grep "$pattern" | head -1)"
  else
    echo "MISS $name: no FAIL line matches '$pattern'"
    exit 1
  fi
done || missed=1

if [ $missed -ne 0 ]; then
  echo "MISS $name: see $report"
  exit 1
fi
echo "ok   $name: failed as it must"
