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

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Placement settings stand in place.mk, which only the placement stage and
# those after it read again when it changes (scripts/flow_stamp.py)
include flow/rob_scheduler/place.mk

# Run scheduler-6, without padding, came down to 43 violations in detailed
# route at about 6 minutes a pass from its 4th pass. Runs scheduler-7 and
# scheduler-8, with one site of padding on each side of every cell, took
# 25 to 45 minutes for each of their first passes with 15,000 to 21,000
# violations, and M2 and M3 rose from 56% to 60% after global route. The
# padding is left out again.

# The global route stage lost 20 ps of setup after its repair in run
# scheduler-8 (+3.6 ps in the repair table, -20.0 ps in its closing
# report), while its estimate is not kinder than sign-off (run
# correlation-1). Repair keeps 10 ps in hand. With 20 ps, the tree step's
# repair chased the pending map's clock gate enables for 55 minutes (run
# scheduler-7).
export SETUP_SLACK_MARGIN = 10

