# ============================================================================
# config.mk : ORFS configuration of rob_top
# ============================================================================
export DESIGN_NAME     = rob_top
export DESIGN_NICKNAME = rob_top

include flow/common.mk

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# scripts/top_views.sh writes them from each partition's latest database
export TOP_VIEWS_DIR  ?= build/flow/views
export TOP_PARTITIONS  = rob_scheduler rob_slice

export ADDITIONAL_LEFS = $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS_DIR)/$(p).lef)
export ADDITIONAL_LIBS = $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS_DIR)/$(p)_slow.lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS_DIR)/$(p)_fast.lib)
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) \
                         $(foreach p,$(TOP_PARTITIONS),$(TOP_VIEWS_DIR)/$(p)_typ.lib)

# Each partition's layout is merged into the top's GDS
export ADDITIONAL_GDS  = $(foreach p,$(TOP_PARTITIONS),build/flow/$(p)/results/asap7/$(p)/base/6_final.gds)

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The partitions are not read: their Liberty views make them black boxes.
export VERILOG_FILES = rtl/rob_pkg.sv \
                       rtl/common/clock_gate.sv \
                       rtl/common/reset_sync.sv \
                       rtl/common/sync_2ff.sv \
                       $(sort $(wildcard rtl/top/*.sv))
export SDC_FILE      = constraints/rob_top_func.sdc

# No full- or half-adder cells at the top. FAx1's Liberty has an arc from
# its output CON to its output SN, and repairing the net on such an output
# left the placement stage's slew repair in the timing graph's incremental
# levelization: signal 11 from a 34,600-frame recursion, and over an hour
# with a larger stack, on the net u_crossbar/_11235_/SN (run rob_top-10).
# With the 160 adder output nets held from repair the same pass took 22 s.
# The top's 7 FAx1 and 73 HAxp5 come from the platform's adder map only,
# so with no map its counters are built from simple gates.
export ADDER_MAP_FILE =

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline and partition origins follow from the views' sizes and the values
# below, as the rob_top floorplan document derives them in section 2.
export PRE_FLOORPLAN_TCL   = flow/rob_top/outline.tcl
export FOOTPRINT_TCL       = flow/rob_top/place_pins.tcl
export MACRO_PLACEMENT_TCL = flow/rob_top/place_partitions.tcl
export PDN_TCL             = flow/rob_top/pdn.tcl

export TOP_BAND_HEIGHT     = 75.6
export TOP_CHANNEL         = 6.048
export TOP_EDGE_GAP        = 7.56
export TOP_CORE_MARGIN     = 1.08

# Half a channel, so that no row is left in a channel
export MACRO_ROWS_HALO_X   = 3.024
export MACRO_ROWS_HALO_Y   = 2.16

# The top routes on M1 to M7 and keeps M8 and M9 for power
export MAX_ROUTING_LAYER   = M7

# Reset synchronizers stay off the chains
export POST_FLOORPLAN_TCL  = flow/rob_top/scan_replace.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The band holds far fewer cells than its area, which the wiring sets
export PLACE_DENSITY         = 0.50

# Timing-driven placement first strips synthesis's buffers, and repair then
# rebuilds each slice select's 296-load net as a daisy chain of 14 buffers
# (run rob_top-2). Wirelength-driven placement keeps synthesis's trees.
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = flow/rob_top/global_place_post.tcl

# Band nets are repaired to a tighter transition than the SDC's
export PRE_RESIZE_TCL        = flow/rob_top/resize.tcl
export PRE_GLOBAL_ROUTE_TCL  = flow/rob_top/global_route_pre.tcl
export TOP_BAND_SLEW         = 80

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Partition pins 250 ps after the core_clk pin and within 12 ps of each
# other, the top's own flops one partition window later (top floorplan
# document, section 7); the register target is set in cts_post.tcl.
export POST_CTS_TCL          = flow/rob_top/cts_post.tcl
export TOP_PARTITION_LATENCY = 250
export TOP_PARTITION_SPREAD  = 12
# Register clock pins above this slew at the slow corner, on the placement
# estimate, get a buffer among them (sign-off's limit: 60 ps at typical)
export TOP_CLOCK_SLEW        = 60
# Ungated registers more than this before the register mean at the slow
# corner, on the placement estimate, get a buffer ahead of them (sign-off
# allows port registers 58.8 ps either side of the mean)
export TOP_EARLY_LIMIT       = 30

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
export PRE_FINAL_REPORT_TCL  = flow/rob_top/final_report_pre.tcl

# ----------------------------------------------------------------------------
# Repair margins
# ----------------------------------------------------------------------------
# Routed slews on the band's longest nets read 152 to 155 ps at sign-off
# (u_scheduler/core_rst_n among them, run rob_top-6), where repair had
# aimed at 120 ps: repair aims at 97.5 ps here.
export SLEW_MARGIN       = 35
# Hold read -0.8 ps at FF on one scan link after routing (run rob_top-6),
# with the flow's 6 ps margin.
export HOLD_SLACK_MARGIN = 12
