#!/usr/bin/env bash
# ============================================================================
# eco_stage.sh : the ECO stage of a routed partition
# ============================================================================
# Usage: scripts/eco_stage.sh LEVEL   (from the project root)
#
# Runs flow/eco/eco_partition.tcl on the partition's filled, routed database
# (base/6_1_fill.odb) in the flow variant 'eco', writes its final report and
# GDS through ORFS there, and puts the results in place of base's 6_final.*,
# which are kept as 6_final_pre_eco.*. The stage reruns when the content of
# its inputs changes: the routed database, its SDC, the ECO script, this
# script and the ECO settings below.
set -euo pipefail
# The script is read whole before it runs, for the same reason
{

level=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-8}
work=build/flow/$level
base=$work/results/asap7/$level/base
eco=$work/results/asap7/$level/eco
reports=$work/reports/asap7/$level/eco
logs=$work/logs/asap7/$level/eco

# Settings: hold kept 8 ps in hand, which flat timing may read worse inside
# a partition; setup 5 ps. Clock load pins above 75 ps get a buffer of
# their own: the specification limits clock nets to 80 ps, and the tree's
# leaf-buffer inputs read 106.7 to 113.2 ps in the slice (run slice-15)
# and up to 158.8 ps in the scheduler (run scheduler-11) while sign-off
# checks clock slew at the register clock pins only.
export ECO_HOLD_MARGIN=${ECO_HOLD_MARGIN:-8}
export ECO_SETUP_MARGIN=${ECO_SETUP_MARGIN:-5}
export ECO_CLOCK_SLEW=${ECO_CLOCK_SLEW:-75}

# A detailed route of the scheduler takes hours (runs scheduler-6 to
# scheduler-8), so its ECO routes only the nets on the cells it changes.
# The slice's ECO lays every wire anew. The top's lays every wire anew in
# the guides of the incremental global route: its incremental detailed
# route stood at 370 markers on untouched clock nets through 64 passes
# (run rob_top-17, as rob_top-14), while its route stage lays every wire
# in 25 minutes at 8 threads.
export ECO_ROUTE=${ECO_ROUTE:-full}
if [[ $level == rob_scheduler ]]; then
  export ECO_ROUTE=incremental
  # Its hold round stops after 20 passes too, and a failed round is then
  # routed anew. Run scheduler-17's stood at 224 markers for two passes
  # before it cleared, and nothing else bounded it.
  export ECO_DROUTE_END_ITER=${ECO_DROUTE_END_ITER:-20}
elif [[ $level == rob_top ]]; then
  export ECO_ROUTE=guides
fi
# The slice's hold round lays every wire anew too: its incremental route
# stood at 103 metal spacing markers, every one between a clock net (the
# tree's root and clock-gate output nets, which the round did not touch)
# and VDD or VSS on M1 and M2, through 60 passes and two clean-up rounds
# (run slice-17, first try); the full route of the first round had ended
# clean in seven passes.
# A route of every wire moves the slack of nets that the round does not
# touch, so that round repairs with 6 ps in hand, not 3.
if [[ $level == rob_slice ]]; then
  export ECO_TOUCHUP_ROUTE=${ECO_TOUCHUP_ROUTE:-full}
  export ECO_TOUCHUP_MARGIN=${ECO_TOUCHUP_MARGIN:-6}
fi
# Slew repair on placement estimates aims at 90 ps when every wire is laid
# anew: with 120 ps, one net read 157.6 ps after the new route (run
# slice-11). An incremental ECO keeps the extracted wires of every net it
# does not change, so 10% covers the estimate of the new ones: at 40%,
# the scheduler's repair buffered 508 nets between 90 and 150 ps, setup
# fell from +5.1 to -24.0 ps and the setup repair after it stopped on
# GRT-0703 (run scheduler-11).
# The top's route in the guides reads the untouched nets' extraction too
# and keeps their layers; at 40% its repair put 819 buffers on 693 nets,
# the reset path into the scheduler among them (run rob_top-18).
if [[ $ECO_ROUTE == full ]]; then
  export ECO_SLEW_MARGIN=${ECO_SLEW_MARGIN:-40}
else
  export ECO_SLEW_MARGIN=${ECO_SLEW_MARGIN:-10}
fi

# The top is timed on the partitions' views and routes up to M7. Its
# partition clock nets are balanced by the tree step and left alone.
if [[ $level == rob_top ]]; then
  export ECO_VIEWS_DIR=${TOP_VIEWS_DIR:-build/flow/views}
  export ECO_TOP_LAYER=M7
  export ECO_CLOCK_SKIP=^partition_clock
  # Sign-off's clock limit is 60 ps at TT, about 75 ps at SS
  export ECO_CLOCK_SLEW=75
  # The top's slow clock loads are wire-bound: the ring_clk tree's upper
  # nets span about 200 um on M4 and M5, and its leaf buffers' inputs read
  # 166 to 182 ps at SS. A split buffer among them kept its input on that
  # wire, 152.7 to 158.1 ps (run rob_top-12); halfway, each wire is half
  # as long.
  export ECO_CLOCK_SPLIT_AT=${ECO_CLOCK_SPLIT_AT:-0.5}
  # The incremental hold round stops after 20 passes: the slice's stood at
  # 103 clock-to-rail markers for 60 (run slice-17, first try), and the
  # top's stopped on DRT-1231 (run rob_top-14). A failed round is then run
  # again with every wire laid anew (below).
  export ECO_DROUTE_END_ITER=${ECO_DROUTE_END_ITER:-20}
  # and that again lays every wire in its guides, as the first round does
  export ECO_TOUCHUP_FALLBACK=${ECO_TOUCHUP_FALLBACK:-guides}
  # Hold at the partition pins keeps the views' missing on-chip variation
  # in hand (eco_setup.tcl): 5% of up to about 200 ps of clock and 100 ps
  # of data inside a partition at FF is 15 ps, of which the hold round's
  # own 3 ps margin is part.
  export ECO_PARTITION_HOLD_EXTRA=${ECO_PARTITION_HOLD_EXTRA:-12}
  # Sign-off's clock pin limit at TT, less 3 ps, for the registers' clock
  # pins; split buffers in SLVT; the touch-up round splits what the route
  # of every wire left slow (split_clock_clusters in eco_setup.tcl, run
  # rob_top-18)
  export ECO_CLOCK_SLEW_TT=${ECO_CLOCK_SLEW_TT:-57}
  export ECO_CLOCK_SPLIT_SLVT=${ECO_CLOCK_SPLIT_SLVT:-1}
  export ECO_TOUCHUP_CLOCK_SPLIT=${ECO_TOUCHUP_CLOCK_SPLIT:-1}
fi

for file in "$base/6_1_fill.odb" "$base/6_1_fill.sdc"; do
  if [[ ! -f $file ]]; then
    echo "eco_stage: $file missing; run the partition to its fill stage first" >&2
    exit 1
  fi
done

key=$( { sha256sum "$base/6_1_fill.odb" "$base/6_1_fill.sdc" flow/eco/eco_*.tcl flow/eco/b0_route.tcl \
           scripts/eco_stage.sh $(ls flow/$level/global_route_layers.tcl 2>/dev/null) \
           ${ECO_VIEWS_DIR:+$ECO_VIEWS_DIR/*.lib} \
           | cut -d' ' -f1
         echo "${ECO_TOUCHUP_MARGIN:-3} $ECO_HOLD_MARGIN $ECO_SETUP_MARGIN $ECO_CLOCK_SLEW $ECO_SLEW_MARGIN $ECO_ROUTE $cores ${ECO_CLOCK_SPLIT_AT:-1} ${ECO_TOUCHUP_ROUTE:-incremental} ${ECO_DROUTE_END_ITER:-} ${ECO_PARTITION_HOLD_EXTRA:-} ${ECO_TOUCHUP_FALLBACK:-full} ${ECO_CLOCK_SLEW_TT:-} ${ECO_CLOCK_SPLIT_SLVT:-} ${ECO_TOUCHUP_CLOCK_SPLIT:-}"; } \
       | sha256sum | cut -d' ' -f1)
# The stamp holds the inputs' key and the digest of the 6_final.odb that the
# ECO wrote, so that a 6_final.odb that a later route stage wrote is told
# apart from an ECO's.
stamp_key=""
stamp_out=""
if [[ -f $base/.eco_stamp ]]; then
  { read -r stamp_key; read -r stamp_out; } < "$base/.eco_stamp" || true
fi
final_sum=""
if [[ -f $base/6_final.odb ]]; then
  final_sum=$(sha256sum "$base/6_final.odb" | cut -d' ' -f1)
fi
if [[ $stamp_key == "$key" && -n $final_sum && $final_sum == "$stamp_out" && -f $base/6_final.gds ]]; then
  echo "eco_stage: $level ECO inputs unchanged"
  exit 0
fi
# 6_final.* of the route stage are kept as 6_final_pre_eco.*; an earlier
# ECO's are overwritten.
save_route_results=1
if [[ -n $final_sum && $final_sum == "$stamp_out" ]]; then
  save_route_results=0
fi
# The route stage's extraction: 6_final.spef, or 6_final_pre_eco.spef
# once an earlier ECO's results stand in 6_final.*. A second ECO on run
# rob_top-13 read the first ECO's SPEF over the route stage's database and
# saw none of the clock loads that the first one had split.
route_spef=$base/6_final.spef
if [[ $save_route_results == 0 ]]; then
  route_spef=$base/6_final_pre_eco.spef
fi
if [[ ! -f $route_spef ]]; then
  echo "eco_stage: $route_spef missing" >&2
  exit 1
fi

# The stamp stays until new results are in place: a run stopped half way
# that had removed it left the next run taking an ECO's results for the
# route stage's and keeping them as 6_final_pre_eco.* (run slice-13).

rm -rf "$eco" "$reports" "$logs"
mkdir -p "$eco" "$reports" "$logs"

# ----------------------------------------------------------------------------
# The ECO itself
# ----------------------------------------------------------------------------
# OpenROAD reads its script as it goes, so it runs a copy that later
# edits cannot reach
cp flow/eco/eco_setup.tcl flow/eco/eco_partition.tcl flow/eco/eco_hold.tcl \
   flow/eco/b0_route.tcl "$reports/"
# Each session first wraps detailed_route (b0_route.tcl): a pin without an
# access point that the route names in DRT-1231 gets its net laid anew and
# the route runs again. The top's incremental ECO route stopped so on an
# untouched ring register's SE pin in its third pass (run rob_top-14).
for script in eco_partition eco_hold; do
  printf 'source [file join [file dirname [info script]] b0_route.tcl]\nsource [file join [file dirname [info script]] %s.tcl]\n' \
    "$script" > "$reports/wrapped_$script.tcl"
done
B0_ROUTE_LOG=$logs/6_eco.log \
ECO_INPUT=$base/6_1_fill.odb ECO_SDC=$base/6_1_fill.sdc ECO_DESIGN_DIR=flow/$level \
ECO_SPEF=$route_spef \
ECO_OUTPUT=$eco/6_1_fill.odb ECO_OUT_SDC=$eco/6_1_fill.sdc ECO_REPORT_DIR=$reports \
  openroad -exit -no_init -no_splash -threads "$cores" "$reports/wrapped_eco_partition.tcl" \
  > "$logs/6_eco.log" 2>&1 || { tail -n 20 "$logs/6_eco.log" >&2; exit 1; }
grep -E "FLW-098[0-3]" "$logs/6_eco.log"

# Hold on the new route, from the SPEF that the ECO extracted, with only the
# nets of new cells routed again (or every net, ECO_TOUCHUP_ROUTE=full)
mv "$eco/6_1_fill.odb" "$eco/6_1_fill_routed.odb"
hold_round() {  # LOG ROUTE MARGIN
  B0_ROUTE_LOG=$1 ECO_TOUCHUP_ROUTE=$2 ECO_TOUCHUP_MARGIN=$3 \
  ECO_INPUT=$eco/6_1_fill_routed.odb ECO_SDC=$eco/6_1_fill.sdc ECO_DESIGN_DIR=flow/$level \
  ECO_SPEF=$reports/eco_after.spef \
  ECO_OUTPUT=$eco/6_1_fill.odb ECO_OUT_SDC=$eco/6_1_fill_hold.sdc ECO_REPORT_DIR=$reports \
    openroad -exit -no_init -no_splash -threads "$cores" "$reports/wrapped_eco_hold.tcl" \
    > "$1" 2>&1
}
hold_log=$logs/6_eco_hold.log
if ! hold_round "$hold_log" "${ECO_TOUCHUP_ROUTE:-incremental}" "${ECO_TOUCHUP_MARGIN:-3}"; then
  tail -n 5 "$hold_log" >&2
  rm -f "$eco/6_1_fill.odb"
  # A failed incremental round is run again with every wire laid anew and
  # 6 ps in hand, as the slice's hold round always is (in the incremental
  # global route's guides where ECO_TOUCHUP_FALLBACK=guides)
  if [[ ${ECO_TOUCHUP_ROUTE:-incremental} == incremental ]]; then
    echo "eco_stage: the incremental hold round failed; again with every wire laid anew" >&2
    hold_log=$logs/6_eco_hold_full.log
    hold_round "$hold_log" "${ECO_TOUCHUP_FALLBACK:-full}" 6 || { tail -n 5 "$hold_log" >&2; rm -f "$eco/6_1_fill.odb"; }
  fi
fi
if [[ ! -f $eco/6_1_fill.odb ]]; then
  # A failed round leaves the routed database as it was; sign-off then
  # reports whatever hold it missed
  echo "eco_stage: WARNING: the hold round on the new route failed, its database is not used" >&2
  mv "$eco/6_1_fill_routed.odb" "$eco/6_1_fill.odb"
fi
grep -E "FLW-098[0-8]" "$hold_log" || true

# ----------------------------------------------------------------------------
# Final report and GDS in the variant, through ORFS
# ----------------------------------------------------------------------------
cp "$eco/6_1_fill.sdc" "$eco/6_final.sdc"
cp "$base/1_2_yosys.v" "$eco/1_2_yosys.v"
make -j1 --no-print-directory -f "$flow_home/Makefile" \
  DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work" FLOW_VARIANT=eco \
  NUM_CORES="$cores" DONT_USE_CELLS="${DONT_USE_CELLS:?DONT_USE_CELLS unset}" \
  do-6_report do-gds > "$logs/6_eco_finish.log" 2>&1 \
  || { tail -n 20 "$logs/6_eco_finish.log" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Results in place of the route stage's
# ----------------------------------------------------------------------------
for ext in odb v def spef sdc gds; do
  if [[ ! -f $eco/6_final.$ext ]]; then
    echo "eco_stage: $eco/6_final.$ext was not written" >&2
    exit 1
  fi
done
if [[ $save_route_results == 1 ]]; then
  for ext in odb gds v def spef sdc; do
    if [[ -f $base/6_final.$ext ]]; then
      mv "$base/6_final.$ext" "$base/6_final_pre_eco.$ext"
    fi
  done
fi
# Written in the order that ORFS's own rules expect, so that it rebuilds
# nothing from them
for ext in odb v def spef sdc; do
  cp "$eco/6_final.$ext" "$base/6_final.$ext"
done
cp "$eco/6_1_merged.gds" "$base/6_1_merged.gds"
cp "$eco/6_final.gds" "$base/6_final.gds"
printf "%s\n%s\n" "$key" "$(sha256sum "$base/6_final.odb" | cut -d' ' -f1)" > "$base/.eco_stamp"
echo "eco_stage: $level ECO results in $base"
exit
}
