# ============================================================================
# trace_chains.tcl : write a level's netlist and trace its scan chains
# ============================================================================
# Environment: SCAN_DB (database), SCAN_OUT (folder), SCAN_PARTITIONS
# (optional list of "module chains-file" pairs for the hard partitions that
# the level instances). The chain count is the width of scan_in.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
file mkdir $out_dir

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set output_count 0
while {[$block findBTerm "scan_out\[$output_count\]"] ne "NULL"} {
  incr output_count
}
if {$chain_count == 0 || $output_count != $chain_count} {
  utl::error FLW 989 "$chain_count scan_in and $output_count scan_out ports"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/netlist.v

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------
# Each line of a partition's file reads "chain N length L invert P".
set partition_chains {}
if {[info exists ::env(SCAN_PARTITIONS)]} {
  foreach {module path} $::env(SCAN_PARTITIONS) {
    set handle [open $path]
    while {[gets $handle line] >= 0} {
      if {[regexp {^chain (\d+) length (\d+) invert (\d)$} $line -> chain length invert]} {
        dict set partition_chains $module $chain [list $length $invert]
      } elseif {[regexp {^chain (\d+) broken} $line -> chain]} {
        dict set partition_chains $module $chain broken
      }
    }
    close $handle
  }
}

# ----------------------------------------------------------------------------
# Clock port of a flop, back through clock buffers and clock gates
# ----------------------------------------------------------------------------
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# From a net, follow buffers and inverters to the next chain element: the SI
# of a scan flop, the scan_in pin of a partition or a scan_out port. Exactly
# one must be reachable, or the chain is reported broken.
proc next_elements {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry current inversions
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match "SDF*" $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
        lappend found [list partition $iterm $inversions]
      } elseif {[regexp {^(BUF|HB|CKBUF)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $inversions]
        }
      } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + 1}]]
        }
      }
    }
  }
  return $found
}

set on_chain {}
set report [open $out_dir/chains.txt w]
set failures 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length   0
  set local    0
  set invert   0
  set segments {}
  set clocks   {}
  set problem  ""
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "open net after element $length"
      break
    }
    set found [next_elements $net]
    if {[llength $found] != 1} {
      set problem "[llength $found] successors on net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind object inversions
    set invert [expr {($invert + $inversions) % 2}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "ends at [$object getName]"
      }
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$object getName]]} {
        set problem "loops at [$object getName]"
        break
      }
      dict set on_chain [$object getName] $chain
      incr length
      incr local
      set clock [clock_port $object]
      if {$clock eq ""} {
        set problem "no clock port found behind [$object getName]"
        break
      }
      if {$clock ni $clocks} {
        lappend clocks $clock
      }
      set invert [expr {1 - $invert}]
      set net [[$object findITerm QN] getNet]
      continue
    }

    # Partition: its own chain of the same number, from scan_in to scan_out
    set inst   [$object getInst]
    set module [[$inst getMaster] getName]
    set pin    [[$object getMTerm] getName]
    if {$pin ne "scan_in\[$chain\]"} {
      set problem "enters [$inst getName] at $pin"
      break
    }
    if {![dict exists $partition_chains $module $chain]} {
      set problem "no chain file for $module"
      break
    }
    set inner [dict get $partition_chains $module $chain]
    if {$inner eq "broken"} {
      set problem "chain $chain of $module is broken"
      break
    }
    lassign $inner inner_length inner_invert
    lappend segments "[$inst getName]:$inner_length"
    incr length $inner_length
    set invert [expr {($invert + $inner_invert) % 2}]
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
  }

  # A chain keeps to one clock, and a chain through the partitions holds
  # none of this level's own flops
  if {$problem eq "" && [llength $clocks] > 1} {
    set problem "mixes clocks [join $clocks { and }]"
  }
  if {$problem eq "" && [llength $segments] > 0 && $local > 0} {
    set problem "holds $local flops of this level beside partitions"
  }

  if {$problem ne ""} {
    puts $report "chain $chain broken after $length flops: $problem"
    puts "Chain $chain: BROKEN after $length flops: $problem"
    incr failures
  } else {
    puts $report "chain $chain length $length invert $invert"
    set detail [concat [list "$local in this level"] $segments]
    if {[llength $clocks] > 0} {
      lappend detail [lindex $clocks 0]
    }
    puts "Chain $chain: $length flops ([join $detail {, }]), inverts $invert"
  }
}

# ----------------------------------------------------------------------------
# Flops off every chain
# ----------------------------------------------------------------------------
set scan_flops 0
set off_chain  {}
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
puts "Scan flops in this level: $scan_flops, off every chain: [llength $off_chain]"
foreach name [lrange $off_chain 0 9] {
  puts "  off chain: $name"
}
puts $report "off_chain [llength $off_chain]"
close $report
