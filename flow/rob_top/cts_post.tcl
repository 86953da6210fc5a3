# ============================================================================
# cts_post.tcl : rob_top register tree delay and partition clock trunk
# ============================================================================
source $::env(FLOW_SCRIPTS)/clock_tree.tcl
global rob_macro_clock_pins

set block [ord::get_db_block]
set ::block $block
set dbu   [$block getDbUnitsPerMicron]
set ::dbu $dbu

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

set ::pad_cell BUFx4_ASAP7_75t_L

# The top's own flops share the window of the partitions' flops, one
# partition tree later than the partition pins.
set partition_target [expr {$::env(TOP_PARTITION_LATENCY) * 1e-12}]
# The register target sits at the partitions' own registers: partition
# pins at 250 ps plus about 245 ps inside each partition at the slow corner
# (244 in the slice, 249 in the scheduler, mid-way between early and late,
# run measure-2). At 510 ps the top's registers came out 27 ps after the
# partitions' in flat timing, and the crossbar's input registers missed
# hold there by 19.2 ps against input delays that count from the flat mean
# (run measure-2). The padding stops within about one pad buffer above its
# target, so the target is set 10 ps under the 495 ps aimed at.
set register_target  485e-12
set partition_spread [expr {$::env(TOP_PARTITION_SPREAD) * 1e-12}]

set clock_port [$block findBTerm core_clk]
set root       [$clock_port getNet]
lassign [centre [$clock_port getBBox]] port_x port_y
set port_x [expr {$port_x / double($dbu)}]
set port_y [expr {$port_y / double($dbu)}]

proc register_mean {} {
  return [lindex [window core_clk slow] 1]
}

# ----------------------------------------------------------------------------
# Register tree into the top's window
# ----------------------------------------------------------------------------
estimate_parasitics -placement
lassign [window core_clk slow] low mean high sinks
utl::info FLW 951 [format "Register tree as built: %d sinks, %.1f / %.1f / %.1f ps" \
  $sinks [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}]]

report_groups [register_groups core_clk slow]
set moved [rehang_late core_clk slow 40e-12]
estimate_parasitics -placement
utl::info FLW 954 "$moved late registers moved to a nearer leaf"

# A leaf whose registers' clock pins see slow edges gets a buffer among
# them: one leaf read 91 ps at the typical corner against 60 ps
# (u_ready_control, run rob_top-6). Only leaves are split, ahead of the
# padding below, which lifts the early registers to the window; a split
# higher in the tree pushed whole branches past it (run rob_top-8). The
# partition trunk is balanced below.
set split [split_slow_clock_loads $::env(TOP_CLOCK_SLEW) BUFx4_ASAP7_75t_L top_clock_split {^partition_clock} 1]
estimate_parasitics -placement
utl::info FLW 959 "$split clock nets split for slew"
report_groups [register_groups core_clk slow]

# Early registers of the ungated tree are lifted toward the mean. The tree
# builder spread the 449 registers that no clock gate drives from 206 to
# 304 ps at the slow corner (mean 265) while the four gated groups stayed
# within 30 ps, and sign-off read u_crossbar/group_valid[2], an early
# ungated port register, 76.4 ps before the registers' mean at SS against
# 58.8 ps (5% of the period; run rob_top-12). Each round puts, for every
# leaf net, one buffer ahead of its registers that are more than
# TOP_EARLY_LIMIT before the mean, among them; one buffer adds about 15 to
# 20 ps. The root padding below moves every register alike.
# The reset synchronizers are left early: they are no port registers, and
# their release paths run through the top's reset distribution into the
# partitions' registers. Lifted, the core synchronizer launched at 499.6 ps
# against a capture at 466.9 ps in the scheduler, and flat timing missed
# setup there by 4.7 ps (run measure-3).
proc lift_early {clock corner limit rounds} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [dict get $means $corner]
    set early [dict create]
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner] || [dict get $corners $corner] >= $mean - $limit} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[gate_above $net] ne "root"} {
        continue
      }
      if {[string match {u_*_reset_sync*} [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
        continue
      }
      dict lappend early [$net getName] $pin
    }
    if {![dict size $early]} {
      break
    }
    set count 0
    dict for {net_name loads} $early {
      set xs {}
      set ys {}
      foreach pin $loads {
        lassign [centre [[[sta::sta_to_db_pin $pin] getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
      incr total
      incr count
      pad_once $loads [list $x $y] early_clock_pad_$total
    }
    estimate_parasitics -placement
    utl::info FLW 962 [format "Round %d: %d leaf nets with registers over %.0f ps before the mean of %.1f ps got a buffer" \
      $round $count [expr {$limit * 1e12}] [expr {$mean * 1e12}]]
  }
  return $total
}
# Four rounds still left one leaf net early (round 3 of run rob_top-16), and
# sign-off read u_crossbar/group_valid[2] 62.1 ps before the port
# registers' mean against 58.8 ps
set lifted [lift_early core_clk slow [expr {$::env(TOP_EARLY_LIMIT) * 1e-12}] 8]
utl::info FLW 963 "$lifted buffers ahead of early registers"
report_groups [register_groups core_clk slow]

set register_loads [get_pins -of_objects [get_nets [$root getName]] -filter "direction == input"]
set register_pads [pad_ahead $register_loads [list $port_x [expr {$port_y + 3.0}]] \
  [expr {$register_target - 6e-12}] register_mean register_clock_pad 40]

# ----------------------------------------------------------------------------
# Ring clock tree to the same latency
# ----------------------------------------------------------------------------
# In shift both clocks come from the tester at one phase. The ring tree is
# padded to the core registers' latency, so that paths between the two
# clocks see no more skew than paths inside one.
proc ring_mean {} {
  return [lindex [window ring_clk slow] 1]
}
set ring_port [$block findBTerm ring_clk]
lassign [centre [$ring_port getBBox]] ring_x ring_y
set ring_loads [get_pins -of_objects [get_nets [[$ring_port getNet] getName]] -filter "direction == input"]
set ring_pads [pad_ahead $ring_loads [list [expr {$ring_x / double($dbu) - 3.0}] [expr {$ring_y / double($dbu)}]] \
  [expr {$register_target - 6e-12}] ring_mean ring_clock_pad 40]
lassign [window ring_clk slow] ring_low ring_mean ring_high ring_sinks
utl::info FLW 958 [format "ring_clk at slow: %d registers, min %.1f, mean %.1f, max %.1f ps, %d pad buffers" \
  $ring_sinks [expr {$ring_low * 1e12}] [expr {$ring_mean * 1e12}] [expr {$ring_high * 1e12}] $ring_pads]

# ----------------------------------------------------------------------------
# Partition clock trunk
# ----------------------------------------------------------------------------
# The partition pins were taken off before the tree (cts_pre.tcl). Each gets
# a chain of its own from a root buffer at the clock pin: north to the top
# of the band, then along it, with a repeater every 70 um and the last one
# under the pin. Shorter chains are then padded at their start to the
# longest, and the root to the target.
# With a BUFx4 root and a repeater every 100 um, the root's loads (each
# chain's first repeater and the pads beside it) read 113 to 119 ps and
# two second repeaters 99 and 106 ps at SS on the routed layout, against
# the specification's 80 ps for clock nets (run rob_top-13). The root is
# now of the trunk's own master, and the pitch 70 um: a wire's own delay
# grows with its length squared.
set trunk_master  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeat_pitch  70.0

proc place_buffer {name master x y input output} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set root_x [expr {$port_x + 3.0}]
set root_y [expr {$port_y + 3.0}]
set trunk_net [new_clock_net partition_clock]
place_buffer partition_clock_root $trunk_master $root_x $root_y $root $trunk_net

set partition_pins {}
set chain_starts {}
set index 0
foreach entry $rob_macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set pin_x [expr {$pin_x / double($dbu)}]
  set tap_y [expr {$pin_y / double($dbu) - 3.0}]

  # Points along the L from the root to the tap
  set length [expr {abs($pin_x - $root_x) + abs($tap_y - $root_y)}]
  set stages [expr {max(1, int(ceil($length / $repeat_pitch)))}]
  incr index
  set input $trunk_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    set rise  [expr {abs($tap_y - $root_y)}]
    if {$along <= $rise} {
      set x $root_x
      set y [expr {$root_y + $along}]
    } else {
      set x [expr {$root_x + ($pin_x > $root_x ? 1 : -1) * ($along - $rise)}]
      set y $tap_y
    }
    set output [new_clock_net partition_clock_net_${index}_$stage]
    set inst [place_buffer partition_clock_${index}_$stage $trunk_master $x $y $input $output]
    if {$stage == 1} {
      lappend chain_starts [$inst getName]
    }
    set input $output
  }
  $iterm connect $input
  lappend partition_pins $inst_name/$pin_name
}

estimate_parasitics -placement

proc partition_arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [pin_arrival $pin core_clk slow]
  }
  return $times
}

# Each chain that is more than the spread allowed behind the latest gets
# one pad buffer at its start in each round, since a pad also loads the
# root and moves every chain.
proc partition_arrivals_ps {pins} {
  return [lmap time [partition_arrivals $pins] {format %.1f [expr {$time * 1e12}]}]
}
utl::info FLW 956 "Partition pins before balancing: [partition_arrivals_ps $partition_pins] ps"
set heads [dict create]
foreach pin $partition_pins start $chain_starts {
  dict set heads $pin [get_pins $start/A]
}
set chain_pads 0
set ::pad_cell BUFx2_ASAP7_75t_L
for {set round 0} {$round < 12} {incr round} {
  set arrivals [partition_arrivals $partition_pins]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set behind 0
  foreach pin $partition_pins time $arrivals {
    if {$time < $latest - $partition_spread} {
      incr chain_pads
      # The pad stands beside the chain's head, so that the root drives
      # the long wire and the pad only a short one: a BUFx2 at the root
      # driving the wire to the head read over 75 ps at its load on the
      # routed layout (run rob_top-12).
      set head [sta::sta_to_db_pin [lindex [dict get $heads $pin] 0]]
      lassign [centre [[$head getInst] getBBox]] head_x head_y
      dict set heads $pin [pad_once [dict get $heads $pin] \
        [list [expr {$head_x / double($dbu)}] [expr {$head_y / double($dbu) + 1.0}]] \
        partition_chain_pad_$chain_pads]
      incr behind
    }
  }
  if {!$behind} {
    break
  }
  estimate_parasitics -placement
}
set ::pad_cell BUFx4_ASAP7_75t_L
utl::info FLW 957 "Partition pins after $chain_pads chain pads: [partition_arrivals_ps $partition_pins] ps"

proc partition_mean {} {
  set times [partition_arrivals $::partition_pins]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set ::partition_pins $partition_pins
set trunk_pads [pad_ahead [get_pins partition_clock_root/A] [list $root_x [expr {$root_y + 1.0}]] \
  [expr {$partition_target - 4e-12}] partition_mean partition_clock_pad 20]

# ----------------------------------------------------------------------------
# Window report
# ----------------------------------------------------------------------------
lassign [window core_clk slow] low mean high sinks
set summary [format "core_clk at slow: %d top registers, min %.1f, mean %.1f, max %.1f ps, %d pad buffers" \
  $sinks [expr {$low * 1e12}] [expr {$mean * 1e12}] [expr {$high * 1e12}] $register_pads]
append summary "\npartition pins, $trunk_pads pad buffers at the trunk root:"
foreach pin $partition_pins {
  append summary [format "\n  %-30s %.1f ps" $pin [expr {[pin_arrival $pin core_clk slow] * 1e12}]]
}
utl::info FLW 953 $summary
report_groups [register_groups core_clk slow]
set report [open $::env(REPORTS_DIR)/cts_window.txt w]
puts $report $summary
close $report

# ----------------------------------------------------------------------------
# Constraints on the built tree, then repair
# ----------------------------------------------------------------------------
utl::info FLW 955 "[buffer_bare_outputs BUFx2_ASAP7_75t_L] output ports buffered"

# The trunk and pad buffers are legalized before the tree is held
detailed_placement

source $::env(ROB_FLOW_SDC)
estimate_parasitics -placement
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing_helper -max_buffer_percent 60

# Hold buffers crowd the macro pin columns, so legalization may move cells
# further than the flow's default, without padding. The tree stays put.
set held [hold_tree_cells]
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {1500 300}
release_tree_cells $held
check_placement -verbose
