# ============================================================================
# buffer_chain.tcl : longest chain of buffers after the top's first repair
# ============================================================================
# Run through ORFS's 'run' target on the top (RUN_SCRIPT=this file), which
# loads 3_3_place_gp.odb with the flow's libraries: repeats the first
# slew-repair pass of flow/rob_top/resize.tcl, then follows each chain of
# buffers and inverters from a cell that no buffer drives and prints the
# longest. A diagnostic (run rob_top-10); it judges nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 35
set block [ord::get_db_block]
proc is_buf {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
set best 0; set bestname ""
foreach inst [$block getInsts] {
  if {![is_buf $inst]} continue
  # start only where the input is not driven by a buffer
  set in ""
  foreach it [$inst getITerms] { if {[$it isInputSignal]} {set in [$it getNet]} }
  if {$in eq "" || $in eq "NULL"} continue
  set drv [$in getFirstOutput]
  if {$drv ne "NULL" && [is_buf [$drv getInst]]} continue
  set len 0; set cur $inst
  while {1} {
    incr len
    set out ""
    foreach it [$cur getITerms] { if {[$it isOutputSignal]} {set out [$it getNet]} }
    if {$out eq "" || $out eq "NULL"} break
    set next ""
    foreach it [$out getITerms] { if {[$it isInputSignal] && [is_buf [$it getInst]]} {set next [$it getInst]; break} }
    if {$next eq "" || $len > 100000} break
    set cur $next
  }
  if {$len > $best} {set best $len; set bestname [$inst getName]}
}
puts "longest buffer chain $best from $bestname"
