# ============================================================================
# rob_scheduler.toml : sign-off configuration of the scheduler partition
# ============================================================================
include = "signoff/rob_scheduler.limits.toml"
design  = "designs/rob_scheduler.json"

[files]
synth = "build/flow/rob_scheduler/results/asap7/rob_scheduler/base/1_2_yosys.v"
odb   = "build/flow/rob_scheduler/results/asap7/rob_scheduler/base/6_final.odb"
gds   = "build/flow/rob_scheduler/results/asap7/rob_scheduler/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rob_scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_scheduler_shift.sdc"]

# The payload macro is not in this partition, but its model is needed by
# the top-level bench that tests the partition where it stands.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Partition port budgets (scratch copy for an early run)
[[timing.port]]
name = "req_*"
input_ns = [0.0, 0.540]

[[timing.port]]
name = "gnt_*"
output_ns = [0.0, 0.620]

[[timing.port]]
name = "free_*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "arr_*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Coverage exclusions
[[coverage.exclude]]
module = "reset_sync"
text   = ["scan_en ? scan_rst_n : release_stage"]
reason = "The scan arm passes the reset pin through only while scan_en is high. No functional run raises scan_en, because the flow swaps in scan flops after synthesis, so in shift the RTL and the netlist differ, and the interface document gives the block no function in shift."

# ----------------------------------------------------------------------------
# Runs beyond the design's twelve
# ----------------------------------------------------------------------------
# The sign-off bench holds twelve runs, so the reset runs below count for
# coverage and mutants alone, which also need them to pass with no mutant.
[[extra_bench]]
top       = "rob_tb"
files     = [
  "rtl/slice/cell_writer.sv",
  "rtl/slice/crc32_check.sv",
  "rtl/slice/credit_counter.sv",
  "rtl/slice/egress_port.sv",
  "rtl/slice/grant_order.sv",
  "rtl/slice/payload_buffer.sv",
  "rtl/slice/release_arbiter.sv",
  "rtl/slice/rob_slice.sv",
  "rtl/slice/slot_table.sv",
  "rtl/top/cell_crossbar.sv",
  "rtl/top/ready_control.sv",
  "rtl/top/ring_node.sv",
  "rtl/top/rob_top.sv",
  "tb/rob_ref_model.sv",
  "tb/rob_tb.sv"
]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_counters", "+test=reset_sweep", "+test=reset_rows"]
