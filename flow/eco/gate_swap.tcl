# ============================================================================
# gate_swap.tcl : setup of clock-gating checks by threshold swap
# ============================================================================
# repair_timing repairs register and port endpoints only: the enable pins
# of clock gates (their clock-gating setup checks) are left as they are.
# In run scheduler-18 the ECO's setup repair ended at +5.1 ps on its
# register endpoints while sixteen refill-entry gate enables of the
# request counters read -12.8 to -17.1 ps at SS after routing.
#
# gate_swap MARGIN_PS HOLD_MARGIN_PS takes the worst path to each clock
# gate enable whose setup slack is below MARGIN_PS and gives each of its
# data cells in LVT or RVT the SLVT master of the same size and pins, so
# that no wire or placement changes. A swap that leaves hold below
# HOLD_MARGIN_PS at any corner on the cell's pins is taken back. Clock
# cells, registers and macros are never swapped. Rounds repeat while
# some enable is below the margin and a swap was made.
# Returns the number of cells swapped.

proc gate_enable_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match {ICG*} $ref] && [get_property $pin lib_pin_name] in {ENA SE}}]
}

proc gate_swap_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem vt]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $name] || [$master isBlock]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  if {$faster eq "NULL"} {
    return ""
  }
  return $faster
}

# Worst hold slack over the corners at the instance's signal pins
proc gate_inst_hold {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc gate_swap {margin hold_margin} {
  set block [ord::get_db_block]
  set swapped 0
  set kept_back {}
  for {set round 1} {$round <= 20} {incr round} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      if {[gate_enable_pin [get_property $path_end endpoint]]} {
        lappend ends $path_end
      }
    }
    if {![llength $ends]} {
      break
    }
    set worst [get_property [lindex $ends 0] slack]
    set count [llength $ends]
    # Names first: a swap makes the timer's paths stale
    set names {}
    foreach path_end $ends {
      foreach point [get_property $path_end points] {
        set inst_name [string map {\\ ""} [file dirname [get_full_name [get_property $point pin]]]]
        # A top-level port has no instance
        if {$inst_name ne "." && ![dict exists $kept_back $inst_name]} {
          dict set names $inst_name 1
        }
      }
    }
    set ends {}
    set made 0
    foreach inst_name [dict keys $names] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      set new [gate_swap_master $old]
      if {$new eq ""} {
        continue
      }
      $inst swapMaster $new
      if {[gate_inst_hold $inst] < $hold_margin} {
        $inst swapMaster $old
        dict set kept_back $inst_name 1
        utl::info FLW 903 "gate_swap: $inst_name kept at [$old getName], hold below $hold_margin ps as [$new getName]"
        continue
      }
      incr made
    }
    incr swapped $made
    utl::info FLW 904 [format "gate_swap round %d: %d enables below %.1f ps, worst %.1f ps; %d cells to SLVT" \
      $round $count $margin $worst $made]
    if {$made == 0} {
      break
    }
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# Slew misses on the extracted wires
# ----------------------------------------------------------------------------
# Adder carry nets are kept from repair (dont_touch, flow/scripts/
# cts_post.tcl), and repair_design estimates the nets that it visits from
# placement, so such nets can leave the repairs over their limit: in run
# scheduler-19's sign-off, a half adder's carry output (HAxp5, LVT) read
# 179.5 ps at SS into a single inverter 24 um away, against 150 ps, after
# the ECO's repairs. Its SLVT master read 155.9 ps there (scratch trial).
#
# slew_fix BUFFER_CELL takes each net with a pin over its slew limit at
# any corner on the extracted wires, gives its driver the SLVT master of
# its footprint where that brings every pin of the net within the limit,
# and else puts BUFFER_CELL at the driver to drive all of the net's loads.
# Returns the list of new or changed instances.
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 906 "slew_fix: pin $name of the slew report not found"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  return [dict keys $nets]
}

proc net_slew_over {net_name} {
  return [expr {$net_name in [slew_violator_nets]}]
}

proc slew_fix {buffer_cell} {
  set block [ord::get_db_block]
  set changed {}
  set names [slew_violator_nets]
  utl::info FLW 907 "slew_fix: [llength $names] nets over their slew limit: [lrange $names 0 9]"
  foreach net_name $names {
    set net [$block findNet [string map {\\ ""} $net_name]]
    if {$net eq "NULL"} {
      utl::error FLW 908 "slew_fix: net $net_name not in the database"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 909 "slew_fix: net $net_name has no driving cell, left as it is"
      continue
    }
    set old [$driver getMaster]
    set new [gate_swap_master $old]
    if {$new ne ""} {
      $driver swapMaster $new
      if {![net_slew_over $net_name]} {
        utl::info FLW 910 "slew_fix: $net_name within its limit with [$driver getName] as [$new getName]"
        lappend changed $driver
        continue
      }
      $driver swapMaster $old
    }
    # Built in the database, as the ECO's clock splits are: the resizer's
    # insert_buffer stopped on this net (RSZ-3003, driver inside a
    # hierarchical module, run scheduler-20 first try)
    set count [llength $changed]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] slew_fix_$count]
    set branch [odb::dbNet_create $block slew_fix_net_$count]
    # An adder's carry net is kept from repair (dont_touch, cts_post.tcl),
    # which is why the repairs left it; it stays so, now to the buffer
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $net setDoNotTouch $kept
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 916 "slew_fix: $buffer_cell at [$driver getName] drives the loads of $net_name"
    lappend changed $driver $buffer
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Clock-path slew on the extracted wires
# ----------------------------------------------------------------------------
# The timer leaves the SDC's -clock_path transition limit out of its slew
# checks (the tree's pins are judged against the design's 150 ps), so
# neither repair nor slew_fix above sees it, and the ECO's clock split
# judges placement estimates before its route. After the route, a split
# buffer's input read 80.16 ps at SS in the scheduler and a slice
# leaf buffer's input 81.87 ps, against 80 ps.
#
# clock_slew_fix AIM_PS HOLD_MARGIN_PS takes each clock network net with a
# pin above AIM_PS at any corner and gives its driver the SLVT master of
# its footprint, which moves no wire. A swap that leaves the net above the
# aim, or the block's hold below HOLD_MARGIN_PS where it stood above it,
# is taken back. Returns the nets that stay above the aim, for
# clock_slew_split.
proc clock_net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin eq ""} {
      continue
    }
    foreach corner {slow fast typical} {
      set slew [pin_slew_at $pin $corner]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc clock_swap_master {master} {
  set name [$master getName]
  if {![regexp {^((BUF|INV|ICG)\S*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

proc clock_slew_fix {aim hold_margin} {
  set left {}
  foreach net [sta::find_all_clk_nets] {
    set worst [clock_net_worst_slew $net]
    if {$worst <= $aim} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set new [expr {$driver eq "" ? "" : [clock_swap_master [$driver getMaster]]}]
    if {$new eq ""} {
      utl::warn FLW 921 [format "clock_slew_fix: %s at %.2f ps has no driver with an SLVT twin" [$net getName] $worst]
      lappend left [$net getName]
      continue
    }
    set old [$driver getMaster]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    $driver swapMaster $new
    set after [clock_net_worst_slew $net]
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    if {$after > $aim || ($hold_after < $hold_margin && $hold_after < $hold_before)} {
      $driver swapMaster $old
      utl::warn FLW 922 [format "clock_slew_fix: %s %.2f ps, %.2f ps with %s as %s (hold %.1f ps), taken back" \
        [$net getName] $worst $after [$driver getName] [$new getName] $hold_after]
      lappend left [$net getName]
      continue
    }
    utl::info FLW 923 [format "clock_slew_fix: %s from %.2f to %.2f ps with %s as %s, hold %.1f ps" \
      [$net getName] $worst $after [$driver getName] [$new getName] $hold_after]
  }
  return $left
}

# clock_slew_split NETS AIM_PS SPLIT_AT puts a buffer in each of NETS ahead
# of its loads above AIM_PS (split_clock_clusters in eco_setup.tcl), at
# SPLIT_AT of the way from the driver to the loads, so that a wire-bound
# load's wire is shortened as well as its net's load. A net that a port
# drives gets its buffer at the port instead (clock_port_buffer).
# Returns the count of buffers.
proc clock_slew_split {nets aim toward} {
  set block [ord::get_db_block]
  set count 0
  set cell_driven {}
  foreach name $nets {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] > 0} {
      clock_port_buffer $net BUFx12f_ASAP7_75t_L gate_swap_clock_port
      incr count
    } else {
      lappend cell_driven $name
    }
  }
  if {![llength $cell_driven]} {
    return $count
  }
  set names [lmap name $cell_driven {regsub -all {[][{}()*+?.\\^$|]} $name {\\&}}]
  set skip "^(?!([join $names |])\$)"
  return [expr {$count + [split_clock_clusters $aim BUFx12f_ASAP7_75t_L gate_swap_clock_split $skip 30 $toward]}]
}

# The SDC drives every input through a BUFx4, so a clock port whose net
# runs to the middle of the block is slow at its far end however that end
# is split: the ECO's split buffer at the scheduler's tree root read
# 80.15 ps at SS on such a net (run scheduler-23). clock_port_buffer puts
# a buffer just inside the port's pin to drive all of the net's loads.
proc clock_port_buffer {net buffer_cell prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master ${prefix}_[$net getName]]
  set branch [odb::dbNet_create $block ${prefix}_net_[$net getName]]
  $branch setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 926 [format "clock_port_buffer: %s at (%.1f, %.1f) um drives the %d loads of %s" \
    $buffer_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [$branch getITerms]] [$net getName]]
}
