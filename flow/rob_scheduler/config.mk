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
# Run scheduler-6 (no padding) stalled in detailed route at 43 violations,
# with passes of about 6 minutes from the 4th on. One site of padding on
# each side of every cell (run scheduler-7) made global placement pack the
# padded cells to its timing-driven target of 0.696 (utilization 54% as
# global placement read it): M2 and M3 rose from 56% to 60% after global route and the first
# passes of detailed route took 25 to 45 minutes with 15,000 to 21,000
# violations (runs scheduler-7 and scheduler-8). The padding is therefore
# left out again.

# Sign-off read setup 19.5 ps worse on the routed parasitics than the flow
# at global route (-20.8 against -1.3 ps, run scheduler-6), so repair keeps
# 10 ps in hand. With 20 ps, the tree step's repair chased the pending map's
# clock gate enables for 55 minutes (run scheduler-7).
export SETUP_SLACK_MARGIN = 10

