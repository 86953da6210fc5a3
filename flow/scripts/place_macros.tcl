# ============================================================================
# place_macros.tcl : macro positions from the partition's data flow
# ============================================================================

# ORFS sources this file inside a procedure
global block dbu core_x0 core_y0 site_width row_height

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]

set row_height 0.27
set site_width 0.054

# Rows narrower than this beside a macro get no tap, so such a gap is closed
set min_row_gap 14.0

proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

proc macro_size {master_name} {
  global dbu
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Centre height of a macro's first M4 pin, as placed in this orientation
proc pin_offset {inst orientation} {
  global dbu
  set master [$inst getMaster]
  set height [expr {[$master getHeight] / double($dbu)}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$orientation in {MX R180}} {
      return [expr {$height - $centre}]
    }
    return $centre
  }
  utl::error FLW 937 "[$master getName] has no signal pin"
}

# x on the site grid and y on a row, with the pins on M4 tracks
proc place {entry x y orientation} {
  global core_x0 core_y0 site_width row_height
  set track_pitch 0.048
  set track_start 0.012
  set inst [lindex $entry 1]
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
  set offset [pin_offset $inst $orientation]
  set first_row [expr {round(($y - $core_y0) / $row_height)}]
  set chosen ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {$core_y0 + ($first_row + $step) * $row_height}]
    set phase [expr {fmod($candidate + $offset - $track_start, $track_pitch)}]
    if {$phase < 1e-4 || $track_pitch - $phase < 1e-4} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 938 "No row near $y puts [lindex $entry 0] on the M4 tracks"
  }
  place_macro -macro_name [lindex $entry 0] -location [list $x $chosen] \
    -orientation $orientation -exact
  utl::info FLW 931 [format "%-45s %8.3f %8.3f %s" [lindex $entry 0] $x $chosen $orientation]
}

proc find_one {entries pattern} {
  foreach entry $entries {
    if {[string match $pattern [lindex $entry 0]]} {
      return $entry
    }
  }
  utl::error FLW 932 "No macro matches $pattern"
}

lassign [macro_size fakeregfile_128x64] regfile_w regfile_h

# ----------------------------------------------------------------------------
# Placement per partition
# ----------------------------------------------------------------------------
switch $::env(DESIGN_NAME) {
  rob_slice {
    # West to east: payload pair of banks 0 and 1 with its logic column, the
    # regfile column, and the pair of banks 2 and 3. In each pair the west bank
    # is R180 and the east bank MX, so both pin edges face the column, read data
    # leaves at the north end and address and write data enter at the south
    # end. The regfiles stand back to back with bank 2 and face a channel on
    # their west side. The slot table sits south, nearer the grants and
    # arrivals, the order memory north, nearer the release logic.
    set banks [macros_of fakeram_256x128]
    set files [macros_of fakeregfile_128x64]
    if {[llength $banks] != 4 || [llength $files] != 2} {
      utl::error FLW 933 "rob_slice needs 4 payload macros and 2 regfiles"
    }
    lassign [macro_size fakeram_256x128] bank_w bank_h

    set channel 4.32
    set column [expr {($core_w - 4 * $bank_w - $regfile_w - $channel) / 2.0}]
    if {$column < 8.0} {
      utl::error FLW 934 [format "Payload column %.2f um is too narrow" $column]
    }

    # Egress logic north of the banks, input and CRC logic south. The north
    # strip takes the 512-bit read data into the egress registers and the
    # credit counters, which crowded a strip as high as the south one
    # (run slice-5), so it gets three fifths of the rows.
    set spare [expr {$core_h - $bank_h}]
    set south [expr {$spare * 0.4}]
    if {$spare - $south < $min_row_gap} {
      set south $spare
    }
    set bank_y [expr {$core_y0 + $south}]

    place [lindex $banks 0] $core_x0 $bank_y R180
    set x [expr {$core_x0 + $bank_w + $column}]
    place [lindex $banks 1] $x $bank_y MX
    set x [expr {$x + $bank_w + $channel}]

    set stack_gap 4.32
    set stack_y [expr {$bank_y + ($bank_h - 2 * $regfile_h - $stack_gap) / 2.0}]
    place [find_one $files *slot_table*]  $x $stack_y R0
    place [find_one $files *grant_order*] $x [expr {$stack_y + $regfile_h + $stack_gap}] R0

    # Bank 2 abuts the regfiles' backs, bank 3 the east core edge
    set x [expr {$x + ceil($regfile_w / $site_width) * $site_width}]
    place [lindex $banks 2] $x $bank_y R180
    set x [expr {$core_x1 - floor($bank_w / $site_width + 1) * $site_width}]
    place [lindex $banks 3] $x $bank_y MX
  }

  rob_scheduler {
    # The two request counter macros stand back to back on the centre line,
    # port 0 west facing west and port 1 east facing east, each beside its own
    # pipeline. Requests enter from the south, so a strip of rows is left
    # under them for the request registers.
    set files [macros_of fakeregfile_128x64]
    if {[llength $files] != 2} {
      utl::error FLW 935 "rob_scheduler needs 2 regfiles"
    }
    set south 16.2
    set centre [snap [expr {$core_x0 + $core_w / 2.0}] $site_width]
    place [lindex $files 0] [expr {$centre - $regfile_w}] [expr {$core_y0 + $south}] R0
    place [lindex $files 1] $centre [expr {$core_y0 + $south}] MY
  }

  default {
    utl::error FLW 936 "place_macros.tcl has no plan for $::env(DESIGN_NAME)"
  }
}
