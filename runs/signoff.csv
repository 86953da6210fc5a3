name,figure,value
rob_scheduler,bench_burst_grants_per_cycle,1
rob_scheduler,bench_crc_errors,93
rob_scheduler,bench_cycles,4706
rob_scheduler,bench_deep_backlog_grants_per_cycle,1
rob_scheduler,bench_egress_beats_per_cycle,3.998
rob_scheduler,bench_few_deep_egress_beats_per_cycle,4
rob_scheduler,bench_few_deep_grants_per_cycle,1
rob_scheduler,bench_few_deep_half_egress_beats_per_cycle,4
rob_scheduler,bench_few_deep_half_grants_per_cycle,1
rob_scheduler,bench_few_deep_half_ports_egress_beats_per_cycle,4
rob_scheduler,bench_few_deep_half_ports_grants_per_cycle,1
rob_scheduler,bench_few_deep_half_sources_egress_beats_per_cycle,4
rob_scheduler,bench_few_deep_half_sources_grants_per_cycle,1
rob_scheduler,bench_few_deep_ports_egress_beats_per_cycle,4
rob_scheduler,bench_few_deep_ports_grants_per_cycle,1
rob_scheduler,bench_few_deep_sources_egress_beats_per_cycle,4
rob_scheduler,bench_few_deep_sources_grants_per_cycle,1
rob_scheduler,bench_held_queue_egress_beats_per_cycle,3.9
rob_scheduler,bench_held_queue_grants_per_cycle,1
rob_scheduler,bench_held_queue_random_egress_beats_per_cycle,3.8975
rob_scheduler,bench_held_queue_random_grants_per_cycle,1
rob_scheduler,bench_one_port_deep_egress_beats_per_cycle,4
rob_scheduler,bench_one_port_deep_grants_per_cycle,1
rob_scheduler,bench_one_port_grants_per_cycle,1
rob_scheduler,bench_one_port_mixed_egress_beats_per_cycle,3.9507
rob_scheduler,bench_one_port_mixed_grants_per_cycle,1
rob_scheduler,bench_one_port_spread_egress_beats_per_cycle,3.9987
rob_scheduler,bench_one_port_spread_grants_per_cycle,1
rob_scheduler,bench_other_queues_beats_per_cycle,3.914
rob_scheduler,bench_other_slices_beats_per_cycle,1
rob_scheduler,bench_refill_cancels_in_flight_estimate,112
rob_scheduler,bench_refill_queue_full_cycles_estimate,95
rob_scheduler,bench_refill_queue_peak_estimate,15
rob_scheduler,bench_release_latency_max,10
rob_scheduler,bench_single_source_grants_per_cycle,1
rob_scheduler,bench_slice0_beats_per_cycle,0.914
rob_scheduler,bench_slice2_grant_burst,159
rob_scheduler,bench_slice_slots_peak,128
rob_scheduler,bench_slot_rewrites,23
rob_scheduler,bench_stalled_slice0_cells,129
rob_scheduler,bench_stalled_slice1_cells,129
rob_scheduler,bench_stalled_slice2_cells,128
rob_scheduler,bench_stalled_slice3_cells,128
rob_scheduler,bench_starved_queue_slots_peak,32
rob_scheduler,bench_throttle_peak,3
rob_scheduler,cell_area_um2,7326.77
rob_scheduler,core_area_um2,13122
rob_scheduler,die_area_um2,13622.4
rob_scheduler,excepted_endpoints,0
rob_scheduler,exceptions,2
rob_scheduler,hold_slack_ns,0.002752
rob_scheduler,period_ns,1.176
rob_scheduler,power_mw,24.0813
rob_scheduler,setup_slack_ns,7.1e-05
rob_scheduler,synth_cells,43645
rob_scheduler,timed_endpoints,21650
rob_scheduler,wire_length_um,421460
rob_slice,bench_burst_grants_per_cycle,1
rob_slice,bench_crc_errors,93
rob_slice,bench_cycles,4706
rob_slice,bench_deep_backlog_grants_per_cycle,1
rob_slice,bench_egress_beats_per_cycle,3.998
rob_slice,bench_few_deep_egress_beats_per_cycle,4
rob_slice,bench_few_deep_grants_per_cycle,1
rob_slice,bench_few_deep_half_egress_beats_per_cycle,4
rob_slice,bench_few_deep_half_grants_per_cycle,1
rob_slice,bench_few_deep_half_ports_egress_beats_per_cycle,4
rob_slice,bench_few_deep_half_ports_grants_per_cycle,1
rob_slice,bench_few_deep_half_sources_egress_beats_per_cycle,4
rob_slice,bench_few_deep_half_sources_grants_per_cycle,1
rob_slice,bench_few_deep_ports_egress_beats_per_cycle,4
rob_slice,bench_few_deep_ports_grants_per_cycle,1
rob_slice,bench_few_deep_sources_egress_beats_per_cycle,4
rob_slice,bench_few_deep_sources_grants_per_cycle,1
rob_slice,bench_held_queue_egress_beats_per_cycle,3.9
rob_slice,bench_held_queue_grants_per_cycle,1
rob_slice,bench_held_queue_random_egress_beats_per_cycle,3.8975
rob_slice,bench_held_queue_random_grants_per_cycle,1
rob_slice,bench_one_port_deep_egress_beats_per_cycle,4
rob_slice,bench_one_port_deep_grants_per_cycle,1
rob_slice,bench_one_port_grants_per_cycle,1
rob_slice,bench_one_port_mixed_egress_beats_per_cycle,3.9507
rob_slice,bench_one_port_mixed_grants_per_cycle,1
rob_slice,bench_one_port_spread_egress_beats_per_cycle,3.9987
rob_slice,bench_one_port_spread_grants_per_cycle,1
rob_slice,bench_other_queues_beats_per_cycle,3.914
rob_slice,bench_other_slices_beats_per_cycle,1
rob_slice,bench_refill_cancels_in_flight_estimate,112
rob_slice,bench_refill_queue_full_cycles_estimate,95
rob_slice,bench_refill_queue_peak_estimate,15
rob_slice,bench_release_latency_max,10
rob_slice,bench_single_source_grants_per_cycle,1
rob_slice,bench_slice0_beats_per_cycle,0.914
rob_slice,bench_slice2_grant_burst,159
rob_slice,bench_slice_slots_peak,128
rob_slice,bench_slot_rewrites,23
rob_slice,bench_stalled_slice0_cells,129
rob_slice,bench_stalled_slice1_cells,129
rob_slice,bench_stalled_slice2_cells,128
rob_slice,bench_stalled_slice3_cells,128
rob_slice,bench_starved_queue_slots_peak,32
rob_slice,bench_throttle_peak,3
rob_slice,cell_area_um2,3103.15
rob_slice,core_area_um2,12065.7
rob_slice,die_area_um2,12547.3
rob_slice,excepted_endpoints,0
rob_slice,exceptions,2
rob_slice,hold_slack_ns,0.001758
rob_slice,period_ns,1.176
rob_slice,power_mw,57.0644
rob_slice,setup_slack_ns,0.037506
rob_slice,synth_cells,15197
rob_slice,timed_endpoints,15574
rob_slice,wire_length_um,159048
rob_slice_b0,bench_burst_grants_per_cycle,1
rob_slice_b0,bench_crc_errors,89
rob_slice_b0,bench_cycles,4694
rob_slice_b0,bench_deep_backlog_grants_per_cycle,1
rob_slice_b0,bench_egress_beats_per_cycle,4
rob_slice_b0,bench_one_port_grants_per_cycle,1
rob_slice_b0,bench_other_queues_beats_per_cycle,3.91
rob_slice_b0,bench_other_slices_beats_per_cycle,1
rob_slice_b0,bench_refill_cancels_in_flight_estimate,95
rob_slice_b0,bench_refill_queue_peak_estimate,10
rob_slice_b0,bench_release_latency_max,10
rob_slice_b0,bench_slice0_beats_per_cycle,0.91
rob_slice_b0,bench_slice2_grant_burst,158
rob_slice_b0,bench_slice_slots_peak,128
rob_slice_b0,bench_slot_rewrites,23
rob_slice_b0,bench_stalled_slice0_cells,129
rob_slice_b0,bench_stalled_slice1_cells,129
rob_slice_b0,bench_stalled_slice2_cells,129
rob_slice_b0,bench_stalled_slice3_cells,129
rob_slice_b0,bench_starved_queue_slots_peak,32
rob_slice_b0,bench_throttle_peak,3
rob_slice_b0,cell_area_um2,3166.78
rob_slice_b0,core_area_um2,12065.7
rob_slice_b0,die_area_um2,12547.3
rob_slice_b0,excepted_endpoints,0
rob_slice_b0,exceptions,2
rob_slice_b0,hold_slack_ns,0.002452
rob_slice_b0,period_ns,1.176
rob_slice_b0,power_mw,57.3169
rob_slice_b0,setup_slack_ns,-0.000406
rob_slice_b0,synth_cells,15197
rob_slice_b0,timed_endpoints,15574
rob_slice_b0,wire_length_um,160131
rob_top,bench_burst_grants_per_cycle,1
rob_top,bench_crc_errors,89
rob_top,bench_cycles,4694
rob_top,bench_deep_backlog_grants_per_cycle,1
rob_top,bench_egress_beats_per_cycle,4
rob_top,bench_one_port_grants_per_cycle,1
rob_top,bench_other_queues_beats_per_cycle,3.91
rob_top,bench_other_slices_beats_per_cycle,1
rob_top,bench_refill_cancels_in_flight_estimate,95
rob_top,bench_refill_queue_peak_estimate,10
rob_top,bench_release_latency_max,10
rob_top,bench_slice0_beats_per_cycle,0.91
rob_top,bench_slice2_grant_burst,158
rob_top,bench_slice_slots_peak,128
rob_top,bench_slot_rewrites,23
rob_top,bench_stalled_slice0_cells,129
rob_top,bench_stalled_slice1_cells,129
rob_top,bench_stalled_slice2_cells,129
rob_top,bench_stalled_slice3_cells,129
rob_top,bench_starved_queue_slots_peak,32
rob_top,bench_throttle_peak,3
rob_top,cell_area_um2,3654.61
rob_top,core_area_um2,113645
rob_top,die_area_um2,115289
rob_top,egress_gbps,870.748
rob_top,excepted_endpoints,1600
rob_top,exceptions,16
rob_top,hold_slack_ns,0.005669
rob_top,max_delays_ns,1.176
rob_top,period_ns,1.176
rob_top,power_mw,268.205
rob_top,setup_slack_ns,0.016818
rob_top,synth_cells,10804
rob_top,timed_endpoints,13226
rob_top,wire_length_um,469671
