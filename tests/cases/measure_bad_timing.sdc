# ============================================================================
# measure_bad_timing.sdc : functional SDC with 2,000 ps clock uncertainty
# ============================================================================
# No path meets setup or hold against this uncertainty, so flat_timing must
# fail on setup at SS and on hold at both corners.

source constraints/rob_top_func.sdc
set_clock_uncertainty -setup 2000 [get_clocks core_clk]
set_clock_uncertainty -hold  2000 [get_clocks core_clk]
