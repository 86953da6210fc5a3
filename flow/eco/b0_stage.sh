#!/usr/bin/env bash
# ============================================================================
# b0_stage.sh : B0 revision of a routed partition by ECO
# ============================================================================
# Usage: flow/eco/b0_stage.sh LEVEL   (from the project root)
#
# The top's B0 needs the partitions' B0 views in build/flow/views_b0.
set -euo pipefail
# The script is read whole before it runs, for the same reason
{

level=$1
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-8}
work=build/flow/$level
base=$work/results/asap7/$level/base
b0=$work/results/asap7/$level/b0
reports=$work/reports/asap7/$level/b0
logs=$work/logs/asap7/$level/b0

# B0 limits: hold uncertainty 10 ps, signal transition 100 ps
export ECO_HOLD_UNCERTAINTY=10
export ECO_MAX_SLEW=100
export ECO_HOLD_MARGIN=${B0_HOLD_MARGIN:-4}
export ECO_SETUP_MARGIN=${B0_SETUP_MARGIN:-3}
# Slew is repaired to 90 ps on placement estimates, and the touch-up round
# on the final route repairs what the route left over 100 ps. At 80 ps,
# the first repair alone touched 4.6% of the A0 cells and the route left
# 64 signal pins at 100 to 110 ps (run slice-b0-4).
export ECO_SLEW_MARGIN=${B0_SLEW_MARGIN:-10}
# B0_MAX_WIRE (um) repeats longer wires in both repairs. Three
# point-to-point nets of 78 to 82 um under 90 ps after the first full
# route read 102 to 115 ps after the second (run slice-b0-9); with a
# 60 um limit the second route left 62 pins over 100 ps, most of them
# loads of high-fanout nets in the egress port and the slot table (run
# slice-b0-10), so the limit is off by default. The top's band nets are
# repeated to the band's own slew target and keep no such limit.
export ECO_MAX_WIRE=${B0_MAX_WIRE:-0}
if [[ $level == rob_top ]]; then
  export ECO_MAX_WIRE=0
fi
export ECO_FREEZE_CELLS=1
export ECO_CLOCK_SLEW=0
# Every signal wire is laid anew from a new global route, as in the A0
# ECO of the slice, which routed clean in five passes (run slice-16). The
# incremental route, which keeps the A0 wires and routes only the nets on
# changed cells, stood at 146 violations from its fifth pass to its 64th,
# two clean-up rounds of the marker nets changed nothing (run slice-b0-7),
# and a diagnostic route with the clock rule off still left 94. Laid anew,
# the untouched nets change their slew (120 pins over 100 ps in run
# slice-b0-1, before the touch-up round existed); the touch-up round on the
# final route repairs that. B0_ROUTE=incremental keeps the A0 wires.
# The scheduler and the top lay every wire anew in the guides of an
# incremental global route (B0_ROUTE=guides): the scheduler's repair on
# placement estimates followed by a new global route left 1,201 signal
# pins over 100 ps (run scheduler-b0-2; 1,193 in scheduler-b0-1), while
# the incremental ECO reads the untouched nets' A0 extraction and keeps
# their guides, and so their layers. The top's A0 ECO routes so too
# (scripts/eco_stage.sh).
if [[ $level == rob_slice ]]; then
  export ECO_ROUTE=${B0_ROUTE:-full}
else
  export ECO_ROUTE=${B0_ROUTE:-guides}
fi
export ECO_TOUCHUP_ROUTE=$ECO_ROUTE

# The top is timed on the partitions' B0 views and routes up to M7
top_settings=()
if [[ $level == rob_top ]]; then
  export ECO_VIEWS_DIR=build/flow/views_b0
  export ECO_TOP_LAYER=M7
  # As in the A0 ECO of the top (scripts/eco_stage.sh)
  export ECO_PARTITION_HOLD_EXTRA=${ECO_PARTITION_HOLD_EXTRA:-12}
  top_settings=(TOP_VIEWS_DIR="$ECO_VIEWS_DIR"
    ADDITIONAL_GDS="build/flow/rob_scheduler/results/asap7/rob_scheduler/b0/6_final.gds build/flow/rob_slice/results/asap7/rob_slice/b0/6_final.gds")
fi

for file in "$base/6_final.odb" "$base/6_final.sdc" "$base/1_2_yosys.v"; do
  if [[ ! -f $file ]]; then
    echo "b0_stage: $file missing; finish the A0 partition first" >&2
    exit 1
  fi
done

key=$( { sha256sum "$base/6_final.odb" "$base/6_final.sdc" flow/eco/eco_*.tcl \
           flow/eco/b0_*.tcl flow/eco/b0_stage.sh $(ls flow/$level/global_route_layers.tcl 2>/dev/null) \
           ${ECO_VIEWS_DIR:+$ECO_VIEWS_DIR/*.lib} \
           | cut -d' ' -f1
         echo "${ECO_TOUCHUP_MARGIN:-3} $ECO_HOLD_MARGIN $ECO_SETUP_MARGIN $ECO_SLEW_MARGIN $ECO_ROUTE $cores $ECO_MAX_WIRE ${B0_LAST_ROUND:-1} ${B0_LAST_ROUNDS:-1} ${ECO_PARTITION_HOLD_EXTRA:-} ${B0_LAST_ROUTE:-guides} ${B0_LAST_SLEW_MARGIN:-10}"; } \
       | sha256sum | cut -d' ' -f1)
if [[ -f $b0/.b0_stamp && -f $b0/6_final.gds && $(cat "$b0/.b0_stamp") == "$key" ]]; then
  echo "b0_stage: $level B0 inputs unchanged"
  exit 0
fi

rm -rf "$b0" "$reports" "$logs"
mkdir -p "$b0" "$reports" "$logs"

# ----------------------------------------------------------------------------
# The ECO
# ----------------------------------------------------------------------------
# OpenROAD reads its script as it goes, so it runs a copy that later
# edits cannot reach
cp flow/eco/eco_setup.tcl flow/eco/eco_partition.tcl flow/eco/eco_hold.tcl \
   flow/eco/b0_route.tcl "$reports/"
# Each session first wraps detailed_route (b0_route.tcl), which reads the
# session's own log
for script in eco_partition eco_hold; do
  printf 'source [file join [file dirname [info script]] b0_route.tcl]\nsource [file join [file dirname [info script]] %s.tcl]\n' \
    "$script" > "$reports/b0_$script.tcl"
done
B0_ROUTE_LOG=$logs/6_b0.log \
ECO_INPUT=$base/6_final.odb ECO_SDC=$base/6_final.sdc ECO_DESIGN_DIR=flow/$level \
ECO_SPEF=$base/6_final.spef ECO_OUTPUT=$b0/6_1_fill.odb ECO_OUT_SDC=$b0/6_1_fill.sdc ECO_REPORT_DIR=$reports \
  openroad -exit -no_init -no_splash -threads "$cores" "$reports/b0_eco_partition.tcl" \
  > "$logs/6_b0.log" 2>&1 || { tail -n 20 "$logs/6_b0.log" >&2; exit 1; }
grep -E "FLW-098[0-5]" "$logs/6_b0.log"

# Hold on the new route, from the SPEF that the ECO extracted, with only the
# nets of new cells routed again
mv "$b0/6_1_fill.odb" "$b0/6_1_fill_routed.odb"
B0_ROUTE_LOG=$logs/6_b0_hold.log \
ECO_INPUT=$b0/6_1_fill_routed.odb ECO_SDC=$b0/6_1_fill.sdc ECO_DESIGN_DIR=flow/$level \
ECO_SPEF=$reports/eco_after.spef ECO_TOUCHUP_MARGIN=${ECO_TOUCHUP_MARGIN:-3} \
ECO_TOUCHUP_EXTRACT=$( [[ ${B0_LAST_ROUND:-1} == 1 ]] && echo touchup ) \
ECO_OUTPUT=$b0/6_1_fill.odb ECO_OUT_SDC=$b0/6_1_fill_hold.sdc ECO_REPORT_DIR=$reports \
  openroad -exit -no_init -no_splash -threads "$cores" "$reports/b0_eco_hold.tcl" \
  > "$logs/6_b0_hold.log" 2>&1 || {
    # A failed round leaves the routed database as it was; sign-off then
    # reports whatever hold it missed
    tail -n 5 "$logs/6_b0_hold.log" >&2
    echo "b0_stage: WARNING: the hold round on the new route failed, its database is not used" >&2
    rm -f "$b0/6_1_fill.odb"
  }
if [[ ! -f $b0/6_1_fill.odb ]]; then
  mv "$b0/6_1_fill_routed.odb" "$b0/6_1_fill.odb"
fi
grep -E "FLW-098[0-8]" "$logs/6_b0_hold.log" || true

# Last rounds on the second route's extraction, routed incrementally:
# every full route moves the slew of nets that no repair touched, by up to
# 20% (60 pins at 100 to 110 ps after the second full route of run
# slice-b0-10, where the first route's extraction had them under 90 ps).
# Here only the nets on cells that a round changes lose their wires, so
# the others keep the slew that the round reads. One such round took 23
# misses to 7 pins at up to 105.7 ps (run slice-b0-12); a round aimed at
# 80 ps instead of 90 repaired 515 nets and took the slice past 5% of its
# A0 cells touched (run slice-b0-13, first try). Each round reads the
# extraction of the one before, up to B0_LAST_ROUNDS, and the rounds end
# when one finds nothing to repair. Three rounds left 9 pins at up to
# 113.2 ps (run slice-b0-13): this session's extraction reads setup about
# 20 ps worse than sign-off's, so the rounds chase misses that sign-off
# does not see and miss some that it does. The default is one round.
# B0_LAST_ROUND=0 leaves them out.
# The rounds' route lays every wire anew in the guides of their incremental
# global route (B0_LAST_ROUTE=guides, the default), so that untouched nets
# keep their layers. The incremental detailed route stood at 404 markers
# between untouched gated clock nets and VDD/VSS for 20 passes after three
# DRT-1231 stops, each of which left about 135 more markers in the next
# pass 0 (run slice-b0-14). B0_LAST_ROUTE=incremental routes only the
# changed nets.
# The rounds repair slew to B0_LAST_SLEW_MARGIN percent under the limit
# (default 10, so 90 ps): at 10% the round repaired its 29 misses and the
# route in the guides left 9 pins over 100 ps, up to 111.5 ps (run
# slice-b0-15); at 15% it changed 349 cells, left 11 pins up to 114.0 ps
# and setup -0.4 ps, 3.59% touched (run slice-b0-16); at 20%, in an
# incremental round, the repair took 515 nets and the slice past 5%
# touched (run slice-b0-13, first try). The worst pins of runs
# slice-b0-15 and -16 are the same single-load drivers of SRAM inputs
# (u_cell_writer/_3683_, an INVx2, and u_payload_buffer.u_sram/place4424,
# a BUFx2); why the rounds leave them is not yet read (each round takes
# back the wider sizes of A0 cells that would overlap a neighbour: 18 in
# run slice-b0-16's last round).
if [[ ${B0_LAST_ROUND:-1} == 1 && -f $reports/eco_touchup.spef ]]; then
  spef=$reports/eco_touchup.spef
  for round in $(seq 1 "${B0_LAST_ROUNDS:-1}"); do
    mv "$b0/6_1_fill.odb" "$b0/6_1_fill_before_last$round.odb"
    last_log=$logs/6_b0_last$round.log
    B0_ROUTE_LOG=$last_log \
    ECO_INPUT=$b0/6_1_fill_before_last$round.odb ECO_SDC=$b0/6_1_fill.sdc ECO_DESIGN_DIR=flow/$level \
    ECO_SPEF=$spef ECO_TOUCHUP_MARGIN=${ECO_TOUCHUP_MARGIN:-3} \
    ECO_TOUCHUP_SLEW_MARGIN=${B0_LAST_SLEW_MARGIN:-10} \
    ECO_TOUCHUP_ROUTE=${B0_LAST_ROUTE:-guides} ECO_TOUCHUP_EXTRACT=last$round \
    ECO_OUTPUT=$b0/6_1_fill.odb ECO_OUT_SDC=$b0/6_1_fill_last.sdc ECO_REPORT_DIR=$reports \
      openroad -exit -no_init -no_splash -threads "$cores" "$reports/b0_eco_hold.tcl" \
      > "$last_log" 2>&1 || {
        tail -n 5 "$last_log" >&2
        echo "b0_stage: WARNING: last round $round failed, its database is not used" >&2
        rm -f "$b0/6_1_fill.odb"
      }
    grep -E "FLW-098[0-8]" "$last_log" || true
    # A round with nothing to repair writes no database
    if [[ ! -f $b0/6_1_fill.odb ]]; then
      mv "$b0/6_1_fill_before_last$round.odb" "$b0/6_1_fill.odb"
      break
    fi
    spef=$reports/eco_last$round.spef
  done
fi

# ----------------------------------------------------------------------------
# Final report and GDS through ORFS
# ----------------------------------------------------------------------------
cp "$b0/6_1_fill.sdc" "$b0/6_final.sdc"
cp "$base/1_2_yosys.v" "$b0/1_2_yosys.v"
make -j1 --no-print-directory -f "$flow_home/Makefile" \
  DESIGN_CONFIG="flow/$level/config.mk" WORK_HOME="$work" FLOW_VARIANT=b0 \
  NUM_CORES="$cores" DONT_USE_CELLS="${DONT_USE_CELLS:?DONT_USE_CELLS unset}" "${top_settings[@]}" \
  do-6_report do-gds > "$logs/6_b0_finish.log" 2>&1 \
  || { tail -n 20 "$logs/6_b0_finish.log" >&2; exit 1; }

for ext in odb v spef gds; do
  if [[ ! -f $b0/6_final.$ext ]]; then
    echo "b0_stage: $b0/6_final.$ext was not written" >&2
    exit 1
  fi
done
echo "$key" > "$b0/.b0_stamp"
echo "b0_stage: $level B0 results in $b0"
exit
}
