#!/usr/bin/env bash
# ============================================================================
# xcheck.sh : four-state check of rob_top in Icarus, RTL or gates
# ============================================================================
# Usage: xcheck.sh rtl|gate OUT_DIR [CASE_FILE]
# CASE_FILE is a module from tests/cases compiled as a second top. For gates,
# XCHECK_NETLISTS names the synthesized netlists of rob_top and its
# partitions.
set -euo pipefail

mode=$1
out_dir=$2
case_file=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=$root/build/scansim/cells.v
cd "$root"
mkdir -p "$out_dir" "$(dirname "$cells")"
start=$(date +%s)

for tool in iverilog vvp python3 yosys; do
  command -v $tool > /dev/null || { echo "XCHECK FAIL: $tool not on PATH"; exit 1; }
done
if [ ! -s "$cells" ] || [ "$here/cell_models.py" -nt "$cells" ]; then
  python3 "$here/cell_models.py" "$cells"
fi

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
case $mode in
  rtl)
    read -r -a design <<< "$(python3 -c "import json; print(' '.join(json.load(open('designs/rob_top.json'))['files']))")"
    ;;
  gate)
    read -r -a design <<< "${XCHECK_NETLISTS:?XCHECK_NETLISTS not set}"
    design=(rtl/rob_pkg.sv "${design[@]}")
    ;;
  *)
    echo "XCHECK FAIL: mode $mode is neither rtl nor gate"
    exit 1
    ;;
esac
for file in "${design[@]}" $case_file; do
  [ -f "$file" ] || { echo "XCHECK FAIL: $file missing"; exit 1; }
done

tops=(-s rob_xcheck_tb)
if [ -n "$case_file" ]; then
  tops+=(-s "$(basename "$case_file" .sv)")
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Icarus warns once per process on constant selects in always_comb and
# carries on with the wider sensitivity, so those lines are dropped.
iverilog -g2012 -o "$out_dir/xcheck.vvp" "${tops[@]}" "${design[@]}" \
  models/fakeram_256x128.sv models/fakeregfile_128x64.sv "$cells" \
  tb/rob_xcheck_tb.sv $case_file > "$out_dir/compile.log" 2>&1 || {
    grep -v "sorry: constant selects" "$out_dir/compile.log" | head -20
    echo "XCHECK FAIL: Icarus compile failed"
    exit 1
  }
grep -v "sorry: constant selects" "$out_dir/compile.log" | head -20 || true

vvp -n "$out_dir/xcheck.vvp" > "$out_dir/xcheck.log" 2>&1 || true
grep -v "finish called" "$out_dir/xcheck.log"
echo "Runtime ($mode${case_file:+, $(basename "$case_file")}): $(( $(date +%s) - start )) s"
grep -q "^XCHECK PASS" "$out_dir/xcheck.log"
