# ============================================================================
# eco_partition.tcl : hold, setup and clock-slew repair on a routed partition
# ============================================================================
# Works on the filled, routed database (6_1_fill.odb) with parasitics that
# it extracts itself, and routes again only the nets whose pins are new or
# moved. Run by scripts/eco_stage.sh, which sets:
#   ECO_INPUT, ECO_SDC        routed database and its SDC
#   ECO_OUTPUT, ECO_OUT_SDC   the patched database and its SDC
#   ECO_REPORT_DIR            reports
#   ECO_DESIGN_DIR            the level's flow folder (flow/LEVEL)
#   ECO_HOLD_MARGIN           hold margin, ps
#   ECO_SETUP_MARGIN          setup margin, ps
#   ECO_CLOCK_SPLIT_AT        where a clock split's buffer stands, as the
#                             fraction of the way from the net's driver to
#                             its group of loads (default 1: among them)
#   ECO_CLOCK_SLEW            clock load pins above this slew (ps) get a
#                             buffer of their own
#   ECO_SLEW_MARGIN           slew margin of the repair on placement
#                             estimates, percent
#   ECO_ROUTE                 'full' (default): every signal wire is laid
#                             anew; 'incremental': only the nets on new,
#                             moved or resized cells are routed again;
#                             'guides': global route as 'incremental', then
#                             every signal wire is laid anew in the old and
#                             new nets' guides

source [file join [file dirname [file normalize [info script]]] eco_setup.tcl]

# An extraction in this session drops the router's patches from the wires
# (run slice-11), which an incremental ECO keeps: 220,662 violations in
# its first pass (run slice-b0-2). It reads the extraction of the final
# report instead.
set route_mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "full"}]
if {$route_mode ni {full incremental guides}} {
  utl::error FLW 978 "ECO_ROUTE is '$route_mode', not full, incremental or guides"
}
set incremental [expr {$route_mode ne "full"}]
if {$incremental} {
  set before_spef $::env(ECO_SPEF)
  foreach corner {slow fast typical} {
    read_spef -corner $corner $before_spef
  }
} else {
  extract_routed before
  set before_spef $::env(ECO_REPORT_DIR)/eco_before.spef
}
port_delays_as_signoff
report_state "Before, extracted"

# Where every cell stands before the edits
set before [cell_places]

remove_fillers

# An incremental ECO keeps the database's guides and wires. A fresh global
# route gave every net new guides, and the router then laid new wires over
# the old ones (487,601 violations in the first pass, run slice-b0-2).
if {$incremental} {
  global_route -start_incremental
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# A clock net whose load pins see more than ECO_CLOCK_SLEW at any corner
# gets a buffer for each group of those loads, which takes them off the
# long wire (split_clock_clusters in eco_setup.tcl).
set split 0
if {$::env(ECO_CLOCK_SLEW) > 0} {
  set skip [expr {[info exists ::env(ECO_CLOCK_SKIP)] ? $::env(ECO_CLOCK_SKIP) : {^$}}]
  set toward [expr {[info exists ::env(ECO_CLOCK_SPLIT_AT)] ? $::env(ECO_CLOCK_SPLIT_AT) : 1.0}]
  set split [split_clock_clusters $::env(ECO_CLOCK_SLEW) BUFx12f_ASAP7_75t_L eco_clock_split $skip 30 $toward]
}

# Partition outputs with no timing arc get a buffer at the pin, for the
# slew repair below to repeat (buffer_arcless_outputs in eco_setup.tcl;
# only the top has such pins)
set arcless [buffer_arcless_outputs BUFx4_ASAP7_75t_R eco_arcless]

# A frozen revision keeps its registers, clock cells and macros. Held as
# dont_touch, a register stops hold repair at its D and SI pins, so their
# masters are put back after each repair instead, and setup repair only
# sizes and buffers.
set frozen [expr {[info exists ::env(ECO_FREEZE_CELLS)] && $::env(ECO_FREEZE_CELLS)}]
# Setup repair removes no buffer: the top's ECO removed 7, and the net
# that remained of them had neither wire nor guide after the incremental
# route, an open at sign-off (run rob_top-13).
set setup_moves [list -skip_buffer_removal]
if {$frozen} {
  lappend setup_moves -sequence "vt_swap,sizeup,buffer"
}
# Repair repeats wires longer than ECO_MAX_WIRE um where it is set: a
# routed net's slew depends on the layers that the router gives it, and
# three point-to-point nets of 78 to 82 um read 81 to 87 ps after one full
# route and 102 to 115 ps after the next (run slice-b0-9).
set wire_limit {}
if {[info exists ::env(ECO_MAX_WIRE)] && $::env(ECO_MAX_WIRE) > 0} {
  set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE)]
}
proc settle {before} {
  if {$::frozen} {
    restore_frozen $before
    widen_back $before
  }
  legalize $before
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$setup_moves -verbose
}
unset_dont_use [get_lib_cells */HB*xp67*]
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# ----------------------------------------------------------------------------
# Placement: only new and resized cells move
# ----------------------------------------------------------------------------
settle $before

# A hold buffer placed away from its load left a long net: 180 ps at SS on
# input264/A against 150 ps (run slice-11). The nets are estimated from
# placement and repaired for slew, then placed again. The new route made
# other nets slower than their estimate: with a margin of 20%, one 63-load
# net read 157.6 ps after routing, so the margin is ECO_SLEW_MARGIN. Cells
# that this repair resizes move too: held, they overlapped (34 overlaps and
# 18 shorts in run slice-12).
# Nets that the repair changes are estimated from placement. An incremental
# ECO keeps most wires, so the others keep their extracted parasitics, read
# again over the estimate. With global routes as the source, repair_design
# stopped on a net whose route it could not follow (RSZ-0074, run
# slice-b0-2).
estimate_parasitics -placement
if {$incremental} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $before_spef
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 20 {*}$wire_limit -verbose
settle $before

# The slew repair's buffers cost setup: from +11.2 ps to -54.3 ps after
# the route in run slice-b0-2, where setup was repaired only before it
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $::env(ECO_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap {*}$setup_moves -verbose
  settle $before
}

# Slew repair upsized and buffered paths that hold repair had just padded:
# hold read -12.7 ps after routing in run slice-12. The extracted
# parasitics are read again (the new nets have none, which reads their
# delay short, the safe side for hold) and hold is repaired once more.
foreach corner {slow fast typical} {
  read_spef -corner $corner $before_spef
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
settle $before
report_state "After the repairs, before routing"

# Cells new, moved or resized
set changed_cells [llength [changed_since $before]]
utl::info FLW 983 "ECO: $split clock buffers added, $arcless outputs without timing arcs buffered, $changed_cells cells new, moved or resized"

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------
# Full: an incremental route that kept the old wires of every net laid new
# ones over them (706,173 violations after the first pass, and earlier a
# stop on DRT-1231, run slice-11), so every signal wire goes and the block
# is routed again from a new global route, with the route stage's
# settings. Incremental: only the nets on new, moved or resized cells lose
# their wires, as in the hold round, which routed so in 4 passes (run
# slice-15); on a large block a full route costs hours.
# Guides: the top's incremental route stood at 370 markers on untouched
# clock nets (the clock port's pad buffers against VDD and VSS) and the
# ECO's new nets through 64 passes (run rob_top-17; rob_top-14 the same),
# while every route of all its wires has ended clean. The guides of the
# untouched nets stay, so their wires keep their layers.
if {$incremental} {
  set nets [nets_of_cells [changed_since $before]]
  utl::info FLW 990 "ECO: [dict size $nets] nets routed again"
  global_route -end_incremental
  if {$route_mode eq "guides"} {
    utl::info FLW 979 "ECO: [unwire_signals] more signal nets lose their wires, routed again in their guides"
  }
} else {
  route_anew $::env(ECO_REPORT_DIR)/eco_congestion.rpt
}

detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1
route_clean_up $::env(ECO_REPORT_DIR)/eco_route_drc.rpt 984

place_fill
global_connect
check_wired 994

# Written before the last extraction, which drops the router's patches
# (run slice-11: 9,373 minimum-area and 2,085 corner-spacing markers and 9
# wires missing from the GDS when the database was written after it)
write_db $::env(ECO_OUTPUT)
write_constraints $::env(ECO_OUT_SDC)
extract_routed after
report_state "After, extracted"
