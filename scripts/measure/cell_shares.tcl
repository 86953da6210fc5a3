# ============================================================================
# cell_shares.tcl : utilization, SLVT share and hold-buffer area of a level
# ============================================================================
# Run from the project root in openroad:
#   ODB_FILE=... DESIGN=rob_slice openroad -exit -no_init cell_shares.tcl
# Limits may be given as UTILIZATION_TARGET, UTILIZATION_TOLERANCE,
# SLVT_LIMIT and HOLD_LIMIT (percent).

set design $::env(DESIGN)
set label  [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $design}]
set failures 0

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
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $text]
}
proc inform {text} {
  global label
  puts [format "%-4s %-14s %s" "" $label $text]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set utilization_targets [dict create rob_slice 54.0 rob_scheduler 52.0]
set utilization_target  [env_or UTILIZATION_TARGET \
  [expr {[dict exists $utilization_targets $design] ? [dict get $utilization_targets $design] : ""}]]
set utilization_tolerance [env_or UTILIZATION_TOLERANCE 1.0]
set slvt_limit [env_or SLVT_LIMIT 35.0]
set hold_limit [env_or HOLD_LIMIT 10.0]
set partition  [expr {$design in {rob_slice rob_scheduler}}]

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![file readable [env_or ODB_FILE ""]]} {
  judge 0 "database '[env_or ODB_FILE ""]' cannot be read"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  judge 0 "database holds [$block getName], not $design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Fill is FILLER and DECAP, as the platform's fill list holds both and the
# flow places decaps nowhere else. Taps count in the utilization, and are
# left out of the shares, which makes the shares the higher.
set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
set fill_area   0.0
set cells       0
set slvt_cells  0
set slvt_area   0.0
set hold_cells  0
set hold_area   0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match "TAPCELL*" $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  if {[string match "*_SL" $name]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }

  # Hold repair names its buffers holdN
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}
if {$cells == 0} {
  judge 0 "no standard cells in the database"
  exit 1
}

set logic_area [expr {$cell_area - $tap_area}]
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set text [format "utilization %.2f %% (cells and taps %.1f um2 over core %.1f less macros %.1f um2; fill %.1f um2 left out)" \
  $utilization $cell_area $core_area $macro_area $fill_area]
if {$utilization_target eq ""} {
  inform "$text, no target"
} else {
  judge [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "$text, target $utilization_target +/- $utilization_tolerance"
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] [format "SLVT %d of %d cells, %.2f %% (limit %s %%); %.2f %% of cell area" \
  $slvt_cells $cells $slvt_share $slvt_limit [expr {100.0 * $slvt_area / $logic_area}]]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set hold_share [expr {100.0 * $hold_area / $logic_area}]
set text [format "hold buffers %d, %.1f um2, %.2f %% of cell area (limit under %s %%)" \
  $hold_cells $hold_area $hold_share $hold_limit]
if {$hold_cells > 0} {
  append text ", masters [lsort -stride 2 -index 0 $hold_masters]"
}
if {$partition} {
  judge [expr {$hold_share < $hold_limit}] $text
} else {
  inform "$text, not judged outside a partition"
}

puts "cell_shares $label: $failures failures"
if {$failures > 0} {
  exit 1
}
