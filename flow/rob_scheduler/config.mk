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
