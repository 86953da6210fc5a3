# ============================================================================
# measure_no_clock_limit.tcl : transition limits without a clock-path limit
# ============================================================================
set_max_transition 150 [current_design]
