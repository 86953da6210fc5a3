# ============================================================================
# cts_pre.tcl : macro clock pins off the tree builder's nets
# ============================================================================
# The tree builder puts macros on a tree of their own, which clocked them
# well apart from the flops. Their pins are taken off here and hung on the
# register tree's leaves after it is built (cts_post.tcl).
global rob_macro_clock_pins
set rob_macro_clock_pins {}

# Repeaters every 60 um along the tree's trunk, read by the tree step after
# this hook. Without them a branch buffer at the root drove leaves 100 um
# away at 215 ps of slew (run slice-9).
set ::env(CTS_BUF_DISTANCE) 60

set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_nets} {
      continue
    }
    lappend rob_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

utl::info FLW 941 "[llength $rob_macro_clock_pins] macro clock pins taken off the tree"
