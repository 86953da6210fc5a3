# ============================================================================
# scan_mix_chains.tcl : restitch a rob_top database copy against its rules
# ============================================================================
# Environment: SCAN_DB (good rob_top database), SCAN_BROKEN_DB (copy to
# write), SCAN_CASE:
#   clock      the tenth flop of the ring_clk chain moves into chain 8,
#              after that chain's tenth flop
#   partition  the first flop of chain 8 moves in front of u_scheduler on
#              chain 0

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Next SI on a net, through buffers and inverters
proc next_si {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDF*" $master] && $pin eq "SI"} {
      return $iterm
    }
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      set found [next_si [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# SI pins of a chain's first flops, in order
proc chain_pins {chain count} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pins {}
  for {set position 1} {$position <= $count} {incr position} {
    set si [next_si $net]
    if {$si eq ""} {
      utl::error FLW 982 "Chain $chain ends before flop $position"
    }
    lappend pins $si
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $pins
}

proc move {pin net} {
  $pin disconnect
  $pin connect $net
}

# The ring_clk chain is the last
set last 0
while {[$block findBTerm "scan_in\[[expr {$last + 1}]\]"] ne "NULL"} {
  incr last
}

switch $::env(SCAN_CASE) {
  clock {
    lassign [lrange [chain_pins $last 11] 9 10] ring_si after_ring_si
    lassign [lrange [chain_pins 8 11] 9 10] core_si after_core_si
    set ring_flop [$ring_si getInst]
    set ring_input [$ring_si getNet]
    set ring_output [[$ring_flop findITerm QN] getNet]
    set core_output [[[$core_si getInst] findITerm QN] getNet]

    move $after_ring_si $ring_input
    move $after_core_si $ring_output
    move $ring_si $core_output
    puts "Moved [$ring_flop getName] from chain $last into chain 8"
  }
  partition {
    lassign [chain_pins 8 2] first_si second_si
    set flop [$first_si getInst]
    set scheduler_pin [[$block findInst u_scheduler] findITerm "scan_in\[0\]"]
    set chain_input [$first_si getNet]
    set scheduler_input [$scheduler_pin getNet]

    move $second_si $chain_input
    move $first_si $scheduler_input
    move $scheduler_pin [[$flop findITerm QN] getNet]
    puts "Moved [$flop getName] from chain 8 in front of u_scheduler on chain 0"
  }
  default {
    utl::error FLW 990 "SCAN_CASE is '$::env(SCAN_CASE)', neither clock nor partition"
  }
}
write_db $::env(SCAN_BROKEN_DB)
