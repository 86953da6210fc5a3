# ============================================================================
# report_timing.tcl : stage timing at one corner, with the worst paths
# ============================================================================
# Reads ODB_FILE with the kit's CORNER view (SS or FF) and the functional SDC
# as sign-off reads it, scan_en held low. Parasitics are the placement
# estimate. Worst paths go to PATH_FILE.

read_db $::env(ODB_FILE)
source [file dirname [info script]]/read_views.tcl

if {[info exists ::env(ROB_SCAN_FREE)]} {
  unset ::env(ROB_SCAN_FREE)
}
# After the tree, clocks are propagated and port delays follow it
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%-24s %10.1f ps" "setup WNS" [expr {min($setup_wns, 0.0)}]]
puts [format "%-24s %10.1f ps" "setup TNS" $setup_tns]
puts [format "%-24s %10.1f ps" "setup worst slack" $setup_wns]
puts [format "%-24s %10.1f ps" "hold worst slack" $hold_wns]
puts [format "%-24s %10d" "setup violations" [sta::endpoint_violation_count max]]
puts [format "%-24s %10d" "hold violations" [sta::endpoint_violation_count min]]
puts [format "%-24s %10d" "slew violations" [sta::max_slew_violation_count]]
puts [format "%-24s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]

# ----------------------------------------------------------------------------
# Worst paths, one per endpoint, with their logic depth
# ----------------------------------------------------------------------------
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

# Levels are the cells after the launching register, buffers included
proc list_paths {report title args} {
  global clock_pins
  puts $report "\n$title"
  puts $report [format "%-8s %-6s %-60s %-60s" slack levels startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 15 \
                      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set pins [lreverse [[$path_end path] pins]]
    foreach pin $pins {
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        set pins [lrange $pins [expr {[lsearch -exact $pins $pin] + 1}] end]
        break
      }
    }
    set levels -1
    foreach pin $pins {
      if {[$pin is_driver] && ![$pin is_top_level_port]} {
        incr levels
      }
    }
    if {[[lindex $pins 0] is_top_level_port]} {
      incr levels
    }
    puts $report [format "%-8.1f %-6d %-60s %-60s" [sta::time_sta_ui [$path_end slack]] $levels \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
}

set report [open $::env(PATH_FILE) w]
list_paths $report "Worst endpoints"
list_paths $report "Worst endpoints between registers" \
  -from [all_registers -clock_pins] -to [all_registers -data_pins]
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {fanout slew cap} -digits 1 >> $::env(PATH_FILE)
