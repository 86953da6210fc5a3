#!/usr/bin/env bash
# ============================================================================
# held_rows.sh : scratch bench build and one rate-load run
# ============================================================================
# Usage: scripts/held_rows.sh QUEUES_PER_SLICE BUILD_DIR TEST SEED
# The RTL, models and bench are copied to BUILD_DIR/tree with
# QUEUES_PER_SLICE set in the copy of rob_pkg, and built there with the
# ASAP7 cell models that cell_models.py writes to BUILD_DIR. A build
# whose copied sources have not changed is reused, so one BUILD_DIR must
# not serve two runs at once. HELD_ROWS_TIMEOUT bounds the run (600 s).
# HELD_ROW_FLOWS, where set, gives the held-row loads that many held flows
# (+held_row_flows, an even number from 4 to 32; 32 when unset).
# The run passes on BENCH PASS as its last verdict, no BENCH FAIL, and the
# test's own grants-per-cycle figure.
set -euo pipefail

if [ $# -ne 4 ]; then
  echo "usage: $0 QUEUES_PER_SLICE BUILD_DIR TEST SEED" >&2
  exit 2
fi
queues_per_slice=$1
build_dir=$2
test_name=$3
seed=$4
root=$(cd "$(dirname "$0")/.." && pwd)
[[ $queues_per_slice =~ ^[0-9]+$ ]] || { echo "HELD ROWS FAIL: QUEUES_PER_SLICE '$queues_per_slice' is not a number"; exit 1; }
[[ $seed =~ ^[0-9]+$ ]] || { echo "HELD ROWS FAIL: seed '$seed' is not a number"; exit 1; }

for tool in verilator python3 yosys; do
  command -v $tool > /dev/null || { echo "HELD ROWS FAIL: $tool not on PATH"; exit 1; }
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
cd "$root"
read -r -a design <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/rob_top.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/rob_top.json'))['bench']['files']))")"
models=(models/fakeram_256x128.sv models/fakeregfile_128x64.sv)
for file in "${design[@]}" "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "HELD ROWS FAIL: $file missing"; exit 1; }
done

mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)
stage=$build_dir/stage
rm -rf "$stage"
mkdir -p "$stage"
cp --parents "${design[@]}" "${models[@]}" "${bench[@]}" "$stage/"

package=$stage/rtl/rob_pkg.sv
pattern='^( *localparam int QUEUES_PER_SLICE *= *)[0-9]+;'
found=$(grep -cE "$pattern" "$package" || true)
if [ "$found" != 1 ]; then
  echo "HELD ROWS FAIL: $found QUEUES_PER_SLICE lines in rob_pkg.sv, not 1"
  exit 1
fi
sed -i -E "s/$pattern/\1$queues_per_slice;/" "$package"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
cells=$build_dir/cells.v
if [ ! -s "$cells" ] || [ scripts/scan_sim/cell_models.py -nt "$cells" ]; then
  python3 scripts/scan_sim/cell_models.py "$cells" > /dev/null || {
    echo "HELD ROWS FAIL: cell models not written"
    exit 1
  }
fi
cp "$cells" "$stage/cells.v"

tree=$build_dir/tree
binary=$build_dir/obj/bench
if [ -x "$binary" ] && [ -d "$tree" ] && diff -r -q "$stage" "$tree" > /dev/null; then
  echo "build: reused $binary"
  rm -rf "$stage"
else
  rm -rf "$tree" "$build_dir/obj"
  mv "$stage" "$tree"
  start=$(date +%s)
  (
    cd "$tree"
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module rob_tb \
      --Mdir "$build_dir/obj" -o bench -j 4 --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -v cells.v \
      "${models[@]}" "${design[@]}" "${bench[@]}"
  ) > "$build_dir/build.log" 2>&1 || {
    grep '%Error' "$build_dir/build.log" | head -20 || true
    echo "HELD ROWS FAIL: Verilator build failed, see $build_dir/build.log"
    exit 1
  }
  [ -x "$binary" ] || { echo "HELD ROWS FAIL: no bench binary after the build"; exit 1; }
  echo "build: $queues_per_slice queues per slice, $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
flows_arg=()
if [ -n "${HELD_ROW_FLOWS:-}" ]; then
  flows_arg=(+held_row_flows="$HELD_ROW_FLOWS")
fi
log=$build_dir/${test_name}_seed_$seed${HELD_ROW_FLOWS:+_flows_$HELD_ROW_FLOWS}.log
status=0
start=$(date +%s)
timeout "${HELD_ROWS_TIMEOUT:-600}" "$binary" +test="$test_name" +seed="$seed" "${flows_arg[@]}" > "$log" 2>&1 || status=$?
echo "run: $test_name, seed $seed, $queues_per_slice queues per slice,${HELD_ROW_FLOWS:+ $HELD_ROW_FLOWS held flows,} $(( $(date +%s) - start )) s, log $log"

grep -E "^BENCH FAIL cycle" "$log" | head -10 || true
grep -E "^FIGURE [a-z_]*(grants|egress_beats)_per_cycle |cells sent after their 8th cycle" "$log" || true
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
figure=$(grep -cE "^FIGURE ${test_name}_grants_per_cycle " "$log" || true)

if [ $status -ne 0 ]; then
  echo "HELD ROWS FAIL: bench exit status $status${verdict:+, $verdict}"
  exit 1
fi
if [ "$verdict" != "BENCH PASS" ] || grep -qE "^BENCH FAIL" "$log"; then
  echo "HELD ROWS FAIL: ${verdict:-no verdict}"
  exit 1
fi
if [ "$figure" = 0 ]; then
  echo "HELD ROWS FAIL: no ${test_name}_grants_per_cycle figure"
  exit 1
fi
echo "HELD ROWS PASS: $verdict"
