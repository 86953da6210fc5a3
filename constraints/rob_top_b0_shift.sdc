# ============================================================================
# rob_top_b0_shift.sdc : rob_top constraints of B0, scan shift mode
# ============================================================================
# The A0 constraints, then the two limits that B0 tightens. Sign-off times
# hold with the SDC's uncertainty and holds the SDC's transition limit to
# the limits file, so both are set here as well.
source constraints/rob_top_shift.sdc

# ----------------------------------------------------------------------------
# B0 limits
# ----------------------------------------------------------------------------
set_clock_uncertainty -hold 10 [get_clocks {core_clk ring_clk}]
set_max_transition 100 [current_design]
