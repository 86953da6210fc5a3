# ============================================================================
# eco_trunk_names.tcl : trunk nets renamed apart from their buffers
# ============================================================================
# The tree step of run rob_top-6 gave each trunk repeater's output net the
# repeater's own name, which a Verilog netlist cannot hold. cts_post.tcl now
# names them apart; this renames them in a database built before that.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^partition_clock_(\d+)_(\d+)$} $name -> chain stage]} {
    $net rename partition_clock_net_${chain}_$stage
    incr renamed
  }
}
utl::info FLW 970 "$renamed trunk nets renamed"
write_db $::env(ODB_FILE)
