# ============================================================================
# pdn.tcl : rob_top power grid, rails to M9, partitions from M7
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The band keeps M3 to M6 free of straps for its horizontal wiring, so the
# rails rise by via stacks straight to M7. M8 and M9 carry power only, and
# M9 holds the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
# Straps of each net every 5.4 um: at 10.8 um the drop read 2.05% at the
# slices' supply pins against the top's 1.5% (run rob_top-6), through the
# M6 to M7 vias into the partitions and the M7 runs to M8. M8 and M9 carry
# no signals, so they are as dense as M7.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.1   -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.1   -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
# The stack's V6 cuts at the default pitch stood 34 nm apart against the
# deck's 45 (36,392 V6.S markers, run rob_top-6). Across the full strap
# width, each stack left a 0.496 um pad on M3 at every rail, a ladder that
# no vertical wire could cross, and detailed route stalled on shorts with
# those pads (run rob_top-9). Two columns of cuts leave 0.106 um.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# Default via arrays between M8 and M9 break the deck's cut spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition brings VDD and VSS out as M6 straps across its width. The
# core grid's M7 straps cross them, so a via array from M6 to M7 is all
# they need. Default V6 arrays stand too close for the deck's spacing.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $partition_masters] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
