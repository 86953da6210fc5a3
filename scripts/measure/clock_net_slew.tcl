# ============================================================================
# clock_net_slew.tcl : slew at every load pin of every clock net
# ============================================================================
# Run from the project root in openroad:
#   FLOW_HOME=... ECO_INPUT=6_final.odb ECO_SDC=6_final.sdc ECO_SPEF=6_final.spef \
#     openroad -exit -no_init clock_net_slew.tcl
# Loads the level as the ECO stage does (flow/eco/eco_setup.tcl: SS, FF and
# TT, the routed database, its SDC) with the final report's extraction, and
# prints the worst slew over the corners at the load pins of the nets that
# the database marks CLOCK, worst ten first, then how many exceed the
# specification's 80 ps for clock nets. Sign-off checks clock slew at the
# registers' clock pins only; this covers the tree's own buffer inputs too.
# A diagnostic; it judges nothing. A missing input or a level with no clock
# net stops it with an error.

foreach name {ECO_INPUT ECO_SDC ECO_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts stderr "clock_net_slew: $name missing"
    exit 1
  }
}
source flow/eco/eco_setup.tcl
foreach corner {slow fast typical} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set loads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} {
      continue
    }
    lappend loads [list [get_property $pin slew_max] [get_full_name $pin]]
  }
}
if {[llength $loads] == 0} {
  puts stderr "clock_net_slew: no clock net in $::env(ECO_INPUT)"
  exit 1
}
set loads [lsort -real -decreasing -index 0 $loads]
foreach load [lrange $loads 0 9] {
  puts [format "%6.1f ps  %s" {*}$load]
}
set over 0
foreach load $loads {
  if {[lindex $load 0] > 80} {
    incr over
  }
}
puts [format "clock-net load pins: %d, worst %.1f ps, over 80 ps: %d" \
  [llength $loads] [lindex $loads 0 0] $over]
