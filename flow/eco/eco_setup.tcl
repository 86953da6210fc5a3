# ============================================================================
# eco_setup.tcl : libraries, constraints and common steps of the ECOs
# ============================================================================
# ----------------------------------------------------------------------------
# Port delays as sign-off times them
# ----------------------------------------------------------------------------
# The project's SDCs count port delays from the register nearest the
# clock's mean arrival (at_mean_arrival of the sign-off helper). Sign-off
# picks that register again on the final database in each corner's own
# session, while the flow's SDC names the one that was nearest, over all
# corners at once, when the flow wrote it. At the top, the flow's register
# stood later at FF than sign-off's, and an input hold path that this
# session read 3 ps in hand read -0.84 ps at sign-off (run rob_top-16).
# So the port delays that name a reference pin are held back when the SDC
# is read (read_constraints) and set once parasitics are in place
# (port_delays_as_signoff), each moved by the difference between the
# named register's latency and that of sign-off's register at each
# corner, taking the worst of the corners for each check: an input's
# earliest arrival and an output's latest hold requirement are moved
# earlier, an input's latest arrival and an output's setup requirement
# later. The SDC written out keeps the port delays as read.
set ::port_delay_lines {}
set ::port_delays_set 0
proc port_delay_line {line} {
  return [expr {[regexp {^set_(input|output)_delay } $line] && [string match {*-reference_pin*} $line]}]
}
proc read_constraints {sdc} {
  set in [open $sdc]
  set lines [split [read $in] "\n"]
  close $in
  set rest {}
  foreach line $lines {
    if {[port_delay_line $line]} {
      lappend ::port_delay_lines $line
    } else {
      lappend rest $line
    }
  }
  set out [file tempfile held eco_constraints.sdc]
  puts $out [join $rest "\n"]
  close $out
  read_sdc $held
  file delete $held
}
# The register that this session's port delays count from, and how far
# its latency stands from that of sign-off's register (the one nearest the
# mean at each corner alone), by corner. It is the register whose
# distance changes least between corners; the flow's own stood 18.8 ps
# late at SS and 9.3 ps late at FF at the top (run rob_top-16), and a
# port delay moved by the worst of those would carry 9.5 ps of needless
# margin at the other corner.
proc signoff_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    utl::error FLW 942 "no propagated latency on $clock to set its port delays from"
  }
  set chosen [dict create]
  dict for {corner mean} $means {
    set best ""
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} {
        continue
      }
      set off [expr {abs([dict get $corners $corner] - $mean)}]
      if {$best eq "" || $off < $best} {
        set best $off
        dict set chosen $corner [dict get $corners $corner]
      }
    }
  }
  set ranked {}
  dict for {pin corners} $pins {
    set offsets [dict create]
    foreach corner [dict keys $means] {
      if {![dict exists $corners $corner]} {
        set offsets {}
        break
      }
      dict set offsets $corner [sta::time_sta_ui [expr {[dict get $corners $corner] - [dict get $chosen $corner]}]]
    }
    if {![dict size $offsets]} {
      continue
    }
    set values [dict values $offsets]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set far [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
    lappend ranked [list $spread $far [sta::get_full_name $pin] $pin $offsets]
  }
  # A reference pin counts from the rising edge where the clock is not
  # inverted, as at_mean_arrival requires
  foreach entry [lsort -real -index 1 [lsort -real -index 0 $ranked]] {
    lassign $entry spread far label pin offsets
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name]} {
      return [list $label $offsets]
    }
  }
  utl::error FLW 943 "no register of $clock to count port delays from"
}
proc port_delays_as_signoff {} {
  if {$::port_delays_set} {
    return
  }
  set ::port_delays_set 1
  set references [dict create]
  foreach line $::port_delay_lines {
    # As write_sdc writes them; any other form stops the session
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> kind value clock side reference ports]} {
      utl::error FLW 945 "port delay line not understood: $line"
    }
    if {![dict exists $references $clock]} {
      lassign [signoff_reference $clock] label offsets
      set values [dict values $offsets]
      dict set references $clock [list $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      set text {}
      dict for {corner offset} $offsets {
        lappend text [format "%s %+.1f" $corner $offset]
      }
      utl::info FLW 946 "port delays on $clock count from $label, against sign-off's register: [join $text {, }] ps (the SDC's: $reference)"
    }
    lassign [dict get $references $clock] label low high
    switch -- $kind,$side {
      input,min  { set moved [expr {$value - $high}] }
      input,max  { set moved [expr {$value - $low}] }
      output,max { set moved [expr {$value + $high}] }
      output,min { set moved [expr {$value + $low}] }
    }
    set_${kind}_delay $moved -clock [get_clocks $clock] -$side -add_delay \
      -reference_pin [get_pins $label] [eval "list $ports"]
  }
  utl::info FLW 947 "[llength $::port_delay_lines] port delays set against sign-off's registers"
}
# write_sdc, with the port delays as they were read
# The setup uncertainty that an SDC file sets on a clock; no such line is
# an error
proc sdc_setup_uncertainty {sdc clock} {
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach line [split $text "\n"] {
    if {[regexp {^set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+(?:\[get_clocks\s+\{?)?([^\s\]\}]+)} $line -> value name]
        && $name eq $clock} {
      return $value
    }
  }
  utl::error FLW 940 "no set_clock_uncertainty -setup for $clock in $sdc"
}

# The SDC written out keeps the port delays as read and leaves out the
# uncertainty that this session sets on pins (the partitions' clock pins),
# which the project's constraints do not set.
proc write_constraints {file} {
  write_sdc $file
  set in [open $file]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  foreach line $lines {
    if {![port_delay_line $line] && ![regexp {^set_clock_uncertainty .*\[get_pins } $line]} {
      lappend kept $line
    }
  }
  set out [open $file w]
  puts $out [join [concat $kept $::port_delay_lines] "\n"]
  close $out
}

# ----------------------------------------------------------------------------
# Libraries, database, constraints
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
# Every corner that sign-off times: with SS and FF only, a scan link read
# -0.4 ps of hold at TT (run slice-13)
define_corners slow fast typical
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach vt {L R SL} {
    dict for {family release} $releases {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}

# Partition views, at the top
if {[info exists ::env(ECO_VIEWS_DIR)]} {
  foreach {corner view} {slow slow fast fast typical typ} {
    foreach partition {rob_scheduler rob_slice} {
      read_liberty -corner $corner $::env(ECO_VIEWS_DIR)/${partition}_$view.lib
    }
  }
}
set top_layer M6
if {[info exists ::env(ECO_TOP_LAYER)]} {
  set top_layer $::env(ECO_TOP_LAYER)
}

read_db $::env(ECO_INPUT)
set ::env(PLATFORM_DIR) $platform
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Cut resistances, in ohms, as the platform's RC settings give them for
# vias (setRC.tcl) and as sign-off's extraction sets them on the cut
# layers before it extracts. The technology LEF gives none, so without
# them an extraction here reads every via as a short.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  set cut [[ord::get_db_tech] findLayer $layer]
  if {$cut eq "NULL"} {
    utl::error FLW 941 "cut layer $layer not in the technology"
  }
  $cut setResistance $ohms
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Revision margins
if {[info exists ::env(ECO_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -hold $::env(ECO_HOLD_UNCERTAINTY) [all_clocks]
}
if {[info exists ::env(ECO_MAX_SLEW)]} {
  set_max_transition $::env(ECO_MAX_SLEW) [current_design]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition clock pins at the top. The partitions' timing views carry no
# on-chip variation (write_timing_model leaves out the 5% early and late
# derates of the partitions' SDCs), so a hold check at a partition input
# reads 5% of the clock latency and data delay inside the partition less
# than flat timing does: u_slice2/gnt_slot[2] read +10.4 ps on the view
# and -3.1 ps flat at FF, with 182 ps of clock and 68 ps of data inside
# (run signoff-1). ECO_PARTITION_HOLD_EXTRA (ps) is added to the hold
# uncertainty at those clock pins, so that the repairs keep that share in
# hand; sign-off's own constraints are unchanged.
if {[info exists ::env(ECO_PARTITION_HOLD_EXTRA)] && $::env(ECO_PARTITION_HOLD_EXTRA) > 0} {
  set hold_base [expr {[info exists ::env(ECO_HOLD_UNCERTAINTY)] ? $::env(ECO_HOLD_UNCERTAINTY) : 5}]
  set partition_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {rob_slice rob_scheduler}} {
      lappend partition_clock_pins [get_pins [$inst getName]/core_clk]
    }
  }
  if {![llength $partition_clock_pins]} {
    utl::error FLW 948 "ECO_PARTITION_HOLD_EXTRA set, but no partition instance in [$block getName]"
  }
  # An uncertainty set on a pin replaces the clock's at that pin for both
  # checks, so the setup uncertainty is set there again. Set for hold
  # alone, setup at the partition inputs lost its 35 ps: the ECO read the
  # reset path into u_scheduler/core_rst_n at +15.8 ps and sign-off at
  # -19.2 ps (run rob_top-18).
  set setup_base [sdc_setup_uncertainty $::env(ECO_SDC) core_clk]
  set_clock_uncertainty -setup $setup_base $partition_clock_pins
  set_clock_uncertainty -hold [expr {$hold_base + $::env(ECO_PARTITION_HOLD_EXTRA)}] $partition_clock_pins
  utl::info FLW 949 [format "hold uncertainty %.1f ps, setup %.1f ps at %d partition clock pins" \
    [expr {$hold_base + $::env(ECO_PARTITION_HOLD_EXTRA)}] $setup_base [llength $partition_clock_pins]]
}

# ----------------------------------------------------------------------------
# Parasitics of the routed wires, as the final report extracts them
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
proc extract_routed {tag} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(ECO_REPORT_DIR)/eco_$tag.spef
  write_spef $spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}


# Cells that the edits so far left as they were are held FIRM around each
# legalization; new and resized cells move.
proc hold_unchanged {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    # A frozen revision holds its resized cells too: widen_back left only
    # those that fit where they stand. Free to move, 23 of them were pushed
    # aside for new cells (run slice-b0-3).
    set frozen [expr {[info exists ::frozen] && $::frozen}]
    if {!$frozen && [lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} {
      continue
    }
    if {$frozen && [lrange [dict get $before $name] 0 2] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}
proc release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
proc legalize {before} {
  set held [hold_unchanged $before]
  detailed_placement
  release $held
}

proc place_fill {} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
}

# Where every cell stands, and the cells placed or sized since
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
proc changed_since {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Registers and macros that a repair resized get their masters back
proc restore_frozen {before} {
  set db [ord::get_db]
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set original [lindex [dict get $before $name] 3]
    set master [$inst getMaster]
    if {[$master getName] eq $original} {
      continue
    }
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} $original]} {
      $inst swapMaster [$db findMaster $original]
      incr restored
    }
  }
  utl::info FLW 989 "ECO: $restored registers given their masters back"
}

# A frozen revision moves only its new cells. A resized cell that grew
# wider overlapped its neighbours and was legalized away from its place:
# 128 A0 cells moved in run slice-b0-2. With every size wider than a logic
# function's narrowest barred, setup repair could not size up and read
# -32.9 ps after the route (run slice-b0-3). So widen_back gives an A0 cell
# that grew its old master back only where the wider cell, at its old
# origin, would overlap another cell or leave its row; a cell that fits
# stays where it was and needs no legalization.
proc row_height {} {
  set box [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  return [expr {[$box yMax] - [$box yMin]}]
}
proc row_spans {} {
  set spans {}
  set step [row_height]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $step} {
      dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  return $spans
}
proc fits_in_place {inst spans row_ends} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  if {![dict exists $row_ends $y] || $x1 > [lindex [dict get $row_ends $y] 1]
      || $x0 < [lindex [dict get $row_ends $y] 0]} {
    return 0
  }
  for {set row $y} {$row < [$box yMax]} {incr row [row_height]} {
    if {![dict exists $spans $row]} {
      continue
    }
    foreach span [dict get $spans $row] {
      lassign $span a b name
      if {$name ne [$inst getName] && $a < $x1 && $b > $x0} {
        return 0
      }
    }
  }
  return 1
}
proc widen_back {before} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set grown {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set entry [dict get $before $name]
    set original [$db findMaster [lindex $entry 3]]
    if {[[$inst getMaster] getWidth] > [$original getWidth]
        && [lrange $entry 0 1] eq [$inst getLocation]} {
      lappend grown [list $inst $original]
    }
  }
  set spans [row_spans]
  set reverted 0
  foreach pair $grown {
    lassign $pair inst original
    if {![fits_in_place $inst $spans $row_ends]} {
      $inst swapMaster $original
      incr reverted
    }
  }
  utl::info FLW 993 "ECO: [llength $grown] A0 cells grew wider, $reverted of them overlapped and got their masters back"
}

# The signal nets on the given cells lose their wires, to be routed again.
# Returns a dict of them by name.
proc nets_of_cells {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $nets
}

# Every signal wire goes, and the block gets a new global route with the
# route stage's settings: the level's own capacity by layer where it has
# one (flow/LEVEL/global_route_layers.tcl), else the platform's.
# Every signal net loses its wires; guides stay. Returns how many nets.
proc unwire_signals {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc route_anew {congestion_report} {
  global top_layer
  unwire_signals
  set layers [file join $::env(ECO_DESIGN_DIR) global_route_layers.tcl]
  if {[file exists $layers]} {
    source $layers
  } else {
    set_global_routing_layer_adjustment M2-$top_layer 0.25
  }
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  global_route -congestion_report_file $congestion_report -congestion_iterations 30 -verbose
}

# Nets that the router's report names in its markers ('srcs: net:NAME')
proc report_nets {report} {
  set names {}
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# Violations left by detailed_route: the nets in its markers lose their
# wires and are routed again, up to ECO_CLEANUP_ROUNDS times (default 2).
# A pin without access stopped an ECO's route on nets it had not touched;
# routing those nets again cleared it. Violations left after the last round
# stop the run with the given message code.
proc route_clean_up {report code} {
  set rounds [expr {[info exists ::env(ECO_CLEANUP_ROUNDS)] ? $::env(ECO_CLEANUP_ROUNDS) : 2}]
  set block [ord::get_db_block]
  for {set round 1} {[detailed_route_num_drvs] > 0 && $round <= $rounds} {incr round} {
    set names [report_nets $report]
    if {[llength $names] == 0} {
      utl::error FLW $code "[detailed_route_num_drvs] violations, and no net read from $report"
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 991 "Route clean-up $round: [detailed_route_num_drvs] violations, [llength $names] nets routed again"
    detailed_route -output_drc $report -verbose 1
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    utl::error FLW $code "detailed route left $violations violations"
  }
}

# ----------------------------------------------------------------------------
# Clock nets over their slew limit
# ----------------------------------------------------------------------------
# A clock net whose load pins read over limit_ps at any corner gets one
# buffer per group of those loads. One buffer at the centre of all of
# them, as the tree step's split does, sat in the middle of a tree net
# whose leaf buffers stand on both sides of its driver, 95 um apart
# (clknet_2_0__leaf_core_clk_regs of the slice), and left both long wires
# on it. The loads are cut at the widest gap along the longer side of
# their box until each group spans at most span_um (width plus height).
# A group's buffer is the net driver's own master where that is a buffer,
# else buffer_cell, at the centre of the group, or, with toward under 1,
# that fraction of the way from the net's driver to the centre. Returns
# the number of buffers.
proc clock_load_groups {loads span_um} {
  if {[llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span_um} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set gap -1
  set cut 1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $i
    }
  }
  return [concat [clock_load_groups [lrange $sorted 0 [expr {$cut - 1}]] $span_um] \
                 [clock_load_groups [lrange $sorted $cut end] $span_um]]
}

# Worst slew (ps) at a pin in one corner
proc pin_slew_at {pin corner} {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set value [$vertex slew_scenes_string $rf $scenes max 0 3]
      if {$value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# The SLVT cell of the same function and size, or the master itself where
# there is none
proc fastest_flavour {master} {
  set name [regsub {_ASAP7_75t_[LR]$} [$master getName] {_ASAP7_75t_SL}]
  set fast [[ord::get_db] findMaster $name]
  return [expr {$fast eq "NULL" ? $master : $fast}]
}

# Besides loads over limit_ps at any corner, a sequential cell's clock pin
# over ECO_CLOCK_SLEW_TT (ps) at the typical corner counts as slow where
# that is set: sign-off limits clock pins to 60 ps at TT, and on a
# wire-bound leaf the typical slew stands within 5% of the slow one
# (u_node2.ring_out_valid/CLK: 63.2 ps at TT, 66.8 ps at SS, run
# rob_top-18), under a slow-corner limit of 75 ps. With
# ECO_CLOCK_SPLIT_SLVT=1 a split buffer is the SLVT cell of the driver's
# master: the buffer adds a stage to every register below it, and the
# slowest flavour put the 13 registers of one crossbar leaf 1.6 ps over the
# top's port skew limit at SS (run rob_top-18).
proc split_clock_clusters {limit_ps buffer_cell prefix {skip {^$}} {span_um 30} {toward 1.0}} {
  set tt_limit [expr {[info exists ::env(ECO_CLOCK_SLEW_TT)] && $::env(ECO_CLOCK_SLEW_TT) ne "" ? $::env(ECO_CLOCK_SLEW_TT) : 0}]
  set slvt [expr {[info exists ::env(ECO_CLOCK_SPLIT_SLVT)] && $::env(ECO_CLOCK_SPLIT_SLVT)}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![regexp $skip [$net getName]]} {
      lappend nets $net
    }
  }
  set count 0
  foreach net $nets {
    set slow {}
    set driver_master ""
    set driver_xy ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set driver_master $master
        }
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set over [expr {[get_property $pin slew_max] > $limit_ps}]
      if {!$over && $tt_limit > 0 && [[[$iterm getInst] getMaster] isSequential]} {
        set over [expr {[pin_slew_at $pin typical] > $tt_limit}]
      }
      if {$over} {
        lassign [[$iterm getInst] getLocation] x y
        lappend slow [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    set master [expr {$driver_master ne "" ? $driver_master : [$db findMaster $buffer_cell]}]
    if {$slvt} {
      set master [fastest_flavour $master]
    }
    foreach group [clock_load_groups $slow $span_um] {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      if {$toward < 1.0 && $driver_xy ne ""} {
        lassign $driver_xy driver_x driver_y
        set x [expr {$driver_x + $toward * ($x - $driver_x)}]
        set y [expr {$driver_y + $toward * ($y - $driver_y)}]
      }
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      set branch [odb::dbNet_create $block ${prefix}_net_$count]
      $branch setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      utl::info FLW 961 [format "Clock net %s: %d of %d slow loads over %.0f ps on %s at (%.1f, %.1f) um" \
        [$net getName] [llength $group] [llength $slow] $limit_ps [$master getName] $x $y]
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Partition outputs that the timer cannot drive
# ----------------------------------------------------------------------------
# A partition output with no timing arc in its view (a constant bit, such
# as the slice's free_queue[3]) has no drive model, and repair passes the
# net it drives: sign-off read 460 ps and 222 ps at two band registers fed
# over 245 um and 156 um of bare wire from such pins (run rob_top-13).
# Each such net that has loads gets a chain of buffers from the pin toward
# its loads, first away from the pin's edge, then along the band, one every
# pitch_um, the last driving the loads. Repair cannot be left to place
# them: an incremental ECO reads the extracted parasitics again after the
# placement estimate, and a new net then has no parasitics, so repair saw
# no slew on these nets (first try of run rob_top-14). Returns the number
# of buffers.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc buffer_arcless_outputs {buffer_cell prefix {pitch_um 60.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 968 "buffer_arcless_outputs: no master $buffer_cell"
  }
  set count 0
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 965 "buffer_arcless_outputs: the timer has no pin $name"
      }
      if {[llength [get_timing_edges -to $pin]] > 0} {
        continue
      }
      lassign [box_centre [$iterm getBBox]] x y
      # Loads and their centre
      set loads {}
      set xs {}
      set ys {}
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lappend loads $load
          lassign [box_centre [[$load getInst] getBBox]] load_x load_y
          lappend xs $load_x
          lappend ys $load_y
        }
      }
      set ports [$net getBTerms]
      foreach port $ports {
        lassign [box_centre [$port getBBox]] port_x port_y
        lappend xs $port_x
        lappend ys $port_y
      }
      set to_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set to_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      set rise [expr {abs($to_y - $y)}]
      set length [expr {$rise + abs($to_x - $x)}]
      set stages [expr {max(1, int(ceil($length / ($pitch_um * $dbu))))}]
      # The chain: the pin's net feeds the first buffer, the last buffer
      # drives a new net that takes the loads
      set input $net
      for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / double($stages)}]
        if {$along <= $rise} {
          set at_x $x
          set at_y [expr {$y + ($to_y >= $y ? 1 : -1) * $along}]
        } else {
          set at_x [expr {$x + ($to_x >= $x ? 1 : -1) * ($along - $rise)}]
          set at_y $to_y
        }
        set buffer [odb::dbInst_create $block $master ${prefix}_${index}_$stage]
        set output [odb::dbNet_create $block ${prefix}_net_${index}_$stage]
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($at_x)}] [expr {int($at_y)}]
        $buffer setPlacementStatus PLACED
        set input $output
        incr count
      }
      foreach load $loads {
        $load disconnect
        $load connect $input
      }
      foreach port $ports {
        $port disconnect
        $port connect $input
      }
      utl::info FLW 966 [format "Output %s has no timing arc: %d buffers over %.1f um from (%.1f, %.1f) um, loads on %s" \
        $name $stages [expr {$length / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$input getName]]
      incr index
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Nets left without wires
# ----------------------------------------------------------------------------
# Every net with two or more pins must have a wire before the database is
# written. The top's ECO once removed buffers in its setup repair, and the
# incremental route never took the net that remained: 96 um from
# load_slew19842/Y to wire18910/A without wire or guide (run rob_top-13),
# found only at sign-off. The run stops here instead, naming the nets.
proc check_wired {code} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW $code "[llength $open] nets with two or more pins have no wire: [lrange $open 0 9]"
  }
  utl::info FLW 967 "Every net with two or more pins has a wire"
}
