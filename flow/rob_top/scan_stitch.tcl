# ============================================================================
# scan_stitch.tcl : rob_top's own scan chains, one clock each
# ============================================================================
# The RTL wires chains 0 to SCAN_CHAINS-1 through the partitions, and this
# script leaves them alone. The top's scan flops go on the chains above
# them, core_clk flops on all but the last and ring_clk flops on the last,
# so that no chain changes clock and shift needs no lockup latch.
#
# Both ends of every chain are on the east edge. Each clock's flops are cut
# by y into two strips per chain, and a chain runs west along its lower
# strip and back east along the upper one, so that no link crosses the die
# from a pin.

# ORFS sources this file inside a procedure
global block

set block [ord::get_db_block]
set partition_chains $::env(SCAN_CHAINS)

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
               [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc find_port {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 991 "Port $name missing"
  }
  return $port
}

# Clock port behind a flop, through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 992 "No clock port found behind [$inst getName]"
}

# Chains of one clock: strips by y, west along the lower, east along the upper
proc loops {flops chain_count} {
  set by_y  [lsort -integer -index 1 $flops]
  set count [llength $by_y]
  set strips [expr {2 * $chain_count}]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order {}
    foreach {strip direction} [list [expr {2 * $chain}] -decreasing [expr {2 * $chain + 1}] -increasing] {
      set first [expr {$strip * $count / $strips}]
      set last  [expr {($strip + 1) * $count / $strips - 1}]
      foreach flop [lsort -integer $direction -index 0 [lrange $by_y $first $last]] {
        lappend order [lindex $flop 2]
      }
    }
    lappend chains $order
  }
  return $chains
}

# ----------------------------------------------------------------------------
# Chain count from the ports
# ----------------------------------------------------------------------------
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
find_port "scan_out\[[expr {$port_count - 1}]\]"
set top_chains  [expr {$port_count - $partition_chains}]
set core_chains [expr {$top_chains - 1}]
if {$core_chains < 1} {
  utl::error FLW 993 "$port_count scan_in ports leave the top fewer than two chains of its own"
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match "SDF*" [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 995 "Scan flop [$inst getName] is not placed"
  }
  lassign [centre $inst] x y
  switch [clock_port $inst] {
    core_clk {lappend core_flops [list $x $y $inst]}
    ring_clk {lappend ring_flops [list $x $y $inst]}
    default  {utl::error FLW 996 "[$inst getName] is on neither core_clk nor ring_clk"}
  }
}
if {[llength $core_flops] < 2 * $core_chains || [llength $ring_flops] < 2} {
  utl::error FLW 997 "Too few scan flops: [llength $core_flops] on core_clk, [llength $ring_flops] on ring_clk"
}
set chains [concat [loops $core_flops $core_chains] [loops $ring_flops 1]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set link 0
for {set index 0} {$index < $top_chains} {incr index} {
  set chain [expr {$partition_chains + $index}]
  set order [lindex $chains $index]

  # Head: the net that scan_in drives, past its port buffer
  set port [find_port "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "top_scan_in_$chain"]
    $port connect $net
  }
  while {[llength [sinks_of $net]] == 1} {
    set buffer [[lindex [sinks_of $net] 0] getInst]
    if {![is_buffer $buffer]} {
      break
    }
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "top_scan_in_buffered_$chain"]
      [$buffer findITerm Y] connect $net
    }
  }
  if {[llength [sinks_of $net]] > 0} {
    utl::error FLW 998 "scan_in\[$chain\] already has loads"
  }

  set previous $net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "top_scan_link_$link"]
      $output connect $previous
      incr link
    }
  }
  set tail [lindex $order end]
  if {[string match "*first_stage*" [$tail getName]]} {
    utl::error FLW 999 "Chain $chain ends on synchronizer first stage [$tail getName]"
  }

  # Tail: cut scan_out from its tie cell, behind a port buffer that serves
  # it alone, and drive it from the last flop
  set port [find_port "scan_out\[$chain\]"]
  set cut  $port
  set net  [$port getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    set others [llength [sinks_of $net]]
    set ports  [$net getBTermCount]
    if {$cut eq $port} {
      incr ports -1
    } else {
      incr others -1
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]] || $others > 0 || $ports > 0} {
      break
    }
    set cut [[$driver getInst] findITerm A]
    set net [$cut getNet]
  }
  set old_net [$cut getNet]
  $cut disconnect
  $cut connect $previous

  if {$old_net ne "NULL" && [$old_net getBTermCount] == 0 && [llength [sinks_of $old_net]] == 0} {
    set driver [driver_of $old_net]
    if {$driver eq ""} {
      odb::dbNet_destroy $old_net
    } elseif {[string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $old_net
    } else {
      utl::error FLW 986 "scan_out\[$chain\] was driven by [[$driver getInst] getName], not a tie cell"
    }
  }

  set clock [expr {$index < $core_chains ? "core_clk" : "ring_clk"}]
  utl::info FLW 987 "Chain $chain: [llength $order] $clock flops, [[lindex $order 0] getName] to [$tail getName]"
}

# ----------------------------------------------------------------------------
# No top flop may feed a partition
# ----------------------------------------------------------------------------
set crossed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "scan_in*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "" && [string match "SDF*" [[[$driver getInst] getMaster] getName]]} {
      lappend crossed "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $crossed] > 0} {
  utl::error FLW 988 "Top scan flops drive partition scan pins: [lrange $crossed 0 7]"
}
