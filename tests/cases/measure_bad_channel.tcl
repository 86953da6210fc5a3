# ============================================================================
# measure_bad_channel.tcl : rob_top with a scheduler channel over 12 um
# ============================================================================
# Reads ODB_FILE and writes BAD_ODB_FILE with u_scheduler moved 6.48 um
# west, which widens its channel to u_slice0 past the limit. channels must
# fail on it.

read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set scheduler [$block findInst u_scheduler]
lassign [$scheduler getLocation] x y
$scheduler setPlacementStatus PLACED
$scheduler setLocation [expr {$x - int(6.48 * $dbu)}] $y
$scheduler setPlacementStatus FIRM

write_db $::env(BAD_ODB_FILE)
