name,figure,value
rob_slice,bench_burst_grants_per_cycle,1
rob_slice,bench_crc_errors,89
rob_slice,bench_cycles,4694
rob_slice,bench_deep_backlog_grants_per_cycle,1
rob_slice,bench_egress_beats_per_cycle,4
rob_slice,bench_one_port_grants_per_cycle,1
rob_slice,bench_other_queues_beats_per_cycle,3.91
rob_slice,bench_other_slices_beats_per_cycle,1
rob_slice,bench_refill_cancels_in_flight_estimate,95
rob_slice,bench_refill_queue_peak_estimate,10
rob_slice,bench_release_latency_max,10
rob_slice,bench_slice0_beats_per_cycle,0.91
rob_slice,bench_slice2_grant_burst,158
rob_slice,bench_slice_slots_peak,128
rob_slice,bench_slot_rewrites,23
rob_slice,bench_stalled_slice0_cells,129
rob_slice,bench_stalled_slice1_cells,129
rob_slice,bench_stalled_slice2_cells,129
rob_slice,bench_stalled_slice3_cells,129
rob_slice,bench_starved_queue_slots_peak,32
rob_slice,bench_throttle_peak,3
rob_slice,cell_area_um2,3040.89
rob_slice,core_area_um2,12065.7
rob_slice,die_area_um2,12547.3
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,-0.004892
rob_slice,period_ns,1.176
rob_slice,power_mw,57.1394
rob_slice,setup_slack_ns,0.085307
rob_slice,synth_cells,15197
rob_slice,timed_endpoints,15574
rob_slice,wire_length_um,157622
