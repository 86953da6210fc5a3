# ============================================================================
# rob_slice_b0.limits.toml : rob_slice limits of the B0 revision
# ============================================================================
# The locked rob_slice limits with hold uncertainty at 10 ps and signal
# transitions at 100 ps. A configuration cannot include the locked file and
# tighten those two keys, so every other key is restated here unchanged and
# scripts/check_b0_limits.py holds the two files to exactly these changes.
kind  = "block"
kit   = "asap7"
cells = 26700

[timing]
max_slew_ns = 0.100

# Core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# Static IR drop: 3% per rail, shared equally with rob_top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128    = 6.0
macro_mw.fakeregfile_128x64 = 3.0

# Outline of A0, kept by the ECO
[[goal]]
figure = "die_area_um2"
max    = 12548.0
