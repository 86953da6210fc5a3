# ============================================================================
# measure_bad_cells.tcl : a partition over its SLVT, hold and area targets
# ============================================================================
# Reads ODB_FILE and writes BAD_ODB_FILE with every LVT and RVT cell that
# has an SLVT twin swapped to it, and with 1,500 unconnected BUFx12f cells
# named as hold repair names its buffers. cell_shares must fail on the SLVT
# share, the hold-buffer share and the utilization.

read_db $::env(ODB_FILE)
set db    [ord::get_db]
set block [ord::get_db_block]

# Every cell with an SLVT twin made SLVT
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_(L|R)$} $name {_SL} twin_name] == 0} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# Hold buffers
set buffer [$db findMaster BUFx12f_ASAP7_75t_R]
for {set i 0} {$i < 1500} {incr i} {
  odb::dbInst_create $block $buffer "hold[expr {900000 + $i}]"
}

write_db $::env(BAD_ODB_FILE)
