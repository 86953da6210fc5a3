# ============================================================================
# rob_top_shift.sdc : rob_top constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks, both at the shift rate
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  5  [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold  5  [get_clocks ring_clk]

# Scan enable is held high for the whole of shift
set_case_analysis 1 [get_ports scan_en]

source constraints/rob_common.tcl

# Ports keep their functional budgets, which leave ample room at this period
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# core_clk, south edge: link groups and requests
# ----------------------------------------------------------------------------
set south_inputs [get_ports {cell_* req_*}]
set_input_delay {*}$core -max 470 $south_inputs
set_input_delay {*}$core -min 0   $south_inputs

# ----------------------------------------------------------------------------
# core_clk, north edge: egress streams and credits
# ----------------------------------------------------------------------------
set north_inputs [get_ports {egr_ready crd_*}]
set_input_delay {*}$core -max 470 $north_inputs
set_input_delay {*}$core -min 0   $north_inputs

set north_outputs [get_ports {egr_valid egr_first egr_last egr_error egr_queue* egr_data*}]
set_output_delay {*}$core -max 530 $north_outputs
set_output_delay {*}$core -min 0   $north_outputs

# ----------------------------------------------------------------------------
# core_clk, west edge: grants and block ready
# ----------------------------------------------------------------------------
set west_outputs [get_ports {gnt_* rob_ready}]
set_output_delay {*}$core -max 590 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# ----------------------------------------------------------------------------
# core_clk, east and south edges: scan
# ----------------------------------------------------------------------------
# The last chain holds the top's ring_clk flops and is timed on ring_clk below
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_inputs  {}
set scan_outputs {}
foreach port [get_ports {scan_en scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name eq "scan_in\[$ring_chain\]"} {
    set ring_scan_input $port
  } elseif {$name eq "scan_out\[$ring_chain\]"} {
    set ring_scan_output $port
  } elseif {[string match scan_out* $name]} {
    lappend scan_outputs $port
  } else {
    lappend scan_inputs $port
  }
}
set_input_delay {*}$core -max 470 $scan_inputs
set_input_delay {*}$core -min 0   $scan_inputs
set_output_delay {*}$core -max 530 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# ring_clk, east edge: register ring
# ----------------------------------------------------------------------------
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0    $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# ring_clk, east edge: the top's ring_clk scan chain
# ----------------------------------------------------------------------------
set_input_delay {*}$ring -max 470 $ring_scan_input
set_input_delay {*}$ring -min 0   $ring_scan_input
set_output_delay {*}$ring -max 530 $ring_scan_output
set_output_delay {*}$ring -min 0   $ring_scan_output

# ----------------------------------------------------------------------------
# Partition constants
# ----------------------------------------------------------------------------
# With 8 queues per slice, each slice drives bit 3 of its slot-free queue
# number from a tie cell, and its timing view has no arc to that pin. The
# band registers behind it would otherwise be unconstrained endpoints.
set_case_analysis 0 [get_pins {u_slice*/free_queue[3]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous at the pins and enter a reset_sync in their
# own domain. Bound them to one core period, and drop hold, which means
# nothing for a pin with no clock.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay 1176 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Ring node crossings
# ----------------------------------------------------------------------------
# The crossings keep their functional bound during shift. The first stage
# of a sync_2ff is on no chain, and the other crossing registers capture
# nothing while scan_en is high, so their hold during shift carries nothing.
set core_captures [get_pins {*u_request_sync*first_stage*/D *core_settings*/D}]
set ring_captures [get_pins {*u_acknowledge_sync*first_stage*/D *ring_status*/D *status_take*/D}]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_captures
set_false_path -hold -from [get_clocks ring_clk] -to $core_captures
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_captures
set_false_path -hold -from [get_clocks core_clk] -to $ring_captures
