# ============================================================================
# trace_chains.tcl : write a level's netlist and trace its scan chains
# ============================================================================
# Environment: SCAN_DB (database), SCAN_OUT (folder), SCAN_CHAINS (count),
# SCAN_PARTITIONS (optional list of "module chains-file" pairs for the hard
# partitions that the level instances).

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
set chain_count $::env(SCAN_CHAINS)
file mkdir $out_dir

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

  if {$problem ne ""} {
    puts $report "chain $chain broken after $length flops: $problem"
    puts "Chain $chain: BROKEN after $length flops: $problem"
    incr failures
  } else {
    puts $report "chain $chain length $length invert $invert"
    puts "Chain $chain: $length flops ($local in this level[expr {[llength $segments] ? ", [join $segments {, }]" : ""}]), inverts $invert"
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
