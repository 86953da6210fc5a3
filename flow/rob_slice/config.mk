# ============================================================================
# config.mk : ORFS configuration of rob_slice
# ============================================================================
export DESIGN_NAME     = rob_slice
export DESIGN_NICKNAME = rob_slice

include flow/common.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES = rtl/rob_pkg.sv \
                       $(sort $(wildcard rtl/common/*.sv)) \
                       $(sort $(wildcard rtl/slice/*.sv))
export SDC_FILE      = constraints/rob_slice_func.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export DIE_AREA      = 0 0 101.466 123.66
export CORE_AREA     = 1.08 1.08 100.386 122.58
export PLACE_DENSITY = 0.60
