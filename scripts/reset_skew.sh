#!/usr/bin/env bash
# ============================================================================
# reset_skew.sh : reset sweep with the partitions' core reset late
# ============================================================================
# Usage: reset_skew.sh OUT_DIR [TREE]
# TREE holds the rtl/ and models/ under test, this tree by default.
# RESET_SKEW_NS and RESET_SKEW_SEEDS list the delays and the seeds; a delay
# of 0 runs the sweep with no force.
set -euo pipefail

out_dir=$1
tree=${2:-.}
skews=${RESET_SKEW_NS:-0 0.60 1.10 1.17}
seeds=${RESET_SKEW_SEEDS:-1 2 3 4 5 6 7 8}
period_ns=1.176
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$root/build/scansim/cells.v
cd "$root"
mkdir -p "$out_dir" "$(dirname "$cells")"
start=$(date +%s)

for tool in verilator python3 yosys; do
  command -v $tool > /dev/null || { echo "RESET SKEW FAIL: $tool not on PATH"; exit 1; }
done
if [ ! -s "$cells" ] || [ scripts/scan_sim/cell_models.py -nt "$cells" ]; then
  python3 scripts/scan_sim/cell_models.py "$cells"
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
read -r -a design <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/rob_top.json'))['files']))")"
read -r -a bench <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/rob_top.json'))['bench']['files']))")"
design=("${design[@]/#/$tree/}")
models=("$tree/models/fakeram_256x128.sv" "$tree/models/fakeregfile_128x64.sv")
for file in "${design[@]}" "${models[@]}" "${bench[@]}" tests/cases/reset_skew.sv; do
  [ -f "$file" ] || { echo "RESET SKEW FAIL: $file missing"; exit 1; }
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module rob_tb \
  --Mdir "$out_dir/obj" -o bench -j 4 --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -v "$cells" \
  "${models[@]}" "${design[@]}" "${bench[@]}" tests/cases/reset_skew.sv \
  > "$out_dir/build.log" 2>&1 || {
    grep '%Error' "$out_dir/build.log" | head -20
    echo "RESET SKEW FAIL: Verilator build failed"
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes on a last line of BENCH PASS with no BENCH FAIL before it or
# from the skew's own check after it
passed=0
failed=0
for skew in $skews; do
  for seed in $seeds; do
    log=$out_dir/skew_${skew}_seed_$seed.log
    status=0
    timeout 120 "$out_dir/obj/bench" +test=reset_sweep +seed=$seed +skew_ns=$skew \
      +period_ns=$period_ns > "$log" 2>&1 || status=$?
    if [ $status -eq 0 ] && ! grep -q "BENCH FAIL" "$log" && grep -q "^BENCH PASS" "$log"; then
      passed=$((passed + 1))
      echo "PASS skew $skew ns, seed $seed"
    else
      failed=$((failed + 1))
      first=$(grep -m 1 "BENCH FAIL" "$log" || echo "exit status $status, no verdict")
      echo "FAIL skew $skew ns, seed $seed: $first"
    fi
  done
done

echo "Runtime: $(( $(date +%s) - start )) s"
echo "reset-skew: $passed passed, $failed failed"
[ $failed -eq 0 ]
