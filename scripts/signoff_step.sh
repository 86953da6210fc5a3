#!/usr/bin/env bash
# ============================================================================
# signoff_step.sh : one step of 'make signoff'
# ============================================================================
# Usage: scripts/signoff_step.sh LOG NAME COMMAND...
#
# Runs COMMAND with its output in build/signoff/steps/NAME.log, and appends
# "PASS NAME", or "FAIL NAME" with the exit status, and the step's minutes
# to LOG. A step that exits 0 but whose last sign-off verdict is SIGNOFF
# OPEN (every failure on the pending list, exit 0) is written "OPEN NAME":
# run signoff-2 wrote PASS for the slice's B0, which sign-off left open.
# It always exits 0, so that every later step runs on whatever this one
# gave; 'make signoff' fails at its end if any line reads FAIL or OPEN.
set -uo pipefail
log=$1 name=$2
shift 2
mkdir -p build/signoff/steps
start=$(date +%s)
echo "signoff: $name started $(date -u +%H:%M:%S)"
"$@" > "build/signoff/steps/$name.log" 2>&1
status=$?
minutes=$(( ($(date +%s) - start) / 60 ))
verdict=$(grep -o '^SIGNOFF [A-Z]*' "build/signoff/steps/$name.log" | tail -n 1)
if [[ $status == 0 && $verdict == "SIGNOFF OPEN" ]]; then
  line="OPEN $name ($minutes min)"
elif [[ $status == 0 ]]; then
  line="PASS $name ($minutes min)"
else
  line="FAIL $name (exit $status, $minutes min)"
fi
echo "$line" >> "$log"
echo "signoff: $line, $(date -u +%H:%M:%S)"
exit 0
