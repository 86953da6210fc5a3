# ============================================================================
# flat_timing.tcl : flat timing and clock insertion across the hierarchy
# ============================================================================
# Run from the project root in sta, one session per corner and mode:
#   CORNER=SS MODE=func TOP_NETLIST=... SLICE_NETLIST=... SCHEDULER_NETLIST=...
#   TOP_SPEF=... SLICE_SPEF=... SCHEDULER_SPEF=... sta -exit flat_timing.tcl
# DEVELOPMENT=1 lets the SPEF variables be empty, for placed databases with
# no extraction. Every line then carries DEVELOPMENT.

set corner      $::env(CORNER)
set mode        [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT) eq "1"}]
set label       [expr {$development ? "DEVELOPMENT $mode/$corner" : "$mode/$corner"}]
set failures    0

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc judge {ok text} {
  global failures label
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $text]
}
proc stop {text} {
  judge 0 $text
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
if {$corner ni {SS TT FF}} {
  stop "corner '$corner' is not SS, TT or FF"
}
if {$mode ni {func shift}} {
  stop "mode '$mode' is neither func nor shift"
}
foreach name {TOP_NETLIST SLICE_NETLIST SCHEDULER_NETLIST} {
  if {![file readable [env_or $name ""]]} {
    stop "$name '[env_or $name ""]' cannot be read"
  }
}
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {L R SL} {
  dict for {family release} $releases {
    read_liberty $library/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_$release
  }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_128x64.lib
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(SCHEDULER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rob_top

set partitions {u_scheduler u_slice0 u_slice1 u_slice2 u_slice3}
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    stop "partition $instance is not in rob_top"
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef_files [list "" TOP_SPEF u_scheduler SCHEDULER_SPEF]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend spef_files $instance SLICE_SPEF
}
foreach {instance name} $spef_files {
  set file [env_or $name ""]
  if {$file eq "" && $development} {
    continue
  }
  if {![file readable $file]} {
    stop "$name '$file' cannot be read"
  }
  if {$instance eq ""} {
    set read_ok [read_spef $file]
  } else {
    set read_ok [read_spef -path $instance $file]
  }
  if {$read_ok == 0} {
    stop "read_spef of $file failed"
  }
}

# Outputs that drive nothing (unused sum bits, spare macro data) are
# reported unannotated too, so only drivers with a load are counted.
if {$development} {
  puts "DEVELOPMENT: no parasitics read, wires are ideal"
} else {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set first_unannotated ""
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1)} {
      incr unannotated
      if {$first_unannotated eq ""} {
        set first_unannotated $name
      }
    }
  }
  judge [expr {$unannotated == 0}] "parasitics: $unannotated loaded drivers without parasitics (limit 0) $first_unannotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC's port delays count from the propagated mean arrival, so the tree
# is declared built before it is read.
set ::clock_tree_built 1
if {[info exists ::env(ROB_SCAN_FREE)]} {
  unset ::env(ROB_SCAN_FREE)
}
read_sdc [env_or SDC_FILE constraints/rob_top_$mode.sdc]
set_propagated_clock [all_clocks]

# Revision margins (B0: hold uncertainty 10 ps, signal slew 100 ps)
set hold_uncertainty [env_or HOLD_UNCERTAINTY ""]
if {$hold_uncertainty ne ""} {
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
}
set max_slew [env_or MAX_SLEW ""]
if {$max_slew ne ""} {
  set_max_transition $max_slew [current_design]
}

# The partitions' own SDCs derate the typical-only macros by 10%, which the
# top's SDC leaves out, so they are repeated here.
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]

if {$corner eq "SS"} {
  judge [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints failing (limit 0)" \
    $setup_wns $setup_tns $setup_failing]
} else {
  puts [format "     %-16s setup WNS %.1f ps, judged at SS only" $label $setup_wns]
}
judge [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, %d endpoints failing (limit 0)" \
  $hold_wns $hold_failing]

# Transition limits on every pin, each slice copy counted apart
with_output_to_variable slews { report_check_types -max_slew -violators }
set slew_failing [dict create]
foreach line [split $slews "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  set owner [lindex [split [lindex $line 0] /] 0]
  if {$owner ni $partitions} {
    set owner top
  }
  dict incr slew_failing $owner
}
foreach owner [concat top $partitions] {
  set count [expr {[dict exists $slew_failing $owner] ? [dict get $slew_failing $owner] : 0}]
  judge [expr {$count == 0}] [format "slew: %d pins over their limit in %s (limit 0)" $count $owner]
}

set report [env_or PATH_FILE ""]
if {$report ne ""} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report
}

# ----------------------------------------------------------------------------
# Clock sinks of core_clk
# ----------------------------------------------------------------------------
# Sinks are every register clock pin and every macro clock pin (the
# regfile's wclk is no register clock to the tool). Latency is the late
# (derated) arrival of the rising edge, less the arrival at the core_clk pin.
set clock_port [sta::get_port_pin_error port [get_ports core_clk]]
set port_arrival [get_property $clock_port arrival_max_rise]
proc latency {pin} {
  global port_arrival
  return [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
}

set sinks [dict create]
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Each partition's pin arrival is taken at the leaf loads of its clock net
# inside the partition, as the tool keeps no arrival on a hierarchical pin.
# The short wire from the pin to those loads is counted on the top's side.
proc pin_arrival {instance} {
  set times {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/core_clk]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input" &&
        [string match "$instance/*" [get_full_name $pin]]} {
      lappend times [latency $pin]
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

set groups [dict create flat {} top {}]
foreach instance $partitions {
  dict set groups $instance {}
}
dict for {name pin} $sinks {
  set time [latency $pin]
  if {![string is double -strict $time]} {
    stop "sink $name has no clock arrival"
  }
  dict lappend groups flat $time
  set owner [lindex [split $name /] 0]
  if {$owner in $partitions} {
    dict lappend groups $owner $time
  } else {
    dict lappend groups top $time
  }
}

proc summary {times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------------------
# Insertion and skew against the windows
# ----------------------------------------------------------------------------
set flat_window       [list [env_or FLAT_MIN 465] [env_or FLAT_MAX 555]]
set flat_skew_limit   [env_or FLAT_SKEW 90]
set partition_window  [list [env_or PARTITION_MIN 230] [env_or PARTITION_MAX 290]]
set pin_target        [env_or PIN_TARGET 250]
set pin_spread_limit  [env_or PIN_SPREAD 15]
set judge_clock       [expr {$corner eq "SS" && $mode eq "func"}]

proc window {name times window {skew_limit ""}} {
  global judge_clock label
  if {[llength $times] == 0} {
    judge 0 "$name: no clock sinks found"
    return
  }
  lassign [summary $times] low mean high skew
  lassign $window floor ceiling
  set text [format "%s: %d sinks, latency %.1f / %.1f / %.1f ps (min / mean / max), skew %.1f ps, window %s to %s" \
    $name [llength $times] $low $mean $high $skew $floor $ceiling]
  set ok [expr {$low >= $floor && $high <= $ceiling}]
  if {$skew_limit ne ""} {
    append text " ps, skew limit $skew_limit"
    set ok [expr {$ok && $skew <= $skew_limit}]
  } else {
    append text " ps"
  }
  if {$judge_clock} {
    judge $ok $text
  } else {
    puts [format "     %-16s %s, judged at func/SS only" $label $text]
  }
}

window "flat core_clk to every sink" [dict get $groups flat] $flat_window $flat_skew_limit
window "top's own sinks" [dict get $groups top] $flat_window

# SINK_LIST=N lists the N earliest and the N latest of the top's own sinks
# (a reading aid; it judges nothing)
set sink_list [env_or SINK_LIST 0]
if {$sink_list > 0} {
  set top_sinks {}
  dict for {name pin} $sinks {
    if {[lindex [split $name /] 0] ni $partitions} {
      lappend top_sinks [list [latency $pin] $name]
    }
  }
  set top_sinks [lsort -real -index 0 $top_sinks]
  foreach entry [concat [lrange $top_sinks 0 [expr {$sink_list - 1}]] [lrange $top_sinks end-[expr {$sink_list - 1}] end]] {
    puts [format "     sink %8.1f ps  %s" {*}$entry]
  }
}

set pin_times {}
foreach instance $partitions {
  set pin [pin_arrival $instance]
  if {$pin eq ""} {
    judge 0 "$instance: no load of its clock pin inside the partition"
    continue
  }
  lappend pin_times $pin
  set local [lmap time [dict get $groups $instance] {expr {$time - $pin}}]
  window [format "%s from its pin (pin at %.1f ps)" $instance $pin] $local $partition_window
}
if {[llength $pin_times] == [llength $partitions]} {
  lassign [summary $pin_times] low mean high spread
  set text [format "partition pins: %.1f to %.1f ps, spread %.1f ps (target about %s, spread at most %s)" \
    $low $high $spread $pin_target $pin_spread_limit]
  if {$judge_clock} {
    judge [expr {$spread <= $pin_spread_limit}] $text
  } else {
    puts [format "     %-16s %s, judged at func/SS only" $label $text]
  }
}

puts "flat_timing $label: $failures failures"
if {$failures > 0} {
  exit 1
}
