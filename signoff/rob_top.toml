# ============================================================================
# rob_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/rob_top.limits.toml"
design  = "designs/rob_top.json"
patience = 4

[files]
synth = "build/flow/rob_top/results/asap7/rob_top/base/1_2_yosys.v"
odb   = "build/flow/rob_top/results/asap7/rob_top/base/6_final.odb"
gds   = "build/flow/rob_top/results/asap7/rob_top/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/rob_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_top_shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "rob_scheduler"
lef  = "build/flow/views/rob_scheduler.lef"
gds  = "build/flow/rob_scheduler/results/asap7/rob_scheduler/base/6_final.gds"
lib  = { slow = "build/flow/views/rob_scheduler_slow.lib", fast = "build/flow/views/rob_scheduler_fast.lib", typical = "build/flow/views/rob_scheduler_typ.lib" }

[[macro]]
name = "rob_slice"
lef  = "build/flow/views/rob_slice.lef"
gds  = "build/flow/rob_slice/results/asap7/rob_slice/base/6_final.gds"
lib  = { slow = "build/flow/views/rob_slice_slow.lib", fast = "build/flow/views/rob_slice_fast.lib", typical = "build/flow/views/rob_slice_typ.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# Scan ports in the functional mode, and every port in shift
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.530]

# Coverage exclusions
[[coverage.exclude]]
module = "reset_sync"
text   = ["scan_en ? scan_rst_n : release_stage"]
reason = "The scan arm passes the reset pin through only while scan_en is high. No functional run raises scan_en, because the flow swaps in scan flops after synthesis, so in shift the RTL and the netlist differ, and the interface document gives the block no function in shift."

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_sync.third_stage"]
modes  = ["func"]
reason = "The core reset pin is asynchronous and enters the core reset synchronizer."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage", "u_ring_reset_sync.third_stage"]
modes  = ["func"]
reason = "The ring reset pin is asynchronous and enters the ring reset synchronizer."

[[crossing]]
scheme = "synchroniser"
from   = ["u_node*.request", "u_node*.acknowledge"]
reason = "Each ring node's request and acknowledge cross into a two-stage synchronizer of the other clock (interface, section 6)."

[[crossing]]
scheme = "qualified"
from   = ["u_node*.g_settings.settings_hold"]
to     = ["u_node*.core_settings"]
reason = "Settings are held still in ring_clk from the request until the acknowledge, and core_settings loads them only on the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_node*.status_hold"]
to     = ["u_node*.ring_status"]
reason = "Status is held still in core_clk while the handshake is open, and ring_status loads it only on the synchronized acknowledge."

[[crossing]]
scheme = "other"
from   = ["u_node*.status_valid"]
to     = ["u_node*.status_take"]
reason = "status_valid rises once after a core reset and falls only in a core reset. It passes one ring flop (status_take), which is used a ring cycle later, so a metastable sample resolves before it loads ring_status."

# ----------------------------------------------------------------------------
# Runs beyond the design's twelve
# ----------------------------------------------------------------------------
# The sign-off bench holds twelve runs, so the reset runs below count for
# coverage and mutants alone, which also need them to pass with no mutant.
[[extra_bench]]
top       = "rob_tb"
files     = ["tb/rob_ref_model.sv", "tb/rob_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=reset_counters", "+test=reset_sweep", "+test=reset_rows"]
