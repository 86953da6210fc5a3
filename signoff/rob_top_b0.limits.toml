# ============================================================================
# rob_top_b0.limits.toml : rob_top limits of the B0 revision
# ============================================================================
# The locked rob_top limits with hold uncertainty at 10 ps and signal
# transitions at 100 ps. A configuration cannot include the locked file and
# tighten those two keys, so every other key is restated here unchanged and
# scripts/check_b0_limits.py holds the two files to exactly these changes.
kind  = "block"
kit   = "asap7"
cells = 18700

[timing]
max_slew_ns = 0.100

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.010, 0.035]

# Register ring clock, 200 MHz, asynchronous to core_clk
[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.035]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Grants: the transmit block is across the die
[[timing.port]]
name      = "gnt_*"
modes     = ["func"]
output_ns = [0.0, 0.590]

# Register ring, 2.0 ns each way
[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 2.0]

# Cells and requests
[[timing.port]]
name     = "cell_*"
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name     = "req_*"
modes    = ["func"]
input_ns = [0.0, 0.470]

# Egress ready and credits, registered outputs of the egress receiver
[[timing.port]]
name     = "egr_ready"
modes    = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name     = "crd_*"
modes    = ["func"]
input_ns = [0.0, 0.470]

# Block ready goes to the transmit block with the grants
[[timing.port]]
name      = "rob_ready"
modes     = ["func"]
output_ns = [0.0, 0.590]

# Egress beats
[[timing.port]]
name      = "egr_*"
modes     = ["func"]
output_ns = [0.0, 0.530]

# Every port, every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ----------------------------------------------------------------------------
# Layout and goals
# ----------------------------------------------------------------------------
# Static IR drop: 3% per rail, shared equally with the partitions
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Four slices at one 256-bit beat per cycle each: 870 Gb/s
[[goal]]
figure = "egress_gbps"
value  = "bench_egress_beats_per_cycle * 256 / period_ns"
min    = 870.0

# Outline of A0, kept by the ECO
[[goal]]
figure = "die_area_um2"
max    = 115290.0
