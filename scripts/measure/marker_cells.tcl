# ============================================================================
# marker_cells.tcl : which cell masters sit under detailed route's markers
# ============================================================================
# Run from the project root in openroad:
#   ODB_FILE=... DRC_FILE=... [TYPE=eolKeepOut] [LAYER=M2] \
#     openroad -exit -no_init marker_cells.tcl
# Reads the router's marker report (violation type, srcs, bbox ... on Layer
# NAME), keeps the markers of TYPE on LAYER, and counts the standard cells
# whose outline a marker's box touches, by master. Prints each master's
# marker count, its instance count and markers per hundred instances,
# worst first. A diagnostic of pin access; it judges nothing. A report with
# no marker of the type, or a line it cannot read, stops it with an error.

foreach name {ODB_FILE DRC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts stderr "marker_cells: $name missing"
    exit 1
  }
}
set want_type  [expr {[info exists ::env(TYPE)] ? $::env(TYPE) : "eolKeepOut"}]
set want_layer [expr {[info exists ::env(LAYER)] ? $::env(LAYER) : "M2"}]

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Markers
set markers {}
set type ""
set handle [open $::env(DRC_FILE) r]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
    continue
  }
  if {[regexp {^\s*bbox\s*=} $line]} {
    if {![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*on Layer\s*(\S+)} \
            $line -> x0 y0 x1 y1 layer]} {
      puts stderr "marker_cells: cannot read '$line'"
      exit 1
    }
    if {$type eq $want_type && $layer eq $want_layer} {
      lappend markers [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
  }
}
close $handle
if {[llength $markers] == 0} {
  puts stderr "marker_cells: no $want_type marker on $want_layer in $::env(DRC_FILE)"
  exit 1
}

# Cells in 5 um buckets
set bucket [expr {5 * $dbu}]
array set grid {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
    continue
  }
  dict incr count_dict [$master getName]
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
    for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
      lappend grid($i,$j) $inst
    }
  }
}

set hits {}
foreach marker $markers {
  lassign $marker x0 y0 x1 y1
  set seen {}
  for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
    for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
      if {![info exists grid($i,$j)]} {
        continue
      }
      foreach inst $grid($i,$j) {
        set box [$inst getBBox]
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          dict set seen [$inst getName] [[$inst getMaster] getName]
        }
      }
    }
  }
  dict for {name master} $seen {
    dict incr hits $master
  }
}

puts [format "marker_cells: %d %s markers on %s" [llength $markers] $want_type $want_layer]
puts [format "  %-28s %8s %9s %10s" master markers instances "per 100"]
set rows {}
dict for {master n} $hits {
  set total [dict get $count_dict $master]
  lappend rows [list $master $n $total [expr {100.0 * $n / $total}]]
}
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 24] {
  lassign $row master n total rate
  puts [format "  %-28s %8d %9d %10.1f" $master $n $total $rate]
}
