#!/usr/bin/env bash
# ============================================================================
# run.sh : trace, build and shift one level's scan chains
# ============================================================================
# Usage: run.sh LEVEL DATABASE OUT_DIR
# For rob_top, SCAN_SLICE_DB and SCAN_SCHEDULER_DB name the partitions'
# databases. SCAN_EXPECT may name a chains file from another trace, whose
# lengths the simulation then checks in place of this database's own.
set -euo pipefail

level=$1
database=$2
out_dir=$3
threads=${SCAN_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=$root/build/scansim/cells.v
openroad_cmd="openroad -exit -no_init -no_splash -threads $threads"
start=$(date +%s)

for tool in openroad yosys verilator python3; do
  command -v $tool > /dev/null || { echo "SCAN FAIL: $tool not on PATH"; exit 1; }
done
databases=("$database")
if [ "$level" = rob_top ]; then
  databases+=("${SCAN_SLICE_DB:?SCAN_SLICE_DB not set}" "${SCAN_SCHEDULER_DB:?SCAN_SCHEDULER_DB not set}")
fi
for file in "${databases[@]}"; do
  [ -f "$file" ] || { echo "SCAN FAIL: $file missing"; exit 1; }
done
mkdir -p "$out_dir" "$(dirname "$cells")"
cd "$root"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
if [ ! -s "$cells" ] || [ "$here/cell_models.py" -nt "$cells" ]; then
  python3 "$here/cell_models.py" "$cells"
fi

# ----------------------------------------------------------------------------
# Netlists and chain traces
# ----------------------------------------------------------------------------
trace() {
  local db=$1 dir=$2 partitions=$3
  mkdir -p "$dir"
  rm -f "$dir/chains.txt" "$dir/netlist.v"
  SCAN_DB=$db SCAN_OUT=$dir SCAN_PARTITIONS=$partitions \
    $openroad_cmd "$here/trace_chains.tcl" > "$dir/trace.log" 2>&1 || {
      tail -20 "$dir/trace.log"
      echo "SCAN FAIL: trace of $db did not finish"
      exit 1
    }
  grep -E "^Chain|^Scan flops" "$dir/trace.log"
}

sources=("$cells" models/fakeram_256x128.sv models/fakeregfile_128x64.sv)
defines=(+define+SCAN_DUT=$level)
partitions=""
if [ "$level" = rob_top ]; then
  echo "== rob_scheduler: $SCAN_SCHEDULER_DB"
  trace "$SCAN_SCHEDULER_DB" "$out_dir/rob_scheduler" ""
  echo "== rob_slice: $SCAN_SLICE_DB"
  trace "$SCAN_SLICE_DB" "$out_dir/rob_slice" ""
  partitions="rob_scheduler $out_dir/rob_scheduler/chains.txt rob_slice $out_dir/rob_slice/chains.txt"
  sources+=("$out_dir/rob_scheduler/netlist.v" "$out_dir/rob_slice/netlist.v")
  defines+=(+define+SCAN_RING)
fi
echo "== $level: $database"
trace "$database" "$out_dir" "$partitions"
sources+=("$out_dir/netlist.v")

traced_broken=0
if grep -q "broken" "$out_dir/chains.txt"; then
  traced_broken=1
  echo "Trace: broken chains in $database"
fi
off_chain=$(awk '/^off_chain/ {print $2}' "$out_dir/chains.txt")
chains=$(grep -c "^chain [0-9]" "$out_dir/chains.txt" || true)
expect=${SCAN_EXPECT:-$out_dir/chains.txt}
echo "Expected lengths from $expect, $chains chains"
defines+=(+define+SCAN_CHAINS=$chains)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
verilator --binary --timing -j "$threads" --top-module scan_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  "${defines[@]}" --Mdir "$out_dir/obj" -o scan_sim \
  "${sources[@]}" "$here/scan_tb.sv" > "$out_dir/verilate.log" 2>&1 || {
    grep -m 20 "%Error" "$out_dir/verilate.log" || tail -20 "$out_dir/verilate.log"
    echo "SCAN FAIL: Verilator build failed"
    exit 1
  }

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
plusargs=$(awk '/^chain [0-9]+ length/ {printf "+length%s=%s +invert%s=%s ", $2, $4, $2, $6}
                /^chain [0-9]+ broken/ {printf "+length%s=-1 ", $2}' "$expect")
"$out_dir/obj/scan_sim" $plusargs > "$out_dir/shift.log" 2>&1 || true
grep -v "^- " "$out_dir/shift.log"
echo "Runtime: $(( $(date +%s) - start )) s"

if ! grep -q "^SCAN PASS" "$out_dir/shift.log"; then
  echo "SCAN FAIL: $level"
  exit 1
fi
if [ "$traced_broken" = 1 ] || [ "$off_chain" != 0 ]; then
  echo "SCAN FAIL: $level trace (broken chains or $off_chain scan flops off every chain)"
  exit 1
fi
echo "SCAN PASS: $level"
