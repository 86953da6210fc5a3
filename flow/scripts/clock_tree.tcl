# ============================================================================
# clock_tree.tcl : procedures shared by the clock tree hooks
# ============================================================================

# ----------------------------------------------------------------------------
# Register tree leaves
# ----------------------------------------------------------------------------
# A leaf is a net that clocks flops and is reached from the clock port
# through repeaters alone, so that no clock gate lies between.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set clocks_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] || [string match DFF* $master]} {
        set clocks_flops 1
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
    if {$clocks_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [[$iterm getInst] getBBox]]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Latency at the slow corner
# ----------------------------------------------------------------------------
proc window {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  set times {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  if {![llength $times]} {
    utl::error FLW 944 "No register latency of $clock at $corner"
  }
  return [list [tcl::mathfunc::min {*}$times] [dict get $means $corner] \
               [tcl::mathfunc::max {*}$times] [llength $times]]
}

proc pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock $corner]} {
    utl::error FLW 948 "$pin_name has no $clock arrival at $corner"
  }
  return [dict get $arrivals $clock $corner]
}

# Buffers in series ahead of the given load pins, at one location, until
# the measured latency reaches the target. Returns the buffers inserted.
proc pad_once {load_pins location name} {
  insert_buffer -buffer_cell $::pad_cell -load_pins $load_pins -location $location \
    -buffer_name $name -net_name ${name}_net

  # The tool may add a suffix to the name, so the new buffer is found as the
  # driver of the first load.
  set net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  return [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
}

proc pad_ahead {load_pins location target measure prefix {limit 40}} {
  set count 0
  set start [{*}$measure]
  set latency $start
  set batch 1
  while {$latency < $target && $count < $limit} {
    for {set step 0} {$step < $batch && $count < $limit} {incr step} {
      incr count
      set load_pins [pad_once $load_pins $location ${prefix}_$count]
    }
    estimate_parasitics -placement
    set latency [{*}$measure]

    # After the first buffer, half of the estimated rest at once
    set each [expr {($latency - $start) / $count}]
    set batch 1
    if {$each > 0} {
      set batch [expr {max(1, int(0.5 * ($target - $latency) / $each))}]
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Register groups by the clock gate above them
# ----------------------------------------------------------------------------
# Each register clock pin is traced up through repeaters to a clock gate's
# output or to the clock port. Returns {group {pin seconds ...}} at corner.
proc gate_above {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return undriven
    }
    if {![is_repeater $driver]} {
      return [$driver getName]
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      return undriven
    }
  }
}

proc register_groups {clock corner} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name pins means
  set groups [dict create]
  set above [dict create]
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set net_name [$net getName]
    if {![dict exists $above $net_name]} {
      dict set above $net_name [gate_above $net]
    }
    dict lappend groups [dict get $above $net_name] [dict get $corners $corner]
  }
  return $groups
}

proc report_groups {groups} {
  dict for {group times} $groups {
    set total [tcl::mathop::+ {*}$times]
    utl::info FLW 952 [format "  %-50s %5d sinks %7.1f %7.1f %7.1f ps" $group [llength $times] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {$total / [llength $times] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  }
}

# ----------------------------------------------------------------------------
# Late registers onto a nearer leaf
# ----------------------------------------------------------------------------
# A register placed apart from its cluster gets a long, repaired leaf wire
# and arrives late. Registers of the ungated tree more than limit after the
# mean move to the leaf whose driver is nearest. Returns the count moved.
proc rehang_late {clock corner limit} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set leaves [register_leaves $root]
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [dict get $means $corner]
  set moved 0
  dict for {pin corners} $pins {
    if {[dict get $corners $corner] < $mean + $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[gate_above [$iterm getNet]] ne "root"} {
      continue
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    set best ""
    foreach leaf $leaves {
      set driver [driver_centre $leaf]
      if {$driver eq "" || $leaf eq [$iterm getNet]} {
        continue
      }
      set distance [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Tree cells held in place
# ----------------------------------------------------------------------------
# Legalization after hold repair may move cells far, and a tree buffer moved
# 90 um from its sinks broke the clock slew at sign-off (run slice-8). The
# tree's cells are held FIRM around it. Returns them for release.
proc hold_tree_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [output_net $inst]
    set on_tree [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
    if {$on_tree || [regexp {^(clkbuf_|clkload|delaybuf_|macro_clock_buffer_|clock_pad|register_clock_pad|ring_clock_pad|partition_clock|partition_chain_pad)} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

proc release_tree_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Output port buffers
# ----------------------------------------------------------------------------
# Scan stitching can leave an output port driven straight by a flop. Each
# such port gets a buffer of its own at the pin.
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # A tie cell's net carries the port's own name, and a buffer there
    # made a loop in the written netlist (run slice-9)
    if {$driver eq "" || [is_repeater $driver] || [string match TIE* [[$driver getMaster] getName]]} {
      continue
    }

    # Built in the database: the resizer's insert_buffer crashes on a
    # driver inside a hierarchical module.
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set port_net [odb::dbNet_create $block port_net_$name]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [centre [$bterm getBBox]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

# A net whose every load is a flop's clock pin: a buffer in front of some
# of its loads delays those flops alone. On a net higher in the tree it
# delays whole branches: in run rob_top-8 the clock port's own net and a pad
# net were split, and the top's latest register stood at 705 ps at SS after
# padding, against 434 ps as built.
proc clocks_flops_only {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {!([string match SDF* $master] || [string match DFF* $master])} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

# ----------------------------------------------------------------------------
# Clock loads with slow edges
# ----------------------------------------------------------------------------
# Each clock net whose load pins see more than limit_ps (the largest slew
# over the loaded corners) gets a buffer among those loads, which takes them
# off the long wire. Nets whose name matches skip are left alone. Built in
# the database, since insert_buffer crashes on a driver inside a
# hierarchical module. With leaves_only, only nets that clock flops alone
# are split. Returns the count of nets split.
proc split_slow_clock_loads {limit_ps buffer_cell prefix {skip {^$}} {leaves_only 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![regexp $skip [$net getName]]
        && (!$leaves_only || [clocks_flops_only $net])} {
      lappend nets $net
    }
  }
  set split 0
  foreach net $nets {
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $limit_ps} {
        lappend slow $iterm
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm $slow {
      lassign [centre [[$iterm getInst] getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set buffer [odb::dbInst_create $block $master ${prefix}_$split]
    set branch [odb::dbNet_create $block ${prefix}_net_$split]
    $branch setSigType CLOCK
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 960 [format "Clock net %s: %d loads over %.0f ps, buffered at (%.1f, %.1f) um" \
      [$net getName] [llength $slow] $limit_ps [expr {$x / double([$block getDbUnitsPerMicron])}] \
      [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr split
  }
  return $split
}
