# ============================================================================
# eco_hold.tcl : hold repair on the final route, routed incrementally
# ============================================================================
# Every wire is laid anew by the ECO, and that changes the delay of short
# paths: a scan link at +16.5 ps before read -0.4 ps after (run slice-14).
# This round reads the routed database and the SPEF extracted from it in
# another session (an extraction here would drop the router's patches),
# repairs hold, and routes only the nets whose pins are new or moved.
source [file join [file dirname [file normalize [info script]]] eco_setup.tcl]

foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_state "Routed, extracted"

if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= 0} {
  utl::info FLW 986 "ECO hold round: no hold miss, nothing changed"
  exit 0
}

remove_fillers
set before [cell_places]

global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $::env(ECO_TOUCHUP_MARGIN) -verbose
if {[info exists ::env(ECO_FREEZE_CELLS)] && $::env(ECO_FREEZE_CELLS)} {
  restore_frozen $before
}
legalize $before

# Nets on a new, moved or resized cell lose their wires and are routed again
set changed [changed_since $before]
set nets [nets_of_cells $changed]
utl::info FLW 987 "ECO hold round: [llength $changed] cells new or changed, [dict size $nets] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_hold_route_drc.rpt -verbose 1
route_clean_up $::env(ECO_REPORT_DIR)/eco_hold_route_drc.rpt 988

place_fill
global_connect
write_db $::env(ECO_OUTPUT)
write_sdc $::env(ECO_OUT_SDC)
