# ============================================================================
# eco_hold.tcl : touch-up round on the final route, routed incrementally
# ============================================================================
# Every wire is laid anew by the ECO, and that changes the delay of short
# paths: a scan link at +16.5 ps before read -0.4 ps after (run slice-14).
# The slew repair works on placement estimates, and some routed nets read
# more: 70 pins at 100 to 110 ps against the B0 limit of 100 ps after a
# repair to 80 ps (run slice-b0-4). This round reads the routed database
# and the SPEF extracted from it in another session (an extraction here
# would drop the router's patches), repairs slew (ECO_TOUCHUP_SLEW_MARGIN
# percent, default 10), setup and hold, and routes only the nets whose
# pins are new or moved; with ECO_TOUCHUP_ROUTE=full it lays every signal
# wire anew instead. ECO_TOUCHUP_ROUTE=incremental asks for the
# incremental route even where the caller set full for an earlier round.
source [file join [file dirname [file normalize [info script]]] eco_setup.tcl]

foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
port_delays_as_signoff
report_state "Routed, extracted"

set slew_misses [sta::max_slew_violation_count]
set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0}]
set hold_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0}]

remove_fillers
set before [cell_places]

# A revision's new cells stand only in the A0 whitespace, beside cells
# that do not move, and an incremental route there stopped on DRT-1231 at
# untouched pins and then stood at 455 violations (run slice-b0-8, after
# 146 in run slice-b0-7), while a route of every wire came out clean. The
# B0 stage therefore asks for a full route here too.
set touchup_route [expr {[info exists ::env(ECO_TOUCHUP_ROUTE)] ? $::env(ECO_TOUCHUP_ROUTE) : "incremental"}]
if {$touchup_route ni {full incremental guides}} {
  utl::error FLW 978 "ECO_TOUCHUP_ROUTE is '$touchup_route', not full, incremental or guides"
}
set full_route [expr {$touchup_route eq "full"}]
if {!$full_route} {
  global_route -start_incremental
}

# Clock loads that the new route left slow get a buffer of their own, as
# in the first round (ECO_TOUCHUP_CLOCK_SPLIT=1 with ECO_CLOCK_SLEW set):
# the top's route of every wire took a ring_clk leaf from 58.5 to 63.2 ps
# at TT against sign-off's 60 ps (run rob_top-18). The hold repair below
# then reads the new latencies.
set split 0
if {[info exists ::env(ECO_TOUCHUP_CLOCK_SPLIT)] && $::env(ECO_TOUCHUP_CLOCK_SPLIT) && $::env(ECO_CLOCK_SLEW) > 0} {
  set skip [expr {[info exists ::env(ECO_CLOCK_SKIP)] ? $::env(ECO_CLOCK_SKIP) : {^$}}]
  set toward [expr {[info exists ::env(ECO_CLOCK_SPLIT_AT)] ? $::env(ECO_CLOCK_SPLIT_AT) : 1.0}]
  set split [split_clock_clusters $::env(ECO_CLOCK_SLEW) BUFx12f_ASAP7_75t_L eco_touchup_clock_split $skip 30 $toward]
}
utl::info FLW 985 "ECO touch-up round: $slew_misses slew misses, setup [expr {$setup_miss ? "missed" : "met"}], hold [expr {$hold_miss ? "missed" : "met"}], $split clock buffers added"
if {$split == 0 && $slew_misses == 0 && !$setup_miss && !$hold_miss} {
  utl::info FLW 986 "ECO hold round: no hold miss, nothing changed"
  exit 0
}
# The split's new nets are estimated from placement, the others keep
# their extraction
if {$split > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
set frozen [expr {[info exists ::env(ECO_FREEZE_CELLS)] && $::env(ECO_FREEZE_CELLS)}]
proc settle {before} {
  if {$::frozen} {
    restore_frozen $before
    widen_back $before
  }
  legalize $before
}


# Slew: the nets that the repair changes are estimated from placement, the
# others keep their extraction
if {$slew_misses > 0} {
  estimate_parasitics -placement
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  set margin [expr {[info exists ::env(ECO_TOUCHUP_SLEW_MARGIN)] ? $::env(ECO_TOUCHUP_SLEW_MARGIN) : 10}]
  set wire_limit {}
  if {[info exists ::env(ECO_MAX_WIRE)] && $::env(ECO_MAX_WIRE) > 0} {
    set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE)]
  }
  repair_design -slew_margin $margin -cap_margin 20 {*}$wire_limit -verbose
  settle $before
}
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  # No buffer removal, as in eco_partition.tcl
  set moves [list -skip_buffer_removal]
  if {$frozen} {
    lappend moves -sequence "vt_swap,sizeup,buffer"
  }
  repair_timing -setup -setup_margin $::env(ECO_TOUCHUP_MARGIN) -skip_pin_swap {*}$moves -verbose
  settle $before
}
unset_dont_use [get_lib_cells */HB*xp67*]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_TOUCHUP_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_TOUCHUP_MARGIN) -verbose
  settle $before
}

# Nets on a new, moved or resized cell lose their wires and are routed
# again, or every signal net with a full route
set changed [changed_since $before]
if {$full_route} {
  utl::info FLW 987 "ECO touch-up round: [llength $changed] cells new or changed, every signal net routed again"
  route_anew $::env(ECO_REPORT_DIR)/eco_hold_congestion.rpt
} else {
  set nets [nets_of_cells $changed]
  utl::info FLW 987 "ECO touch-up round: [llength $changed] cells new or changed, [dict size $nets] nets routed again"
  global_route -end_incremental
  # Guides: as ECO_ROUTE=guides in eco_partition.tcl
  if {$touchup_route eq "guides"} {
    utl::info FLW 979 "ECO touch-up round: [unwire_signals] more signal nets lose their wires, routed again in their guides"
  }
}

# ECO_DROUTE_END_ITER caps the passes of an incremental route, so that a
# route that stands still ends early and the stage can lay every wire anew
set passes {}
if {$touchup_route eq "incremental" && [info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(ECO_DROUTE_END_ITER)]
}
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_hold_route_drc.rpt -verbose 1 {*}$passes
route_clean_up $::env(ECO_REPORT_DIR)/eco_hold_route_drc.rpt 988

place_fill
global_connect
check_wired 969
write_db $::env(ECO_OUTPUT)
write_constraints $::env(ECO_OUT_SDC)

# A later round reads this route's extraction (ECO_TOUCHUP_EXTRACT names
# its tag), written after the database, since an extraction in this
# session drops the router's patches from the wires
if {[info exists ::env(ECO_TOUCHUP_EXTRACT)] && $::env(ECO_TOUCHUP_EXTRACT) ne ""} {
  extract_routed $::env(ECO_TOUCHUP_EXTRACT)
}
