# ============================================================================
# place_pins.tcl : rob_top pins by edge, lined up with the partitions
# ============================================================================

source flow/rob_top/geometry.tcl

# ORFS sources this file inside a procedure
global block dbu geometry die_width die_height used_tracks track_pitch track_start

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set geometry [top_geometry]
lassign [dict get $geometry die] die_x0 die_y0 die_width die_height

set track_pitch 0.048
set track_start 0.012
set used_tracks [dict create south {} north {} west {} east {}]

proc snap_to_track {coordinate} {
  global track_pitch track_start
  set steps [expr {round(($coordinate - $track_start) / $track_pitch)}]
  return [expr {$track_start + $steps * $track_pitch}]
}

# One pin on a track of its edge; two pins on one track stop the run
proc put_pin {name edge position} {
  global block die_width die_height used_tracks
  set position [snap_to_track $position]
  set key [format "%.3f" $position]
  if {[lsearch -exact [dict get $used_tracks $edge] $key] >= 0} {
    utl::error FLW 971 "Pin $name would share the $edge track at $key um"
  }
  dict lappend used_tracks $edge $key
  switch $edge {
    south {place_pin -pin_name $name -layer M5 -location [list $position 0.15] \
             -pin_size {0.024 0.3} -force_to_die_boundary}
    north {place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - 0.15}]] \
             -pin_size {0.024 0.3} -force_to_die_boundary}
    west  {place_pin -pin_name $name -layer M4 -location [list 0.15 $position] \
             -pin_size {0.3 0.024} -force_to_die_boundary}
    east  {place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.15}] $position] \
             -pin_size {0.3 0.024} -force_to_die_boundary}
  }
}

# Centre of a partition pin in die coordinates, as the partition is placed
proc pin_centre {inst_name mterm} {
  global dbu geometry
  lassign [dict get $geometry origins $inst_name] x y
  set box [$mterm getBBox]
  return [list [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# The one top port on the net of a partition pin
proc port_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set ports [$net getBTerms]
  if {[llength $ports] != 1} {
    return ""
  }
  return [lindex $ports 0]
}

proc partition_pins {inst_name pattern} {
  global block
  set found {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[regexp $pattern [$mterm getName]]} {
      lappend found [list $iterm $mterm]
    }
  }
  return $found
}

set placed {}

# ----------------------------------------------------------------------------
# North: egress and credits straight above each slice's own pin
# ----------------------------------------------------------------------------
for {set slice 0} {$slice < 4} {incr slice} {
  foreach pair [partition_pins u_slice$slice {^(egr_|crd_)}] {
    lassign $pair iterm mterm
    set port [port_of $iterm]
    if {$port eq ""} {
      utl::error FLW 972 "u_slice$slice/[$mterm getName] has no port of its own"
    }
    put_pin [$port getName] north [lindex [pin_centre u_slice$slice $mterm] 0]
    lappend placed [$port getName]
  }
}

# ----------------------------------------------------------------------------
# South, centre: clock and reset
# ----------------------------------------------------------------------------
# The link-group pins keep clear of this window
set centre [snap_to_track [expr {$die_width / 2.0}]]
set clock_window [list [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
put_pin core_clk   south $centre
put_pin core_rst_n south [expr {$centre + 0.48}]
lappend placed core_clk core_rst_n

# ----------------------------------------------------------------------------
# South: requests under the scheduler's own pins
# ----------------------------------------------------------------------------
foreach pair [partition_pins u_scheduler {^req_}] {
  lassign $pair iterm mterm
  set port [port_of $iterm]
  if {$port eq ""} {
    utl::error FLW 972 "u_scheduler/[$mterm getName] has no port of its own"
  }
  put_pin [$port getName] south [lindex [pin_centre u_scheduler $mterm] 0]
  lappend placed [$port getName]
}

# ----------------------------------------------------------------------------
# South: partition chain inputs under the scheduler's scan_in pins
# ----------------------------------------------------------------------------
# These chains enter the scheduler at the west end straight from the pins.
# From the east edge, the run across the die failed setup after the pins'
# 470 ps input delay (run rob_top-2).
foreach pair [partition_pins u_scheduler {^scan_in}] {
  lassign $pair iterm mterm
  set port [port_of $iterm]
  if {$port eq ""} {
    utl::error FLW 972 "u_scheduler/[$mterm getName] has no port of its own"
  }
  put_pin [$port getName] south [lindex [pin_centre u_scheduler $mterm] 0]
  lappend placed [$port getName]
}

# ----------------------------------------------------------------------------
# South: link group g under u_slice<g>, across that slice's in_ pins
# ----------------------------------------------------------------------------
# In the order of the slice's pins, so that its own beats go straight up
for {set group 0} {$group < 4} {incr group} {
  set low  1e9
  set high -1e9
  foreach pair [partition_pins u_slice$group {^in_}] {
    set x [lindex [pin_centre u_slice$group [lindex $pair 1]] 0]
    set low  [expr {min($low, $x)}]
    set high [expr {max($high, $x)}]
  }

  set names [list "cell_valid\[$group\]" "cell_first\[$group\]"]
  foreach {base width} {cell_slot 9 cell_data 256 cell_crc 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$base\[[expr {$group * $width + $bit}]\]"
    }
  }

  # Free tracks of the span, outside the clock window, taken evenly
  set tracks {}
  for {set x [snap_to_track $low]} {$x <= $high + 1e-6} {set x [expr {$x + $track_pitch}]} {
    if {$x < [lindex $clock_window 0] || $x > [lindex $clock_window 1]} {
      lappend tracks $x
    }
  }
  if {[llength $tracks] < [llength $names]} {
    utl::error FLW 973 "Link group $group needs [llength $names] tracks under u_slice$group, has [llength $tracks]"
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 974 "Port $name missing"
    }
    put_pin $name south [lindex $tracks [expr {int($index * $step + $step / 2.0)}]]
    lappend placed $name
    incr index
  }
}

# ----------------------------------------------------------------------------
# West: grants beside the scheduler's grant pins, block ready above them
# ----------------------------------------------------------------------------
set top_grant 0.0
foreach pair [partition_pins u_scheduler {^gnt_}] {
  lassign $pair iterm mterm
  set port [port_of $iterm]
  if {$port eq ""} {
    utl::error FLW 972 "u_scheduler/[$mterm getName] has no port of its own"
  }
  set y [lindex [pin_centre u_scheduler $mterm] 1]
  put_pin [$port getName] west $y
  lappend placed [$port getName]
  set top_grant [expr {max($top_grant, $y)}]
}
put_pin rob_ready west [expr {$top_grant + 0.384}]
lappend placed rob_ready

# ----------------------------------------------------------------------------
# East: ring and scan, low on the edge where the ring nodes sit
# ----------------------------------------------------------------------------
# The partition chains' inputs are already placed, and every other scan pin
# goes here
set east_names {}
foreach base {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data
              scan_en scan_in scan_out} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] >= 0} {
      continue
    }
    if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - bit]} {
      lappend bits [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    utl::error FLW 974 "Port $base missing"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend east_names [lindex $bit 1]
  }
}
set y [expr {$::env(TOP_CORE_MARGIN) + 2.0}]
foreach name $east_names {
  put_pin $name east $y
  lappend placed $name
  set y [expr {$y + 0.384}]
}

# ----------------------------------------------------------------------------
# Every signal port is placed exactly once
# ----------------------------------------------------------------------------
set placed [lsort $placed]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  utl::error FLW 975 "A port was placed twice"
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact -sorted $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 976 "[llength $missing] ports have no edge: [lrange $missing 0 9]"
}
utl::info FLW 977 "rob_top: [llength $placed] pins placed"
