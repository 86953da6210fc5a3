# rob_scheduler: request counters, grant arbitration and slot allocation.
# Planned size corrected at RTL freeze to 40,000 cells, at eight queues per
# slice (the frozen RTL synthesizes to 39,750); the size check's ceiling is
# 1.5 x cells.
kind = "block"
kit = "asap7"
cells = 40000

[timing]
max_slew_ns = 0.150

# Core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.005, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.035]

# Static IR drop: 3% per rail, shared equally with rob_top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The two request counter macros
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Outline fixed at RTL freeze: 110.16 x 123.66 um for 52% utilization
[[goal]]
figure = "die_area_um2"
max = 13623.0
