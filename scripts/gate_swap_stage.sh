#!/usr/bin/env bash
# ============================================================================
# gate_swap_stage.sh : clock-gate enables and slew misses, after the ECO
# ============================================================================
# Usage: scripts/gate_swap_stage.sh LEVEL   (from the project root)
#
# repair_timing, in the route stage and in the ECO stage, leaves clock-gate
# enable pins out of its endpoints (flow/eco/gate_swap.tcl). This stage
# reads the ECO stage's final database and its extraction, gives the LVT
# and RVT data cells on the worst paths to gate enables below
# GATE_SWAP_MARGIN ps the SLVT master of the same footprint
# (flow/eco/gate_swap.tcl). A swap moves no cell and no wire. Slew misses
# that the ECO's repairs left on the extracted wires then get an SLVT
# driver, or else a buffer at the driver with only the changed cells' nets
# routed again (slew_fix in the same file). The final report and GDS are
# written through ORFS in the flow variant 'swap'. The
# results replace base's 6_final.*; the ECO stage's own are kept as
# 6_final_eco.*. With no enable below the margin and no slew miss, the
# ECO's results stand unchanged.
#
# The ECO stage's stamp (.eco_stamp) holds the digest of the 6_final.odb
# that the ECO wrote, by which it tells an ECO's results from a route
# stage's. This stage writes the digest of its own 6_final.odb there, so
# that the ECO stage takes the swapped database as an ECO's result (and
# reads the route stage's extraction from 6_final_pre_eco.spef when it
# runs again). Its own stamp (.swap_stamp) holds the ECO's digest, its
# inputs' key and its output's digest. The stage reruns when the ECO's
# results or this stage's scripts and settings change.
set -euo pipefail
{

level=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-8}
work=build/flow/$level
base=$work/results/asap7/$level/base
swap=$work/results/asap7/$level/swap
reports=$work/reports/asap7/$level/swap
logs=$work/logs/asap7/$level/swap

# Setup in hand at the gate enables, as the ECO's setup repair keeps at
# registers (ECO_SETUP_MARGIN), and the hold that a swapped cell's pins
# must keep, as the ECO's hold round keeps (ECO_TOUCHUP_MARGIN)
export GATE_SWAP_MARGIN=${GATE_SWAP_MARGIN:-5}
export GATE_SWAP_HOLD_MARGIN=${GATE_SWAP_HOLD_MARGIN:-3}
# Slew misses that the ECO's repairs left (flow/eco/gate_swap.tcl,
# slew_fix) get this buffer at their driver; their route stops after 20
# passes, as the ECO's hold round does
export GATE_SWAP_SLEW_BUFFER=${GATE_SWAP_SLEW_BUFFER:-BUFx4_ASAP7_75t_SL}
export GATE_SWAP_DROUTE_END_ITER=${GATE_SWAP_DROUTE_END_ITER:-20}
# Clock-path pins above 76 ps, 4 ps under the SDC's 80 ps clock limit,
# which the timer does not check (flow/eco/gate_swap.tcl,
# clock_slew_fix): the driver goes to SLVT, or else a buffer goes halfway
# from the driver to the slow loads
export GATE_SWAP_CLOCK_SLEW=${GATE_SWAP_CLOCK_SLEW:-76}
export GATE_SWAP_CLOCK_SPLIT_AT=${GATE_SWAP_CLOCK_SPLIT_AT:-0.5}

sum() { sha256sum "$1" | cut -d' ' -f1; }

for file in "$base/.eco_stamp" "$base/6_final.odb"; do
  if [[ ! -f $file ]]; then
    echo "gate_swap_stage: $file missing; run the ECO stage first" >&2
    exit 1
  fi
done
{ read -r _; read -r eco_out; } < "$base/.eco_stamp"

key=$( { sha256sum flow/eco/gate_swap.tcl flow/eco/eco_setup.tcl flow/eco/b0_route.tcl scripts/gate_swap_stage.sh | cut -d' ' -f1
         echo "$GATE_SWAP_MARGIN $GATE_SWAP_HOLD_MARGIN $GATE_SWAP_SLEW_BUFFER $GATE_SWAP_DROUTE_END_ITER $cores $GATE_SWAP_CLOCK_SLEW $GATE_SWAP_CLOCK_SPLIT_AT"; } | sha256sum | cut -d' ' -f1)
stamp_in=""; stamp_key=""; stamp_out=""
if [[ -f $base/.swap_stamp ]]; then
  { read -r stamp_in; read -r stamp_key; read -r stamp_out; } < "$base/.swap_stamp" || true
fi
final_sum=$(sum "$base/6_final.odb")

# Where the ECO's own results stand
if [[ -n $stamp_out && $final_sum == "$stamp_out" && $eco_out == "$stamp_out" ]]; then
  # This stage's results are in place
  if [[ $stamp_key == "$key" ]]; then
    echo "gate_swap_stage: $level inputs unchanged"
    exit 0
  fi
  if [[ ! -f $base/6_final_eco.odb || $(sum "$base/6_final_eco.odb") != "$stamp_in" ]]; then
    echo "gate_swap_stage: the ECO's results (6_final_eco.*) are missing or changed; run the ECO stage again" >&2
    exit 1
  fi
elif [[ $final_sum == "$eco_out" ]]; then
  # New results of the ECO stage
  for ext in odb gds v def spef sdc; do
    cp "$base/6_final.$ext" "$base/6_final_eco.$ext"
  done
  cp "$base/6_1_merged.gds" "$base/6_1_merged_eco.gds"
else
  echo "gate_swap_stage: $base/6_final.odb is neither the ECO stage's nor this stage's" >&2
  exit 1
fi
eco_in=$(sum "$base/6_final_eco.odb")

rm -rf "$swap" "$reports" "$logs"
mkdir -p "$swap" "$reports" "$logs"
cp flow/eco/eco_setup.tcl flow/eco/gate_swap.tcl flow/eco/b0_route.tcl "$reports/"
cat > "$reports/run_gate_swap.tcl" <<'TCL'
source [file join [file dirname [info script]] b0_route.tcl]
source [file join [file dirname [info script]] eco_setup.tcl]
source [file join [file dirname [info script]] gate_swap.tcl]
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
port_delays_as_signoff
report_state "Before the swap"
set swapped [gate_swap $::env(GATE_SWAP_MARGIN) $::env(GATE_SWAP_HOLD_MARGIN)]
report_state "After the swap"
utl::info FLW 905 "gate_swap: $swapped cells to SLVT"
set before_clock [cell_places]

# Clock-path slew: driver swaps, which move no wire
set clock_left [clock_slew_fix $::env(GATE_SWAP_CLOCK_SLEW) $::env(GATE_SWAP_HOLD_MARGIN)]
set clock_drivers [llength [changed_since $before_clock]]
report_state "After the clock drivers' swap"
utl::info FLW 924 "clock_slew_fix: $clock_drivers clock drivers to SLVT, [llength $clock_left] clock nets still above $::env(GATE_SWAP_CLOCK_SLEW) ps"

# Slew misses on the extracted wires: driver swaps, else a buffer at the
# driver, and clock nets that their driver's swap left slow: a buffer
# ahead of the slow loads. The buffers are placed among cells that stay
# where they are, with only the changed cells' nets routed again (as in
# eco_hold.tcl).
set fixed 0
if {[llength [slew_violator_nets]] > 0 || [llength $clock_left] > 0} {
  remove_fillers
  set before [cell_places]
  global_route -start_incremental
  slew_fix $::env(GATE_SWAP_SLEW_BUFFER)
  set split [clock_slew_split $clock_left $::env(GATE_SWAP_CLOCK_SLEW) $::env(GATE_SWAP_CLOCK_SPLIT_AT)]
  utl::info FLW 925 "clock_slew_split: $split clock buffers added"
  legalize $before
  set changed [changed_since $before]
  set fixed [llength $changed]
  set nets [nets_of_cells $changed]
  utl::info FLW 917 "slew_fix: [llength $changed] cells new or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  set passes {}
  if {$::env(GATE_SWAP_DROUTE_END_ITER) ne ""} {
    set passes [list -droute_end_iter $::env(GATE_SWAP_DROUTE_END_ITER)]
  }
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/swap_route_drc.rpt -verbose 1 {*}$passes
  route_clean_up $::env(ECO_REPORT_DIR)/swap_route_drc.rpt 918
  place_fill
  global_connect
  check_wired 919
}
if {$swapped > 0 || $clock_drivers > 0 || $fixed > 0} {
  write_db $::env(ECO_OUTPUT)
}
TCL
touch "$logs/6_gate_swap.log"
B0_ROUTE_LOG=$logs/6_gate_swap.log \
ECO_INPUT=$base/6_final_eco.odb ECO_SDC=$base/6_final_eco.sdc ECO_DESIGN_DIR=flow/$level \
ECO_SPEF=$base/6_final_eco.spef ECO_OUTPUT=$swap/6_1_fill.odb ECO_REPORT_DIR=$reports \
  openroad -exit -no_init -no_splash -threads "$cores" "$reports/run_gate_swap.tcl" \
  > "$logs/6_gate_swap.log" 2>&1 || { tail -n 20 "$logs/6_gate_swap.log" >&2; exit 1; }
grep -E "FLW-090[3-9]|FLW-09[12][0-9]|FLW-0980" "$logs/6_gate_swap.log"
if ! grep -q "FLW-0905" "$logs/6_gate_swap.log"; then
  echo "gate_swap_stage: the swap session did not report its count" >&2
  exit 1
fi

if [[ -f $swap/6_1_fill.odb ]]; then
  # Final report and GDS in the variant, through ORFS
  cp "$base/6_final_eco.sdc" "$swap/6_1_fill.sdc"
  cp "$base/6_final_eco.sdc" "$swap/6_final.sdc"
  cp "$base/1_2_yosys.v" "$swap/1_2_yosys.v"
  make -j1 --no-print-directory -f "$flow_home/Makefile" \
    DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work" FLOW_VARIANT=swap \
    NUM_CORES="$cores" DONT_USE_CELLS="${DONT_USE_CELLS:?DONT_USE_CELLS unset}" \
    do-6_report do-gds > "$logs/6_swap_finish.log" 2>&1 \
    || { tail -n 20 "$logs/6_swap_finish.log" >&2; exit 1; }
  for ext in odb v def spef sdc gds; do
    if [[ ! -f $swap/6_final.$ext ]]; then
      echo "gate_swap_stage: $swap/6_final.$ext was not written" >&2
      exit 1
    fi
  done
  for ext in odb v def spef sdc; do
    cp "$swap/6_final.$ext" "$base/6_final.$ext"
  done
  cp "$swap/6_1_merged.gds" "$base/6_1_merged.gds"
  cp "$swap/6_final.gds" "$base/6_final.gds"
else
  # Nothing swapped: the ECO's results stand
  for ext in odb gds v def spef sdc; do
    cp "$base/6_final_eco.$ext" "$base/6_final.$ext"
  done
  cp "$base/6_1_merged_eco.gds" "$base/6_1_merged.gds"
fi
out=$(sum "$base/6_final.odb")
eco_key=$(head -n 1 "$base/.eco_stamp")
printf "%s\n%s\n" "$eco_key" "$out" > "$base/.eco_stamp"
printf "%s\n%s\n%s\n" "$eco_in" "$key" "$out" > "$base/.swap_stamp"
echo "gate_swap_stage: $level done"

exit 0
}
