# ============================================================================
# rob_slice.toml : sign-off configuration of the reorder slice
# ============================================================================
include = "signoff/rob_slice.limits.toml"
design  = "designs/rob_slice.json"

[files]
synth = "build/flow/rob_slice/results/asap7/rob_slice/base/1_2_yosys.v"
odb   = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.odb"
gds   = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rob_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_slice_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[allow]]
what   = "constant_output"
names  = ["free_queue[3]"]
reason = "The slot-free queue number keeps four bits so that the interface is the same for 8 to 16 queues per slice. With 8 queues its top bit is always 0."

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Partition port budgets (partition implementation document, section 8.3)
[[timing.port]]
name = "egr_ready"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "crd_*"
input_ns = [0.0, 0.500]

[[timing.port]]
name = "egr_*"
output_ns = [0.0, 0.560]

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.600]

[[timing.port]]
name = "gnt_*"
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
name = "free_*"
output_ns = [0.0, 0.600]

[[timing.port]]
name = "arr_*"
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
  "rtl/scheduler/grant_throttle.sv",
  "rtl/scheduler/pending_map.sv",
  "rtl/scheduler/queue_arbiter.sv",
  "rtl/scheduler/request_counter.sv",
  "rtl/scheduler/rob_scheduler.sv",
  "rtl/scheduler/slot_allocator.sv",
  "rtl/scheduler/source_arbiter.sv",
  "rtl/top/cell_crossbar.sv",
  "rtl/top/ready_control.sv",
  "rtl/top/ring_node.sv",
  "rtl/top/rob_top.sv",
  "tb/rob_ref_model.sv",
  "tb/rob_tb.sv"
]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_counters", "+test=reset_sweep", "+test=reset_rows"]
