# ============================================================================
# common.mk : ORFS settings shared by the partitions
# ============================================================================
# Read from the project root: every path below is relative to it.

export PLATFORM          = asap7
export FLOW_SCRIPTS      = flow/scripts

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT      = LVT RVT SLVT

# Synthesis maps at the slow corner. The flow's default corner is the fast one.
export CORNER            = WC

export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                           $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Repair sees both corners, with the macros' only view in each
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical, for the partitions' third timing view only
export TYP_LIB_FILES     = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wire estimate on M5, the tree's layer
export LAYER_PARASITICS_FILE  = $(FLOW_SCRIPTS)/set_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export ABC_CLOCK_PERIOD_IN_PS = 1176

# The functional SDC leaves scan_en free in the flow (see the SDC)
export ROB_SCAN_FREE          = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/place_pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# Keep-out between macros and rows, used by the tap cell step
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16

# Partitions route on M1 to M6 and bring power up on M6
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/global_place_post.tcl
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/resize_post.tcl
export SCAN_CHAINS            = 8

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup repair after placement takes the worst 10% of failing endpoints.
# Hold keeps 6 ps, which flat timing may read worse inside a partition.
export PLACE_REPAIR_TNS       = 10
export HOLD_SLACK_MARGIN      = 6
export SETUP_SLACK_MARGIN     = 0

# Transitions are repaired to 120 ps against the 150 ps limit, which leaves
# the B0 limit of 100 ps a small repair.
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Macro clock pins join the register tree after it is built, and the tree
# is padded into the partition window. Repair then runs on the SDC sourced
# again, so that port delays count from the built tree.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ROB_FLOW_SDC           = $(SDC_FILE)

# Repair at global route leaves out pin swapping and gate cloning, which
# do not honour the tree step's dont_touch nets (see the script)
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/global_route_pre.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS    = 1

# The regfile macros have no layout in the kit
export GDS_ALLOW_EMPTY        = fake.*
