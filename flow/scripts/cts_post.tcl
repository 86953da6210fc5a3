# ============================================================================
# cts_post.tcl : macro clocks, insertion window, then timing repair
# ============================================================================
global rob_macro_clock_pins

source $::env(FLOW_SCRIPTS)/clock_tree.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest register leaf. The macro is then clocked at
# the leaves' level without a long leaf wire, which would clock it late and
# deepen its 50 ps hold requirement.
set macro_pins [dict create]
foreach entry $rob_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins [list $inst_name $root_name] $pin_name
}

set macro_index 0
dict for {key pin_names} $macro_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  set iterms {}
  foreach pin_name $pin_names {
    lappend iterms [$inst findITerm $pin_name]
  }
  lassign [centre [[lindex $iterms 0] getBBox]] pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    set driver [driver_centre $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign $driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No register leaf of $root_name for $inst_name"
  }

  # Buffer beside the pins, fed like the leaf's own driver
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed [input_net $leaf_driver]
  incr macro_index
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] macro_clock_buffer_$macro_index]
  set net [odb::dbNet_create $block macro_clock_net_$macro_index]
  $net setSigType CLOCK
  set macro_box [$inst getBBox]
  set side [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x ? -1 : 1}]
  $buffer setLocation [expr {int($pin_x + $side * 2.0 * $dbu)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $feed
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  utl::info FLW 943 [format "%s: %s on macro_clock_buffer_%d, fed from %s" \
    $inst_name $pin_names $macro_index [$feed getName]]
}

# ----------------------------------------------------------------------------
# Insertion delay window
# ----------------------------------------------------------------------------
# Every partition gives its sinks one window after its clock pin, so that
# the top can deliver one arrival to all of them. A short tree is padded
# with buffers at the root; a long one is only reported.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set window_corner slow
set window_low    230e-12
set window_target 260e-12
set window_high   290e-12
set ::pad_cell    BUFx4_ASAP7_75t_L

set clock_port [$block findBTerm core_clk]
set root       [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x port_y

estimate_parasitics -placement
set moved [rehang_late core_clk $window_corner 35e-12]
estimate_parasitics -placement
utl::info FLW 949 "$moved late registers moved to a nearer leaf"
lassign [window core_clk $window_corner] low mean high sinks
utl::info FLW 945 [format "Tree: %d sinks, %.1f / %.1f / %.1f ps" \
  $sinks [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]

proc register_mean {} {
  return [lindex [window core_clk slow] 1]
}

# The pads go ahead of every load of the clock port's net
set location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 2.0}]]
set pads [pad_ahead [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"] \
  $location [expr {$window_target - 8e-12}] register_mean clock_pad 16]
lassign [window core_clk $window_corner] low mean high sinks

set summary [format "core_clk at %s: %d registers, min %.1f, mean %.1f, max %.1f ps, %d pad buffers" \
  $window_corner $sinks [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] $pads]
foreach entry $rob_macro_clock_pins {
  lassign $entry inst_name pin_name
  set time [pin_arrival $inst_name/$pin_name core_clk $window_corner]
  append summary [format "\n  %-50s %.1f ps" $inst_name/$pin_name [expr {$time * 1e12}]]
  set low  [expr {min($low, $time)}]
  set high [expr {max($high, $time)}]
}
dict for {group times} [register_groups core_clk $window_corner] {
  append summary [format "\n  %-50s %5d registers, mean %.1f, max %.1f ps" $group [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
}
utl::info FLW 946 $summary
set report [open $::env(REPORTS_DIR)/cts_window.txt w]
puts $report $summary
close $report
if {$low < $window_low || $high > $window_high} {
  utl::warn FLW 947 "core_clk sinks fall outside [expr {$window_low * 1e12}] to [expr {$window_high * 1e12}] ps"
}

# ----------------------------------------------------------------------------
# Constraints on the built tree, then repair
# ----------------------------------------------------------------------------
utl::info FLW 955 "[buffer_bare_outputs BUFx2_ASAP7_75t_L] output ports buffered"

# The macro clock and pad buffers are legalized before the tree is held
detailed_placement

# Port delays now count from the mean arrival of the built tree.
source $::env(ROB_FLOW_SDC)
estimate_parasitics -placement

# The macros' inputs need 50 ps of hold at every corner, so hold repair
# may use the kit's delay cells, which the flow's list of cells otherwise
# bars with the other weak cells.
unset_dont_use [get_lib_cells */HB*xp67*]

# Half and full adders (HAxp5, FAx1) carry timing arcs from their CON
# output into their SN output, so repair counts SN as a load of CON's net.
# Hold repair stopped on such a net twice (run scheduler-7): "ODB-1200
# InsertBufferBeforeLoads: Load pin '_18619_/SN' is not connected to net
# '_00342_'". The nets on CON outputs are kept from repair (dont_touch);
# their loads' nets are not.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CON] eq "NULL" || [$master findMTerm SN] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm CON] getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 939 "$kept adder carry nets kept from repair"

# Pin swapping and gate cloning do not honour dont_touch: a pin swap stopped
# on a carry net here too (run scheduler-9, ODB-0372 at
# u_slot_allocator/_13489_/B). Sizing, buffering and Vt swaps remain.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1
repair_timing_helper -max_buffer_percent 60

# Hold buffers crowd the macro pin columns, so legalization may move cells
# further than the flow's default, without padding. The tree stays put.
set held [hold_tree_cells]
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1500 300}
release_tree_cells $held
check_placement -verbose
