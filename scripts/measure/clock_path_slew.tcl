# ============================================================================
# clock_path_slew.tcl : clock-path slew against the SDC's clock limit
# ============================================================================
# Run from the project root in openroad, one session per mode:
#   FLOW_HOME=... DESIGN=rob_slice MODE=func ECO_INPUT=6_final.odb
#     ECO_SDC=constraints/rob_slice_func.sdc LIMIT_FILE=constraints/rob_common.tcl
#     ECO_SPEF=6_final.spef openroad -exit -no_init clock_path_slew.tcl
# The timer applies only the design-wide set_max_transition to clock pins
# and leaves out the -clock_path limit, so repair and sign-off's electrical
# check judge the tree's pins against 150 ps. This check reads the
# -clock_path limit from LIMIT_FILE and holds every pin of every net in
# the clock network against it, at SS, FF and TT. With ECO_SPEF empty the
# nets are estimated from placement, and every line says DEVELOPMENT.

foreach name {DESIGN MODE ECO_INPUT ECO_SDC LIMIT_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock_path_slew: $name unset"
    exit 1
  }
}
foreach name {ECO_INPUT ECO_SDC LIMIT_FILE} {
  if {![file readable $::env($name)]} {
    puts "FAIL clock_path_slew $::env(DESIGN) $::env(MODE): $name $::env($name) cannot be read"
    exit 1
  }
}
set label "$::env(DESIGN) $::env(MODE)"

# The limit, from exactly one line
set limits {}
set in [open $::env(LIMIT_FILE)]
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(\S+)\s+-clock_path\s} $line -> value]} {
    lappend limits $value
  }
}
close $in
if {[llength $limits] != 1 || ![string is double -strict [lindex $limits 0]]} {
  puts "FAIL clock_path_slew $label: [llength $limits] set_max_transition -clock_path lines in $::env(LIMIT_FILE), one expected"
  exit 1
}
set limit [lindex $limits 0]

source flow/eco/eco_setup.tcl
set development [expr {![info exists ::env(ECO_SPEF)] || $::env(ECO_SPEF) eq ""}]
if {$development} {
  estimate_parasitics -placement
  set label "$label DEVELOPMENT"
} else {
  if {![file readable $::env(ECO_SPEF)]} {
    puts "FAIL clock_path_slew $label: ECO_SPEF $::env(ECO_SPEF) cannot be read"
    exit 1
  }
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

# Every pin of every clock network net, drivers included
set pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] == 0} {
  puts "FAIL clock_path_slew $label: no clock network pin in $::env(ECO_INPUT)"
  exit 1
}

set status 0
foreach {corner tag} {slow SS fast FF typical TT} {
  set slews {}
  foreach pin $pins {
    lappend slews [list [pin_slew_at $pin $corner] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $limit} {
      incr over
    }
  }
  foreach entry [lrange $slews 0 4] {
    puts [format "  %s %6.2f ps  %s" $tag {*}$entry]
  }
  lassign [lindex $slews 0] worst worst_pin
  set verdict [expr {$over > 0 ? "FAIL" : "PASS"}]
  if {$over > 0} {
    set status 1
  }
  puts [format "%s clock_path_slew %s %s: %d of %d clock-path pins over %.0f ps, worst %.2f ps at %s" \
    $verdict $label $tag $over [llength $pins] $limit $worst $worst_pin]
}
exit $status
