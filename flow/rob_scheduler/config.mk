# ============================================================================
# config.mk : ORFS configuration of rob_scheduler
# ============================================================================
export DESIGN_NAME     = rob_scheduler
export DESIGN_NICKNAME = rob_scheduler

include flow/common.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = rtl/rob_pkg.sv \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/scheduler/*.sv))
export SDC_FILE      = constraints/rob_scheduler_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA      = 0 0 110.16 123.66
export CORE_AREA     = 1.08 1.08 109.08 122.58
export PLACE_DENSITY = 0.60

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Run scheduler-6 stalled in detailed route at 43 violations, all in the
# pending map's densest rows (cut spacing on V3 and V4, end-of-line on M2
# and M3, 4 shorts), with M2 and M3 at 56% after global route. One site on
# each side of every cell spreads that logic at placement and leaves the
# router room for pin access.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Sign-off read setup 19.5 ps worse on the routed parasitics than the flow
# at global route (-20.8 against -1.3 ps, run scheduler-6), so repair keeps
# 10 ps in hand. With 20 ps, the tree step's repair chased the pending map's
# clock gate enables for 55 minutes (run scheduler-7).
export SETUP_SLACK_MARGIN = 10

