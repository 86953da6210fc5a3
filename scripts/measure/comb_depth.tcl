# ============================================================================
# comb_depth.tcl : longest combinational run of a database's netlist
# ============================================================================
# Run from the project root in openroad:
#   ODB=DATABASE openroad -exit -no_init comb_depth.tcl
# Follows the nets from each cell's outputs to the inputs they drive, depth
# first, with registers (a cell with a clock pin), macros and partitions
# ending a run, and clock, power and ground nets left out. Prints the
# longest run in cells, the cell it starts from, and the number of back
# edges met (a combinational loop). A diagnostic of the timing graph's
# depth (run rob_top-10); it judges nothing. A missing database stops it.
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts stderr "comb_depth: ODB missing"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
# sequential or block: has a clock-like pin or is a macro
proc is_cut {inst} {
  set m [$inst getMaster]
  if {[$m isBlock]} {return 1}
  foreach mt [$m getMTerms] { if {[$mt getSigType] eq "CLOCK" || [$mt getName] in {CLK CK GCLK}} {return 1} }
  return 0
}
set id 0
foreach inst [$block getInsts] {
  set n [$inst getName]
  set cut($n) [is_cut $inst]
  set fan($n) {}
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    set net [$it getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach l [$net getITerms] {
      if {[$l isInputSignal]} { lappend fan($n) [[$l getInst] getName] }
    }
  }
}
puts "graph built"
# longest path (cells) starting at each non-visited node; iterative DFS, cycle detection
array set depth {}
array set state {}
set cycles 0
set best 0; set bestn ""
foreach n [array names fan] {
  if {[info exists state($n)]} continue
  set stack [list [list $n 0]]
  set state($n) 1
  while {[llength $stack]} {
    lassign [lindex $stack end] v i
    set kids $fan($v)
    if {$cut($v) && [llength $stack] > 1} { set kids {} }
    if {$i < [llength $kids]} {
      lset stack end 1 [expr {$i+1}]
      set k [lindex $kids $i]
      if {![info exists state($k)]} {
        set state($k) 1
        lappend stack [list $k 0]
      } elseif {$state($k) == 1 && !$cut($k)} { incr cycles }
    } else {
      set d 1
      foreach k $kids {
        if {$cut($k)} continue
        if {[info exists depth($k)] && $depth($k)+1 > $d} {set d [expr {$depth($k)+1}]}
      }
      set depth($v) $d
      set state($v) 2
      if {$d > $best} {set best $d; set bestn $v}
      set stack [lrange $stack 0 end-1]
    }
  }
}
puts "longest combinational run: $best cells from $bestn; back edges (loops) $cycles"
