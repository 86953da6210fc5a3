# ============================================================================
# eco_partition.tcl : hold and clock-branch repair on a routed partition
# ============================================================================
# Works on the filled, routed database with the extracted parasitics, as
# sign-off reads them, and routes the changed nets again.

# ----------------------------------------------------------------------------
# Libraries, database, constraints and parasitics
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners slow fast
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner tag} {slow SS fast FF} {
  foreach vt {L R SL} {
    dict for {family release} $releases {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

read_db $::env(ECO_INPUT)
set ::env(PLATFORM_DIR) $platform
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc report_state {label} {
  utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_state "Before"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Each listed tree buffer that the report names at the far end of a branch
# is fed by a buffer of its own placed among them, which splits the long
# branch net.
set split 0
foreach name $::env(ECO_CLOCK_LOADS) {
  lappend load_pins [get_pins $name/A]
}
if {[info exists load_pins]} {
  set xs {}
  set ys {}
  foreach name $::env(ECO_CLOCK_LOADS) {
    set box [[$block findInst $name] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins -location $location \
    -buffer_name eco_clock_split -net_name eco_clock_split_net
  incr split
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin 3 -verbose

detailed_placement
global_route -end_incremental
report_state "After placement, global route estimate"

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
write_db $::env(ECO_OUTPUT)
utl::info FLW 981 "ECO: $split clock branches split"
