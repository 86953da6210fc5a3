# ============================================================================
# local_density.tcl : local cell and pin density of a placed level
# ============================================================================
# Run from the project root in openroad:
#   ODB_FILE=... [BIN_UM=2.7] openroad -exit -no_init local_density.tcl
# Prints, over square bins of the core that no macro or its halo covers,
# the distribution of standard-cell area share and of signal pins per um2
# (median, 90th and 99th percentile, largest), and the five bins with the
# most pins with the units that own most of their cells. Taps and fill are
# left out; a cell counts in the bin that holds its origin. A diagnostic
# for detailed route's pin access; it judges nothing.

if {![info exists ::env(ODB_FILE)] || ![file exists $::env(ODB_FILE)]} {
  puts stderr "local_density: ODB_FILE missing"
  exit 1
}
read_db $::env(ODB_FILE)
set bin [expr {[info exists ::env(BIN_UM)] ? $::env(BIN_UM) : 2.7}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set nx [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $bin)}]
set ny [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $bin)}]

# Bins that touch a macro, with 2.16 um of halo, are left out
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set bx0 [expr {int((([$box xMin] / double($dbu)) - 2.16 - $x0) / $bin)}]
  set bx1 [expr {int((([$box xMax] / double($dbu)) + 2.16 - $x0) / $bin)}]
  set by0 [expr {int((([$box yMin] / double($dbu)) - 2.16 - $y0) / $bin)}]
  set by1 [expr {int((([$box yMax] / double($dbu)) + 2.16 - $y0) / $bin)}]
  for {set i $bx0} {$i <= $bx1} {incr i} {
    for {set j $by0} {$j <= $by1} {incr j} {
      dict set blocked "$i,$j" 1
    }
  }
}

array set area {}
array set pins {}
array set owners {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set i [expr {int(($x / double($dbu) - $x0) / $bin)}]
  set j [expr {int(($y / double($dbu) - $y0) / $bin)}]
  if {$i < 0 || $j < 0 || $i >= $nx || $j >= $ny} {
    continue
  }
  set key "$i,$j"
  set signal 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      incr signal
    }
  }
  if {![info exists area($key)]} {
    set area($key) 0.0
    set pins($key) 0
  }
  set area($key) [expr {$area($key) + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr pins($key) $signal
  set unit [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set unit top
  }
  regsub {\[.*} $unit {} unit
  dict incr owners($key) $unit
  incr cells
}

set shares {}
set densities {}
set rows {}
for {set i 0} {$i < $nx} {incr i} {
  for {set j 0} {$j < $ny} {incr j} {
    set key "$i,$j"
    if {[dict exists $blocked $key]} {
      continue
    }
    set a [expr {[info exists area($key)] ? $area($key) : 0.0}]
    set p [expr {[info exists pins($key)] ? $pins($key) : 0}]
    lappend shares [expr {$a / ($bin * $bin)}]
    lappend densities [expr {$p / ($bin * $bin)}]
    lappend rows [list $key $p $a]
  }
}
if {[llength $shares] == 0} {
  puts stderr "local_density: no free bin"
  exit 1
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}
puts [format "local_density: %s, %d cells, %d free bins of %.2f um" \
  [file tail $::env(ODB_FILE)] $cells [llength $shares] $bin]
foreach {label values unit} [list "cell area share" $shares "" "signal pins per um2" $densities ""] {
  puts [format "  %-20s median %6.3f  p90 %6.3f  p99 %6.3f  max %6.3f" $label \
    [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] \
    [lindex [lsort -real $values] end]]
}
puts "  bins with the most pins (column,row: pins, cell area share, owners):"
foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 4] {
  lassign $row key p a
  set top {}
  if {[info exists owners($key)]} {
    set top [lrange [lsort -integer -decreasing -stride 2 -index 1 $owners($key)] 0 5]
  }
  puts [format "    %-7s %4d pins  %.2f  %s" $key $p [expr {$a / ($bin * $bin)}] $top]
}
