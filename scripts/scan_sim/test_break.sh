#!/usr/bin/env bash
# ============================================================================
# test_break.sh : scan simulation must fail on a broken chain
# ============================================================================
# Usage: test_break.sh GOOD_DATABASE OUT_DIR [TOP_DATABASE SCHEDULER_DATABASE]
# GOOD_DATABASE is a rob_slice database. With a rob_top database and the
# scheduler's, the top's chains are also restitched against their rules.
set -uo pipefail

good_db=$1
out_dir=$2
top_db=${3:-}
scheduler_db=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
mkdir -p "$out_dir"
status=0

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
SCAN_DB=$good_db SCAN_BROKEN_DB=$out_dir/broken.odb \
  openroad -exit -no_init -no_splash -threads 4 tests/cases/scan_break_chain.tcl \
  > "$out_dir/break.log" 2>&1
if [ ! -f "$out_dir/broken.odb" ]; then
  cat "$out_dir/break.log"
  echo "TEST FAIL: broken database not written"
  exit 1
fi
grep "^Opening SI" "$out_dir/break.log"

# ----------------------------------------------------------------------------
# Good database passes
# ----------------------------------------------------------------------------
echo "== good database"
if ! "$here/run.sh" rob_slice "$good_db" "$out_dir/good" > "$out_dir/good.log" 2>&1; then
  tail -20 "$out_dir/good.log"
  echo "TEST FAIL: the good database does not pass, so the test proves nothing"
  exit 1
fi
grep "^SCAN" "$out_dir/good.log"

# ----------------------------------------------------------------------------
# Broken database, own trace: the trace must find chain 2 open
# ----------------------------------------------------------------------------
echo "== broken database, own trace"
if "$here/run.sh" rob_slice "$out_dir/broken.odb" "$out_dir/own" > "$out_dir/own.log" 2>&1; then
  echo "TEST FAIL: run.sh passed the broken database"
  status=1
fi
grep -E "^Chain 2|^ +2 |^SCAN" "$out_dir/own.log"
if ! grep -q "^Chain 2: BROKEN" "$out_dir/own.log"; then
  echo "TEST FAIL: the trace did not report chain 2 broken"
  status=1
fi

# ----------------------------------------------------------------------------
# Broken database, lengths of the good trace: the shift must fail chain 2
# ----------------------------------------------------------------------------
echo "== broken database, lengths of the good trace"
if SCAN_EXPECT=$out_dir/good/chains.txt \
   "$here/run.sh" rob_slice "$out_dir/broken.odb" "$out_dir/shift" > "$out_dir/shift.log" 2>&1; then
  echo "TEST FAIL: run.sh passed the broken database"
  status=1
fi
grep -E "^SCAN MISMATCH chain 2|^chain  |^ +[0-9] |^SCAN" "$out_dir/shift.log"
failing=$(awk '$NF == "FAIL" && $1 ~ /^[0-9]+$/ {print $1}' "$out_dir/shift.log" | tr '\n' ' ')
if [ "$failing" != "2 " ]; then
  echo "TEST FAIL: the shift failed chains '$failing', expected chain 2 alone"
  status=1
fi

# ----------------------------------------------------------------------------
# rob_top: a chain with two clocks, and a top flop on a partition chain
# ----------------------------------------------------------------------------
if [ -n "$top_db" ]; then
  export SCAN_SLICE_DB=$good_db SCAN_SCHEDULER_DB=${scheduler_db:?scheduler database missing}
  echo "== rob_top, good database"
  if ! "$here/run.sh" rob_top "$top_db" "$out_dir/top_good" > "$out_dir/top_good.log" 2>&1; then
    tail -20 "$out_dir/top_good.log"
    echo "TEST FAIL: the good rob_top database does not pass, so the test proves nothing"
    exit 1
  fi
  grep "^SCAN" "$out_dir/top_good.log"

  for case in clock:8:"mixes clocks" partition:0:"holds 1 flops of this level beside partitions"; do
    IFS=: read -r name chain message <<< "$case"
    echo "== rob_top, $name case"
    SCAN_DB=$top_db SCAN_BROKEN_DB=$out_dir/top_$name.odb SCAN_CASE=$name \
      openroad -exit -no_init -no_splash -threads 4 tests/cases/scan_mix_chains.tcl \
      > "$out_dir/top_${name}_edit.log" 2>&1
    if [ ! -f "$out_dir/top_$name.odb" ]; then
      cat "$out_dir/top_${name}_edit.log"
      echo "TEST FAIL: $name database not written"
      status=1
      continue
    fi
    grep "^Moved" "$out_dir/top_${name}_edit.log"
    if "$here/run.sh" rob_top "$out_dir/top_$name.odb" "$out_dir/top_$name" > "$out_dir/top_$name.log" 2>&1; then
      echo "TEST FAIL: run.sh passed the $name database"
      status=1
    fi
    grep -E "^Chain|^SCAN" "$out_dir/top_$name.log"
    broken=$(grep "BROKEN" "$out_dir/top_$name.log")
    if [ "$(echo "$broken" | wc -l)" != 1 ] || ! echo "$broken" | grep -q "^Chain $chain: BROKEN.*$message"; then
      echo "TEST FAIL: the trace did not report chain $chain alone ($message)"
      status=1
    fi
  done
fi

if [ $status = 0 ]; then
  echo "TEST PASS: scan simulation failed on every broken input, as it must"
fi
exit $status
