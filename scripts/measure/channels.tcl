# ============================================================================
# channels.tcl : channel widths between the partitions of rob_top
# ============================================================================
# Run from the project root in openroad:
#   ODB_FILE=... openroad -exit -no_init channels.tcl
# CHANNEL_LIMIT (um) may replace the limit of 12 um.

set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 12.0}]
set partitions {u_scheduler u_slice0 u_slice1 u_slice2 u_slice3}
set failures 0

proc judge {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] rob_top $text]
}
proc inform {text} {
  puts [format "%-4s %-14s %s" "" rob_top $text]
}

if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
  judge 0 "database '[expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : ""}]' cannot be read"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Partitions, west to east
# ----------------------------------------------------------------------------
set placed {}
foreach name $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    judge 0 "partition $name is not in the database"
    continue
  }
  if {![$inst isPlaced]} {
    judge 0 "partition $name is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend placed [list [$box xMin] $name $box]
}
if {[llength $placed] != [llength $partitions]} {
  exit 1
}
set placed [lsort -integer -index 0 $placed]

# ----------------------------------------------------------------------------
# Channels between neighbours that share a height range
# ----------------------------------------------------------------------------
set channels 0
for {set i 1} {$i < [llength $placed]} {incr i} {
  lassign [lindex $placed [expr {$i - 1}]] - west west_box
  lassign [lindex $placed $i] - east east_box
  set shared [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
  if {$shared <= 0} {
    inform "$west and $east share no height, no channel"
    continue
  }
  incr channels
  set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  judge [expr {$width >= 0 && $width <= $channel_limit}] \
    [format "channel %s to %s %.3f um over %.1f um of height (limit %s um)" \
       $west $east $width [um $shared] $channel_limit]
}
if {$channels == 0} {
  judge 0 "no channel between partitions found"
}

# ----------------------------------------------------------------------------
# Band and edges
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set lowest  [tcl::mathfunc::min {*}[lmap entry $placed {[lindex $entry 2] yMin}]]
set highest [tcl::mathfunc::max {*}[lmap entry $placed {[lindex $entry 2] yMax}]]
inform [format "south band %.3f um, north margin %.3f um, west edge %.3f um, east edge %.3f um (core edges, not judged)" \
  [um [expr {$lowest - [$core yMin]}]] [um [expr {[$core yMax] - $highest}]] \
  [um [expr {[[lindex $placed 0 2] xMin] - [$core xMin]}]] \
  [um [expr {[$core xMax] - [[lindex $placed end 2] xMax]}]]]

puts "channels rob_top: $failures failures"
if {$failures > 0} {
  exit 1
}
