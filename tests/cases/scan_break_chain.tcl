# ============================================================================
# scan_break_chain.tcl : open one SI pin on chain 2 of a database copy
# ============================================================================
# Environment: SCAN_DB (good database), SCAN_BROKEN_DB (copy to write).
# The hundredth flop of chain 2 loses its SI, so the rest of that chain is
# fed from an undriven pin and no pattern can reach scan_out[2].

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

set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set position 1} {$position <= 100} {incr position} {
  set si [next_si $net]
  if {$si eq ""} {
    utl::error FLW 941 "Chain 2 ends before flop $position"
  }
  set net [[[$si getInst] findITerm QN] getNet]
}

puts "Opening SI of [[$si getInst] getName], flop 100 of chain 2"
$si disconnect
write_db $::env(SCAN_BROKEN_DB)
