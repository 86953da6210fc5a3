# ============================================================================
# place.mk : placement settings of rob_scheduler
# ============================================================================
# Included by config.mk. scripts/flow_stamp.py counts this file as an input
# of the placement stage, so a change here reruns placement and what
# follows it, not synthesis.

# With a target density of 0.60, global placement's timing-driven mode
# kept the buffers of its own slew repair (3,736 and then 1,871) and raised
# the target to 0.695 to fit them, so the logic packed to about 70% where
# the average is 52%; detailed route then ended its first pass with 18,526
# violations, most of them end-of-line keep-out on M2 at the pins (run
# scheduler-9). The target is lowered so that the raised one stays near
# 0.58. Keeping the timing-driven buffers matters: with them discarded
# (GPL_KEEP_OVERFLOW = 0) and a target of 0.52 or 0.56, the placement
# stage's own repair then inserted 11,111 buffers on 2,928 nets and setup
# read -1,107 ps on 6,392 endpoints, against -106 ps on 47 (run
# scheduler-10, stopped there).
export PLACE_DENSITY = 0.50
