run,level,stage,setup_wns_ps,setup_tns_ps,worst_setup_slack_ps,hold_wns_ps,route_overflow,drc,cell_area_um2,cells,cells_without_buffers,utilization_pct,slvt_pct,record
slice-1,rob_slice,floorplan,,,,,,,,,,,,slice-1_grid_halo.rst: grid step stopped (PDN-0179)
slice-2,rob_slice,detailed placement,0,0,51.5,-4.4,,,2871.7,19713,16963,49.7,21.6,slice-2_open_supplies.rst: 5348 open supply pins after global placement
ci-1,rob_slice,global placement,,,,,,,,,,,,ci-1.rst: CI target from a clean build in 7 min 13 s; all checks pass
slice-3,rob_slice,synthesis,0,0,231.4,-11.5,,,2404.0,17036,15717,,30.8,slice-3.rst
slice-3,rob_slice,floorplan,0,0,215.6,-4.9,,,2671.7,17279,15960,49.2,30.4,slice-3.rst
slice-3,rob_slice,global placement,0,0,109.8,-6.5,,,2804.1,18682,15952,51.6,22.2,slice-3.rst
slice-3,rob_slice,detailed placement,0,0,107.9,-6.6,0,,2809.9,18738,15952,51.7,22.2,slice-3.rst: overflow from a trial global route
scheduler-1,rob_scheduler,synthesis,-332.5,-4054.4,-332.5,-11.5,,,8494.6,71470,64740,,23.9,scheduler-1.rst
scheduler-1,rob_scheduler,floorplan,-15.4,-73.1,-15.4,-4.9,,,9000.2,71477,64747,46.9,24.9,scheduler-1.rst
scheduler-1,rob_scheduler,global placement,-390.0,-64457.3,-390.0,-5.1,,,10319.8,83329,64739,53.7,15.5,scheduler-1.rst
scheduler-1,rob_scheduler,detailed placement,-380.3,-62922.3,-380.3,-5.0,,,10330.8,83425,64739,53.7,15.5,scheduler-1.rst: no setup repair after placement
scheduler-2,rob_scheduler,synthesis,-164.2,-2270.0,-164.2,-11.5,,,7952.0,61706,54408,,32.9,scheduler-2.rst: reworked RTL
scheduler-2,rob_scheduler,floorplan,-15.3,-62.4,-15.3,-4.9,,,8442.1,61713,54415,44.0,33.0,scheduler-2.rst
scheduler-2,rob_scheduler,global placement,-328.9,-167303.4,-328.9,-6.1,,,9639.2,71602,54407,50.2,20.3,scheduler-2.rst
scheduler-2,rob_scheduler,detailed placement,-72.4,-829.4,-72.4,-6.3,,,9703.3,72040,54409,50.5,23.1,scheduler-2.rst: setup repair after placement; 59 slew violations
slice-4,rob_slice,synthesis,0,0,231.4,-11.5,,,2210.6,15191,14099,,37.0,slice-4.rst: eight queues per slice
slice-4,rob_slice,floorplan,0,0,215.6,-4.9,,,2471.0,15436,14344,49.1,36.5,slice-4.rst: outline re-derived
slice-4,rob_slice,global placement,0,0,103.4,-4.8,,,2599.2,16816,14336,51.6,27.9,slice-4.rst
slice-4,rob_slice,detailed placement,0,0,119.5,-5.4,0,,2606.7,16884,14336,51.7,27.9,slice-4.rst: overflow from a trial global route
scheduler-3,rob_scheduler,synthesis,-73.7,-362.1,-73.7,-11.5,,,5404.9,44085,39787,,28.6,scheduler-3.rst: eight queues per slice
scheduler-3,rob_scheduler,floorplan,-13.4,-13.9,-13.4,-4.9,,,5712.6,44092,39794,43.0,28.8,scheduler-3.rst: outline re-derived
scheduler-3,rob_scheduler,global placement,-203.1,-12675.6,-203.1,-3.8,,,6459.5,50924,39786,48.6,17.6,scheduler-3.rst
scheduler-3,rob_scheduler,detailed placement,-4.2,-16.4,-4.2,-3.8,0,,6472.2,50998,39786,48.7,19.1,scheduler-3.rst: overflow from a trial global route
ci-2,rob_slice,global placement,,,,,,,,,,,,ci-1.rst: CI target in its own build from clean in 7 min 23 s with the final flow and RTL; all checks pass
rob_top-3,rob_top,synthesis,0,0,,-11.5,,,1407.2,10434,,,,rob_top-3_placement.rst: partitions as Liberty views of runs slice-4 and scheduler-3
rob_top-3,rob_top,floorplan,-547.0,-3062.6,-547.0,-4.9,,,1556.7,10462,,4.9,,rob_top-3_placement.rst
rob_top-3,rob_top,global placement,-1515.8,-107706.3,-1545.8,15.8,,,1730.3,12843,,5.4,,rob_top-3_placement.rst
rob_top-3,rob_top,detailed placement,0,0,5.9,15.5,0,,2896.9,24697,,8.8,,rob_top-3_placement.rst: core_clk paths only; two scan links of chain 7 that change clock are at -967.2 ps
scheduler-4,rob_scheduler,synthesis,-63.9,-140.5,-63.9,-11.5,,,5001.9,39750,35563,,30.8,scheduler-4.rst: excess flag per counter row (commit 552000e)
scheduler-4,rob_scheduler,floorplan,-13.0,-13.0,-13.0,-4.9,,,5295.3,39757,35570,39.9,30.8,scheduler-4.rst
scheduler-4,rob_scheduler,global placement,-112.0,-5097.3,-112.0,0.8,,,5910.1,45514,35562,44.5,19.2,scheduler-4.rst
scheduler-4,rob_scheduler,detailed placement,0,0,0.7,0.8,0,,5918.8,45595,35562,44.6,19.7,scheduler-4.rst: overflow from a trial global route
rob_top-4,rob_top,synthesis,0,0,288.7,-11.5,,,1412.0,10458,9275,,40.9,rob_top-4_placement.rst: views of slice-4 and scheduler-4; RTL of commit 0b66bb2
rob_top-4,rob_top,floorplan,-505.7,-3083.8,-505.7,-4.9,,,1561.3,10486,9303,4.9,40.9,rob_top-4_placement.rst
rob_top-4,rob_top,global placement,-1504.4,-4103.8,-1504.4,16.2,,,1734.9,12867,9303,5.4,33.3,rob_top-4_placement.rst
rob_top-4,rob_top,detailed placement,-43.2,-43.2,-43.2,15.7,,,2899.1,24717,9303,8.8,25.5,rob_top-4_placement.rst: read with the SDC of commit after 30d51ff (scan links bounded)
slice-5,rob_slice,global route,,,,,overflow,,,,,,,slice-5_cts_route.rst: stopped; tree 236.5/258.9/280.0 ps; 3313 hold buffers; north strip overflowed
scheduler-5,rob_scheduler,clock tree,-7.5,-11300,-7.5,-4.0,,,,,,,,scheduler-5_cts.rst: stopped for the taller outline
slice-6,rob_slice,global route,,,,,overflow,,,,,,,slice-6_7_rtl.rst: taller outline; stopped; bank order found as the cause
slice-7,rob_slice,clock tree,,,,,,,,,,,,slice-6_7_rtl.rst: bank order; tree 241.0/298.8/369.4 ps from 512-bit row gates
slice-8,rob_slice,sign-off,0,0,83.5,2.0,0,0,3049.2,19885,14100,,,slice-8_routed.rst: failed structure (constant output) electrical (clock slew) record
slice-9,rob_slice,sign-off,0,0,47.4,3.9,0,0,3050.4,,14100,52.73,24.40,slice-9_10.rst: failed structure equiv rtl (port buffer loop) electrical clocks ir
slice-10,rob_slice,sign-off,0,0,85.3,-4.9,0,0,3040.9,19943,14100,52.57,24.64,slice-9_10.rst: failed slack (hold FF 5 endpoints) electrical (clock slew 157 ps FF); in signoff/pending
scheduler-6,rob_scheduler,global route,-1.3,-1.6,-1.3,6.0,0,,,,,51.0,19.5,scheduler-6.rst: detailed route stalled at 43 violations; rerun to 6 iterations
rob_top-5,rob_top,clock tree,-4.1,-4.1,-4.1,6.0,,,,,,,,rob_top-5_6.rst: tree step trials
rob_top-6,rob_top,detailed route,-22.9,,-22.9,-24.9,0,0,3463.7,,,,,rob_top-5_6.rst: early layout sign-off; 18 setup and 34 hold endpoints miss
scheduler-6,rob_scheduler,sign-off,-20.8,-284.8,-20.8,2.7,,43,6372.1,48263,35561,51.18,20.14,scheduler-6.rst: failed routing lvs slack electrical; power and ir stopped on a locked macro_mw entry
measure-1,all,flat timing,-20.8,-313.7,-20.8,-10.6,,,,,,,,measure-1.rst: flat SS; FF hold -8.0 ps; flat clock 464.0/505.6/559.9 ps skew 95.9 ps
slice-11,rob_slice,sign-off,0,0,88.3,4.4,0,0,3067.4,,,,,slice-11_eco.rst: rebuilt and ECO stage (hold and clock slew mended); failed electrical (signal slew 157.6 ps on one 63-load net); in signoff/pending
ci-3,all,CI,,,,,,,,,,,,ci-1.rst: .ci/run on a clean clone of commit fe77034 with an empty HOME passed in 16 min 51 s
slice-12,rob_slice,sign-off,,,,-12.7,0,,,,,,,"slice-11_eco.rst: ECO with 40% slew margin; slew met but 34 overlaps, 18 shorts and hold -12.7 ps at FF; stopped; not recorded in signoff.csv"
slice-13,rob_slice,sign-off,0,0,37.5,-0.4,0,0,3092.0,,,,,slice-11_eco.rst: ECO with both fixes; failed slack (hold -0.4 ps at TT on one scan link); in signoff/pending
scheduler-7,rob_scheduler,global route,-5.1,-25.4,-5.1,6.0,0,,,,,,,scheduler-7.rst: padding and 10 ps setup margin (figures against the margin); M2 59.8% M3 58.2%; detailed route unfinished at the stop (4407 violations after pass 2)
rob_top-7,rob_top,floorplan,,,,,,,,,,,,rob_top-7.rst: trial on the new grid; stopped in global placement
scheduler-8,rob_scheduler,detailed route (stopped),3.6,,3.6,,0,,,,,,,scheduler-8.rst: layer capacity 0.65/0.5/0.15; pass 0 15365 violations in 32 min; pass 1 11711 at 40% after 18 min; stopped
slice-14,rob_slice,ECO,11.6,,,-0.4,0,0,,,,,,slice-14_15.rst: ECO at SS/TT/FF; TT added no repair; the new route took one scan link from +16.5 to -0.4 ps
slice-15,rob_slice,sign-off,0,0,35.3,2.6,0,0,3092.3,,,,,slice-14_15.rst: hold round on the final route (3 buffers; 6 nets routed incrementally); SIGNOFF PASS
rob_top-8,rob_top,detailed route (stopped),,,,,0,,,,,,,rob_top-8.rst: new scan chains and grid; clock split after the tree pushed top registers to 705 ps at SS; stopped in route pass 2 (2729 violations)
ci-4,all,CI dry run,,,,,,,,,,,,"clean clone of 98cbd27 with an empty HOME, .ci/run passed in 25 min 10 s at nice 19 beside two flow runs"
slice-b0-1,rob_slice,B0 sign-off,8.3,,8.3,-2.8,0,0,3137.5,,,,,"slice-b0-1.rst: B0 ECO, 702 of 20499 instances touched (3.42%); fails slew (120 pins, 144.7 ps), hold -2.8 ps at FF (hold round stopped), frozen placement (71 moved)"
correlation-1,rob_slice,setup correlation,,,,,,,,,,,,correlation-1.rst: global route estimate mean -4.7 ps against sign-off over every endpoint; the scheduler's -1.3 ps of run scheduler-6 was a repair table line
scheduler-9,rob_scheduler,global route,-2.1,,-2.1,5.5,0,,6387,48420,,50.9,,scheduler-9.rst: padding off; closing report FLW-0009; 13.7 signal pins per um2
scheduler-9,rob_scheduler,detailed route (stopped),,,,,0,18526,,,,,,scheduler-9.rst: first pass 18526 violations in about 40 min; stopped in the second pass for memory
rob_top-9,rob_top,clock tree,,,,12.0,,,,,,,,rob_top-9.rst: leaves-only clock split; top registers 457.7/509.2/562.5 ps at SS; 1131 hold buffers
rob_top-9,rob_top,detailed route (running),1.4,,1.4,12.0,0,3,,,,,,rob_top-9.rst: 10254 violations after the first pass; 3 shorts at the grid's M3 via pads after the 15th
slice-b0-2,rob_slice,B0 ECO (running),,,,,,6786,,,,,,slice-b0-2.rst: incremental route; 1030 cells changed; 1731 nets routed again; 6786 violations after the first pass
rob_top-9,rob_top,sign-off (route stage; logic timing layout),-5.0,,-5.0,7.7,,0,3776.5,,,,,rob_top-9.rst: equiv and rtl pass with the new chains; slew 25 pins (500.8 ps); clock slew 95.6 ps at TT; power and IR need the scheduler GDS
slice-b0-2,rob_slice,B0 sign-off,-8.0,,-8.0,2.1,0,0,3168.1,,,,,slice-b0-2.rst: routed clean incrementally; slew 30 pins (134.6 ps); frozen placement 128 moved; touched 1158 of 20499 (5.65%)
ci-5,all,CI dry run,,,,,,,,,,,,clean clone of a0ab5ae with an empty HOME; .ci/run passed in 1131 s at nice 5 beside a B0 sign-off
ci-6,all,CI dry run,,,,,,,,,,,,clean clone of 1126956 with an empty HOME; .ci/run passed in 1191 s at nice 5
scheduler-10,rob_scheduler,placement (stopped),-1107.4,,-1107.4,,,,,,,,,scheduler-10_11.rst: target 0.56 with timing-driven buffers discarded; 11111 buffers from placement's slew repair; 6392 failing endpoints before repair; stopped
scheduler-11,rob_scheduler,global route,-18.7,,-18.7,,0,,,48661,,,,scheduler-10_11.rst: target density 0.50 (raised to 0.60); pins per um2 per bin p99 23.0; M2 68.9% M3 67.6%
scheduler-11,rob_scheduler,detailed route,,,,,0,0,,48661,,51.65,21.03,scheduler-10_11.rst: clean after 8 passes in 2 h 29 min at 8 threads (15342 2570 2039 43 4 3 3 0)
slice-b0-3,rob_slice,B0 sign-off,-8.2,,-8.2,1.9,0,0,,,,,,slice-b0-3_5.rst: wider logic sizes barred; 847 added 72 resized 23 moved (4.60%); slew 53 pins at SS (148.4 ps)
slice-b0-4,rob_slice,B0 sign-off,-1.0,,-1.0,2.2,0,0,,,,,,slice-b0-3_5.rst: resized A0 cells kept where they fit; 790 added 154 resized 0 moved (4.61%); frozen placement passes; 64 signal pins at 100-110 ps; 6 leaf-buffer inputs at 112 ps
ci-7,all,CI dry run,,,,,,,,,,,,clean clone of 56067b9 with an empty HOME; .ci/run passed in 3823 s at nice 10 beside a detailed route (8 threads) and a B0 ECO (7 threads)
slice-b0-5,rob_slice,B0 sign-off,39.1,,39.1,2.9,0,0,,,,,,slice-b0-3_5.rst: touch-up round on the final route; 378 added 37 resized 0 moved (2.02%); setup and frozen placement met; slew 12 pins at SS (8 clock-tree inputs and 4 signal pins at 101.5-105.9 ps)
scheduler-11,rob_scheduler,sign-off (route stage; layout timing),-15.1,,-15.1,-1.7,0,,,,,,,scheduler-10_11.rst: routing clean (0 shorts 0 opens); IR 0.87%; clocks pass; slew 4 pins (174.5 ps) and tree leaf inputs 158.8 ps at FF; DRC and LVS not run
slice-16,rob_slice,sign-off (whole; ECO stage with clock split by groups),29.7,,29.7,3.4,0,0,3101.6,20535,,53.6,23.9,slice-16.rst: SIGNOFF PASS; 17 clock group buffers; worst clock-net load 74.5 ps (0 of 4073 over 80 ps); skew 62.4 ps; IR 0.997%
scheduler-12,rob_scheduler,sign-off (whole; ECO stage on scheduler-11),7.7,,7.7,3.2,0,0,6455.9,48852,,51.85,20.95,scheduler-12.rst: ECO 3 h 43 min at 8 threads; slew met; worst clock-net load 67.7 ps; skew 54.0 ps; IR 0.87%; DRC and LVS clean; pending rows removed
rob_top-10,rob_top,placement (stopped),,,,,,,,,,,,rob_top-10.rst: narrow-pad grid; placement-stage slew repair signal 11 (34600-frame levelization) then stalled at a FAx1 SN net; held adder nets gave 22 s
slice-b0-6,rob_slice,B0 ECO (stopped),-17.0,,-17.0,4.1,,,,,,,,slice-b0-6.rst: on slice-16; 428 cells changed before routing; detailed route stopped on DRT-1231 at a frozen register's D pin in pass 3
rob_top-11,rob_top,global route,1.5,,1.5,12.0,0,,,,,,,rob_top-11.rst: no adder cells; placement repair 14 s; top registers 466.0/529.4/563.8 ps at SS; partition pins 236.3-243.7 ps; no overflow
ci-8,all,CI dry run,,,,,,,,,,,,clean clone of a5462f8 with an empty HOME; .ci/run passed in 1398 s at nice 10 beside a whole sign-off (8 threads) and the top's global route
ci-9,all,CI dry run,,,,,,,,,,,,clean clone of aa8673e with an empty HOME; .ci/run passed in about 935 s beside a B0 ECO trial (7 threads); later commits change records and README only
rob_top-12,rob_top,global route,0.6,,0.6,12.0,0,,,,,,,rob_top-12.rst: restarted at global route on rob_top-11's tree database; 948 slew buffers; 237 hold buffers; no overflow
rob_top-12,rob_top,detailed route,,,,,0,0,,,,,,rob_top-12.rst: 8 passes (11393 to 0) in 1 h 11 min at 8 threads; 17.4 GB peak
rob_top-12,rob_top,sign-off (whole; ECO stage; not recorded),12.2,,12.2,5.4,0,0,3680.6,30840,,,18.81,rob_top-12.rst: SIGNOFF FAIL: slew 2-3 pins at the ECO's ring_clk split buffers (158.1 ps FF); port skew 76.4 ps; slice abstract of slice-15 in the layout; IR 0.68/1.15%; DRC and LVS pass
measure-2,all,flat timing,0.2,0.0,0.2,-19.2,,,,,,,,"rob_top-12.rst: final layouts of slice-16, scheduler-12 and rob_top-12; hold -19.2/-4.3/-14.4 ps SS/TT/FF; insertion 473.4/548.8/614.9 ps; skew 141.5 ps; partition pins 277.7-303.5 ps"
scan-2,all,scan shift,,,,,,,,,,,,"scan-2.rst: every chain of slice-16, scheduler-12 and rob_top-12 passes (8x428; 502/503; 13 chains of the top)"
slice-b0-7,rob_slice,B0 ECO (failed in route),-17.0,,-17.0,4.1,,146,,,,,,slice-b0-7.rst: DRT-1231 passed by routing the pin's net again; 146 markers stood from pass 5 to 64 and after two clean-up rounds
ci-10,all,CI dry run,,,,,,,,,,,,clean clone of bc47792 with an empty HOME; .ci/run passed in about 1050 s at nice 10 beside a limited top sign-off (8 threads) and a diagnostic route (3 threads); later commits change records and README only
slice-b0-8,rob_slice,B0 ECO (stopped in touch-up route),22.5,,19.7,0.7,,455,,,,,,"slice-b0-8.rst: every wire laid anew, clean in 7 passes (110 cells changed); the incremental touch-up route (331 cells, 537 nets) stood at 455 markers after two DRT-1231 stops; stopped by hand"
rob_top-13,rob_top,sign-off (whole; ECO stage; figures written by --record),19.5,,19.5,6.3,0,0,3654.3,30603,,,19.05,"rob_top-13.rst: from synthesis with the new tree step; SIGNOFF FAIL: one open net from the ECO's buffer removal (routing, LVS, parasitics), 2 slew pins at 460/222 ps on unbuffered constant partition outputs; slack, clocks (port skew 53.4 ps), macros, DRC, power and IR (0.68/1.15%) pass"
measure-3,all,flat timing,-4.7,-9.0,-4.7,3.4,,,,,,,,"rob_top-13.rst: final layouts of slice-16, scheduler-12 and rob_top-13; hold +6.9/+5.5/+3.4 ps SS/TT/FF, shift hold +3.5 ps at FF; setup -4.7 ps on the reset synchronizer's path; insertion 484.7/534.8/594.8 ps; skew 110.1 ps; partition pins 269.1-289.6 ps"
slice-b0-9,rob_slice,B0 ECO and sign-off (whole; figures written by --record),9.1,,9.1,2.2,0,0,3142.6,,,,,"slice-b0-9.rst: both routes laid anew, clean; 441 of 20,535 A0 instances touched (2.15%); frozen, slack, DRC, LVS, IR pass; SIGNOFF FAIL on 3 slew pins at 102.2-114.6 ps against 100 ps at SS"
scan-3,rob_top,scan shift,,,,,,,,,,,,"rob_top-13.rst: 13 chains of rob_top-13 with slice-16 and scheduler-12, 9,080 shift cycles, SCAN PASS in 416 s"
ci-11,all,CI dry run,,,,,,,,,,,,clean clone of 75f60a2 with an empty HOME; .ci/run passed in 1285 s at nice 10 beside the top's sign-off (9 threads) and the slice's B0 route (6 threads)
ci-12,all,CI dry run,,,,,,,,,,,,clean clone of cc2f49e with an empty HOME; .ci/run passed in 1016 s on an otherwise idle machine; the later commit changes the README only
slice-b0-11,rob_slice,B0 ECO (cut off in the last round's route),2.7,,2.7,2.2,,,,,,,,"slice-b0-11.rst: last round on the second route's extraction (3 slew misses there); 96 cells, 159 nets routed incrementally; the machine stopped during that route; no sign-off"
rob_top-14,rob_top,ECO stage (cut off in detailed route),41.8,,41.8,8.5,,190,,,,,,"rob_top-14.rst: no buffer removed; 10 buffers on partition outputs without an arc; route stood at 190 markers after a DRT-1231 restart; the machine stopped in the clean-up rounds; no sign-off"
ci-13,all,CI dry run,,,,,,,,,,,,clean clone of d79e11a with an empty HOME on a new machine; .ci/run passed in 548 s at nice 10 beside the slice's and the scheduler's route stages (6 and 8 threads)
slice-17,rob_slice,sign-off (whole; rebuilt from RTL; hold round routed anew),25.2,,25.2,5.4,0,0,3102.3,20536,,53.62,23.89,slice-17.rst: SIGNOFF PASS; route stage equal to slice-11; first ECO try's incremental hold route stood at 103 clock-to-rail markers; skew 63.4 ps; IR 0.996%; 0 of 4073 clock-net loads over 80 ps
scheduler-13,rob_scheduler,sign-off (whole; rebuilt from RTL),7.5,,7.5,3.2,0,0,6455.8,48851,,51.85,20.95,scheduler-13.rst: SIGNOFF PASS; route 8 passes in 45 min; ECO about 63 min at 8 threads; skew 54.0 ps; IR 0.874%; 0 of 4960 clock-net loads over 80 ps
slice-b0-12,rob_slice,B0 ECO and sign-off (whole; on slice-17; last round),21.2,,21.2,1.4,0,0,,21011,,,,"slice-b0-12.rst: last round routed incrementally clean; SIGNOFF OPEN on 7 slew pins at up to 105.7 ps against 100 ps at SS; 512 of 20,536 A0 instances touched (2.49%)"
bench-q16-1,rob_top,bench at 12 and 16 queues per slice,,,,,,,,,,,,"bench-q16-1.rst: scheduler range check one bit wider (QUEUES = 64 cast to 6 bits was 0); netlist at 8 byte-identical; credit_starve sized from the queue count; 12 of 12 runs at 8, 12 and 16"
slice-18,rob_slice,sign-off (whole; make signoff step graph),25.2,,25.2,5.4,0,0,3102.3,20536,,53.62,23.89,signoff-1.rst: SIGNOFF PASS; every ECO line and sign-off figure equal to slice-17; 85 min at 6 threads
scheduler-14,rob_scheduler,sign-off (whole; make signoff step graph),7.5,,7.5,3.2,0,0,6455.8,48851,,51.85,20.95,signoff-1.rst: SIGNOFF PASS; figures equal to scheduler-13; 186 min at 8 threads beside other jobs
slice-b0-13,rob_slice,B0 ECO and sign-off (whole; on slice-18; three last rounds),23.3,,23.3,3.1,0,0,3148.4,21024,,,,"signoff-1.rst: first try at 80 ps took the slice past 5% touched (stopped); second try: SIGNOFF OPEN on 9 slew pins at up to 113.2 ps; 525 of 20,536 A0 instances touched (2.56%)"
rob_top-16,rob_top,sign-off (whole; make signoff step graph),19.6,,19.6,-0.8,0,0,,30366,,,19.04,"signoff-1.rst: SIGNOFF FAIL as run; DRC, routing, LVS, parasitics, slew pass (P14, P15 closed); hold -0.84 ps at FF on 3 inputs, port skew 62.1 ps; 0 clock-net loads over 80 ps"
measure-4,all,flat timing and own measurements (signoff-1),10.6,0.0,10.6,-3.1,,,,,,,,"signoff-1.rst: setup +10.6 ps; hold -3.1 ps at FF on two slice grant inputs (first read as the ring status crossing; corrected in signoff-2.rst); skew 148.9 ps; partition pins spread 17.2 ps; shares, channels, summed IR pass"
ci-14,all,CI dry run,,,,,,,,,,,,clean clone of 4bcfdb2 with an empty HOME; .ci/run passed in 716 s at nice 10 beside the top's sign-off and the scheduler's B0
slice-19,rob_slice,sign-off (whole; make signoff step graph; ECO stage again on slice-18's route),35.8,,35.8,2.1,0,0,3102.7,,,,,"signoff-2.rst: SIGNOFF PASS; ECO with port delays against sign-off's registers and cut resistances; hold +19.5 / +8.0 / +2.1 ps at SS / TT / FF; IR 0.995%; 49 min at 6 threads from the ECO stage"
ci-15,all,CI dry run,,,,,,,,,,,,clean clone of bf0cb5c with an empty HOME; .ci/run passed in 702 s at nice 10 beside the slice's B0 and the scheduler's route
scheduler-15,rob_scheduler,sign-off (whole; make signoff step graph; rebuilt from synthesis),7.1,,7.1,3.2,0,0,,,,,,"signoff-2.rst: SIGNOFF PASS; rebuilt from synthesis after the range-check RTL change; hold +8.9 / +6.1 / +3.2 ps; IR 0.874%; clock slew 19.9 ps at TT; 181 min at 8 threads"
slice-b0-14,rob_slice,B0 ECO and sign-off (whole; on slice-19),41.2,,41.2,0.1,0,0,3138.3,,,,,"signoff-2.rst: SIGNOFF OPEN on 29 slew pins at up to 117.3 ps; the last round's incremental route stood at 404 markers for 64 passes and was stopped; 394 of 20,538 A0 instances touched (1.92%)"
rob_top-17,rob_top,views to ECO (make signoff step graph; on slice-19 and scheduler-15),,,,,,370,,,,,,"signoff-2.rst: lift in six rounds; route clean; ECO repairs to setup +61.3 / hold +8.3 ps before routing, then DRT-1231 restart and 370 markers through 64 passes and two clean-up rounds; stopped, no sign-off"
scheduler-b0-2,rob_scheduler,B0 ECO (on scheduler-15),-20.5,,-20.5,-9.5,0,0,,,,,,"signoff-2.rst: first full route clean, 1,201 signal pins over 100 ps on the ECO's extraction; stopped in the touch-up round's full route"
scan-4,all,scan shift and four-state on gates (signoff-2 layouts),,,,,,,,,,,,"signoff-2.rst: make scan-sim on slice-19 (8 x 428 flops, 37 s) and scheduler-15 (502 and 503, 81 s): SCAN PASS; make xcheck-gate on the synthesized netlists of slice-19, scheduler-15 and rob_top-17: XCHECK PASS (27 s)"
ci-16,all,CI dry run,,,,,,,,,,,,clean clone of 487fe28 with an empty HOME; .ci/run passed in 573 s; later commits change README and runs/ only
slice-b0-15,rob_slice,B0 ECO and sign-off (whole; on slice-19),40.8,,40.8,3.2,0,0,3146.1,,,,,"slice-b0-15.rst: last round routed in its guides (5 passes to 0); SIGNOFF OPEN on 9 slew pins at up to 111.5 ps; 496 of 20,538 A0 instances touched (2.42%)"
rob_top-18,rob_top,ECO in the guides and sign-off (whole),-19.2,-19.2,-19.2,4.5,0,0,3731.6,31481,,59.6,,"rob_top-18.rst: ECO route in the guides 6 passes to 0, touch-up 5 passes to 0; SIGNOFF FAIL: setup -19.2 ps on the reset path into u_scheduler/core_rst_n (the ECO's pin hold uncertainty dropped setup's), port skew 60.4 ps (ECO clock split on a crossbar leaf), clock slew 63.2 ps at TT on 3 ring pins (clock wires laid anew); DRC, LVS, IR 1.15% pass"
rob_top-19,rob_top,ECO in the guides and sign-off (whole; on slice-19 and scheduler-15),16.8,0,16.8,5.7,0,0,3654.6,30559,,59.5,,"rob_top-19.rst: SIGNOFF PASS; setup uncertainty kept at the partition pins, TT clock split, SLVT split buffers; hold +12.6/+12.2/+5.7 ps, port skew 54.6 ps, clock pins 44.7 ps at TT, IR 0.68/1.15%"
measure-5,all,flat timing and own measurements (slice-19 / scheduler-15 / rob_top-19),8.1,0,8.1,2.0,,,,,,,,"measure-5.rst: flat hold passes at SS/TT/FF in both modes (+12.7/+8.0/+2.0 ps func); flat shift/SS setup -18.4 ps on 2 core_rst_n paths into the scheduler (open); skew 176.3 ps, top sinks 411.9 to 585.5 ps (open); SLVT, hold buffers, utilization, channels, summed IR pass"
scan-5,rob_top,scan shift (rob_top-19 layout),,,,,,,,,,,,"make scan-sim LEVEL=rob_top on rob_top-19's 6_final.odb with slice-19 and scheduler-15: 13 chains, SCAN PASS in 365 s"
ci-17,all,CI dry run,,,,,,,,,,,,clean clone of 8e9719d with an empty HOME; .ci/run passed in 659 s beside two B0 runs; later commits change README and runs/ only
slice-b0-16,rob_slice,B0 ECO and sign-off (whole; on slice-19),-0.4,-0.4,-0.4,2.5,0,0,3166.8,,,,,"slice-b0-16.rst: last round at 85 ps (349 cells); SIGNOFF FAIL: 11 slew pins at up to 114.0 ps, setup -0.4 ps on core_rst_n to slot_reserved[108]; 737 of 20,538 touched (3.59%); default back to 90 ps"
scheduler-b0-3,rob_scheduler,B0 ECO (on scheduler-15; not finished),-32.2,,-32.2,-1.9,0,0,,,,,,"scheduler-b0-3.rst: every route in the guides, clean in seven passes; first repair 919 slew misses, 1,318 cells; setup -55.2 ps after the first route, -32.2 ps after the touch-up route on the ECO's extraction; last round still routing at landing, no sign-off"
ci-18,all,CI dry run,,,,,,,,,,,,clean clone of 7028002 with an empty HOME; .ci/run passed (exit 0) in 592 s beside the scheduler's B0; later commits change README and runs/ only
bench-rates-1,rob_top,bench rate checks at 8 and 16 queues per slice,,,,,,,,,,,,"bench-rates-1.rst: one grant per cycle over steady windows, workload bar 870 Gb/s (3.99656 beats per cycle), three one-port loads in burst; one_port_deep 0.9777-0.9930 on 826754a, 1.0000 on b53844e; one_port_mixed 0.9753-0.9857 on b53844e (miss), 1.0000 on fb59b4a (field maps, 8 and 16 queues, seeds 1-5); workload at 16 seed 3 3.9950 on b53844e and fb59b4a (miss); refill estimate peak 8-9 after the posting-rule change"
bench-reset-1,rob_top,reset runs on the RTL of b53844e,,,,,,,,,,,,"bench-reset-1.rst: core_reset, short_reset and ring_reset pass on the edge-aligned reset (3 failed, ring frame sent on edge 3 inside the reset); reset_counters and reset_sweep as extra benches; make reset-skew 64 of 64 on b53844e, 0 of 64 on 826754a"
model-1,model,Murphi runs and mutants on the field-map model,,,,,,,,,,,,"make -C model (4 threads, beside layout runs): request_grant pass 4,066,288 states 147 s; scheduler_pipeline pass 3,477,285 states 200 s; make mutants: every mutant stopped by its check (receiver_keeps_credits_live alone at 6 threads, 249 s); post_ignores_flight removed as equivalent; doc/models.rst sections 5 and 7"
slice-20,rob_slice,A0 from an empty build folder on b53844e (slice RTL unchanged); sign-off,35.8,,35.8,2.1,0,0,3102.7,20538,,,,"slice-20.rst: SIGNOFF PASS on the second whole sign-off (first failed gatesim on a bench fault at power-on, fixed in f35bdcc); every figure equals slice-19's; IR 0.995%, port skew 28.8 ps, 20,538 placed cells"
scheduler-16,rob_scheduler,A0 on b53844e (stopped),,,,,,,,,,,,"scheduler-16_17.rst: stopped in detailed route when the one-port mixed-row load missed one grant per cycle on that RTL"
scheduler-17,rob_scheduler,A0 on fb59b4a; ECO stage and sign-off,5.5,,5.5,3.0,0,0,7030.97,52875,,,,"scheduler-16_17.rst: SIGNOFF PASS (make signoff-rob_scheduler JOBS=8 on 0104fa1, 21 min); global route -8.2 ps no overflow; detailed route 8 passes 18,453 to 0 in 1 h 59 min; ECO stage 2 h 58 min (hold round route 269/225/224/2/0); hold SS/TT/FF +17.9/+10.1/+3.0 ps, skew 44.8 ps, port skew 22.7 ps, IR 0.874%, 25.1 mW, 44,010 synthesized cells"
reset-skew-1,rob_top,make reset-skew on 5d8c1db (field-map RTL),,,,,,,,,,,,"reset_sweep with the partitions' core reset 0 / 0.60 / 1.10 / 1.17 ns late, seeds 1 to 8: 32 of 32 pass, 418 s of runs after a 5-minute build"
ci-19,all,CI dry run,,,,,,,,,,,,clean clone of c0be413 with an empty HOME; .ci/run passed (exit 0) in 1845 s beside the scheduler's detailed route at 8 threads; make test now includes reset-skew (32 runs); later commits change README and runs/ only
workload-q16-trace,rob_top,workload idle cycles at 16 queues per slice; refill estimate on the field-map rule,,,,,,,,,,,,"workload-q16-trace.rst: idle egress cycles of seed 3 (3.9950) follow gaps at the slices' cell pins from the random fabric delay at the window's start, doubled by write-phase picks; window from 1,200 cycles gives 4.0000 at 7 of 8 seeds (proposed, not made); seed 7 misses too (3.9960); refill estimate peak 52-68 to 2 (8 and 16, seeds 1-3), RTL refill queue never full in refill"
refill-queue-1,rob_top,refill run fills a refill queue (8 and 16 queues per slice),,,,,,,,,,,,"refill-queue-1.rst: spill queue of 16 flows holds the read port while deep flows granted in turn post refills; RTL refill queue peak 1 and 5-6 to 8 on both ports, full 4-8 cycles, port_open low 23-28 cycles, 34-49 refills dropped in flight per port (scratch probe, seeds 1-3); room_one/room_two held high fails refill (drain finds 2-24 requests ungranted); sign-off bench of rob_scheduler 15 of 15"
slice-21,rob_slice,sign-off of the slice-20 layout on the bench of 9492597,35.8,,35.8,2.1,0,0,3102.7,20538,,,,"make signoff-rob_slice JOBS=6 on 9492597 (extra run reset_rows, one- and two-source rounds, refill pattern that fills a refill queue): SIGNOFF PASS, 28 checks; mutants 30 of 30 and 18 of 20 (survivors release_arbiter line 127, proved equivalent, and crc32_check line 91); layout figures as slice-20"
rob_top-trial-1,rob_top,trial to global route on the scheduler views of its 4_cts database,0.9,,,,0,,,,,,,"variant trial (build only): setup met at global route after repair (+1.5 ps on rob_ready), hold repaired, no overflow; the new reset structure closes at the top; views from 4_cts give other obstructions than the routed abstract, so not usable for sign-off"
rob_top-20,rob_top,A0 on 9492597 (ECO stage not finished at landing),0.9,,,,0,0,,,,,,"make top JOBS=8 from 05:08: placed on the scheduler views before its ECO stage (abstract unchanged by that stage); global route +0.9 ps on rob_ready after repair, no overflow; detailed route 8,824 to 0 markers; ECO stage restarted on the final views at 08:09; sign-off not run"
ci-20,all,CI dry run,,,,,,,,,,,,"clean clone of 0104fa1 with an empty HOME; .ci/run passed (exit 0) in 1736 s beside the scheduler ECO stage and sign-off; make test now includes mutant-proofs"
refill-early-1,rob_top,few-deep-flow loads before and after the early refill (8 and 16 queues per slice),,,,,,,,,,,,"refill-early-1.rst: four deep flows one per slice, backlog drained: 0.8900 grants per cycle on be57008 (0.8875 in the first scratch load), 1.0000 on 9df723d at 8 and 16, seeds 1-3; half-cycle loads 0.9825-1.0000 before, 1.0000 after; every regular run passes at 8 and 16 seed 1; verification plan section 7.1.1"
refill-queue-2,rob_top,refill run fills a refill queue under the early-refill rule,,,,,,,,,,,,"verification plan section 7.1.2: deep flows at L=3 with 4 in the macro, pause at SLOT_CAP 0 after 45 grants; probe: both ports' queues reach 8, full 47 cycles, port_open low 53-55 cycles at 8 and 16, seeds 1-3; room_one/room_two held high: refill fails seeds 1-3 at 8 (the bench of b6c8dc1 passed there)"
model-2,model,Murphi runs and mutants on the early-refill model,,,,,,,,,,,,"make -C model (4 threads, beside layout runs): request_grant pass 4,066,288 states 141 s; scheduler_pipeline pass 4,183,662 states 414 s (limit now 900 s); make mutants (2 threads, 600 s; seven rerun at 4 threads): every mutant stopped by its named check; no_cancel_waiting survived with two refill entries and is stopped with three"
slice-22,rob_slice,A0 from an empty build folder (slice RTL unchanged since b53844e; started on be57008; its ECO stage read the script of e6653f9 whose change touches the scheduler only),,,,,,,,,,,,"make -C flow final-rob_slice NUM_CORES=6 from 15:07 to 18:19 beside the scheduler run and benches; ECO stage: before setup 26.8 hold -5.8 ps, after repairs 54.5/8.0, 663 cells and 17 clock buffers, routed 13.5/-10.9, touch-up 37 cells with every signal net routed again"
scheduler-18,rob_scheduler,A0 on 9df723d (early refill) from an empty build folder; ECO stage and gate swap,5.6,,5.6,3.8,0,0,7111.7,,,57.1,21.1,"scheduler-18_20.rst: global route +1.8 ps after repair, no overflow; detailed route 8 passes 18,967 to 0 markers in 2 h 55 min (20.5 GB); ECO stage restarted 21:01 on 189ca47, first round -20.5 to -17.1 ps (16 clock-gate enables, which repair_timing leaves out), hold round 249/231/231/0 markers; gate swap on 7bb25a5: 29 cells to SLVT, setup +1.4 to +5.6 ps, hold +3.8 ps; cell_shares: utilization 57.07% (target 52 +/- 1, FAIL), SLVT 21.07%, hold buffers 2.32%"
slice-23,rob_slice,sign-off of the slice-22 layout on the bench of ee7ec1a,35.8,,35.8,2.1,0,0,3102.7,,,,,"make signoff-rob_slice JOBS=6 on ee7ec1a (18:19 to 18:37): SIGNOFF PASS, 28 checks; hold SS/TT/FF +19.5/+8.0/+2.1 ps, IR 0.995%, 57.06 mW, 15,197 synthesized cells, coverage 100%/100%, mutants 30 of 30 and 18 of 20 (survivors release_arbiter line 127, proved equivalent, crc32_check line 91); bench with the few-deep loads and the new refill pattern; every figure equals slice-20's"
ci-21,all,CI dry run,,,,,,,,,,,,"clean clone of db09105 with an empty HOME; .ci/run passed (exit 0) in 2083 s beside the scheduler's detailed route; bench mutants: rob_scheduler 30 of 30 and 20 of 20, rob_top 29 of 30 (survivor request_counter line 176 in port 0) and 20 of 20; coverage 100%/100% on every level; reset-skew 32 of 32; mutant-proofs release_arbiter prove PASS, unguarded FAIL. The same bench with few_deep_half as an extra run (scratch configuration, not committed) left the same survivor"
mutant-pair-1,rob_top,pair load for the request_counter line 176 mutant,,,,,,,,,,,,"few_deep pair load (two deep flows of source 5, port 0, granted in alternate cycles): scratch copy with the term stuck at 0 in port 0 only fails few_deep and burst (44 requests ungranted at the drain, 8 queues per slice, seed 1); unmutated passes few_deep and burst at 8 and 16 (burst 43,890 and 49,711 cycles of its 60,000 watchdog); signoff run signoff/rob_top.toml --only lock,design,bench,coverage,mutants: pass, mutants 30 of 30 (line 176 caught by burst) and 20 of 20, coverage 100%/100%; before it (ci-21) 29 of 30; the same checks of rob_scheduler and rob_slice on ba3a449 pass"
crc-proof-1,rob_slice,mutant equivalence proof,,,,,,,,,,,,"make mutant-proofs: crc32_check line 91 mutant prove PASS with abc pdr in 8 s, unguarded FAIL at step 1; release_arbiter prove PASS, unguarded FAIL; a copy loading the remainder only with beat_data[5] fails prove at step 5 (scratch); smtbmc yices induction at depth 2 undecided after 2 min"
workload-q16-2,rob_top,workload at 16 queues per slice seeds 1-8 (early-refill RTL of 3b9f8dc),,,,,,,,,,,,"scratch build with QUEUES_PER_SLICE 16: egress beats per cycle seed 1..8 = 4.0000, 3.9970, 3.9950 (FAIL), 3.9980, 4.0000, 3.9970, 3.9960 (FAIL), 3.9980; seeds 3 and 7 the same as on fb59b4a (run workload-q16-trace)"
mutant-q16-1,rob_top,survivor mutants at 16 queues per slice (scratch copy of 2c07494),,,,,,,,,,,,"Verilator build of the bench at QUEUES_PER_SLICE 16 with plusarg-selected mutants, seed 1: no mutant burst PASS 49,711 cycles, reset_rows PASS; pending_map line 251 one queue at a time: burst fails for 64 of 64 queues (50 grant order, 12 one_port 299/300, 1 few_deep_half, 1 single_source); request_counter line 289 read_flag stuck at 1: reset_rows FAIL both ports (22) and each port alone (12), burst PASS in all three"
scheduler-19,rob_scheduler,sign-off of scheduler-18 (make signoff-rob_scheduler JOBS=7 on 7bb25a5),5.6,,5.6,3.8,0,0,7111.7,,,,,"scheduler-18_20.rst: SIGNOFF FAIL, 27 passed, electrical failed: slew/func/SS and slew/shift/SS 2 pins over 150 ps (u_pending_map/_17881_/A 180.1 ps, u_pending_map/_27315_/CON 179.5 ps, a HAxp5 carry net kept dont_touch from repair); slack, routing, drc, lvs, bench, coverage, gatesim, mutants, ir pass; 44,676 synthesized cells, 25.2 mW"
scheduler-20,rob_scheduler,gate swap stage with slew fix (make -C flow final-rob_scheduler NUM_CORES=8 on 3263dda),,,,,,,,,,,,"scheduler-18_20.rst: first two tries stopped (RSZ-3003 from insert_buffer; ODB-0372 on the carry net's dont_touch); third from 01:35: 29 cells to SLVT, BUFx4_ASAP7_75t_SL at u_pending_map/_27315_ drives the net's load, 2 nets routed again; route at 210 markers after its first pass at landing"
rob_top-22,rob_top,A0 layout of the present RTL on the scheduler's views (make top JOBS=8),1.96,,,,0,0,,,,,,"make top JOBS=8 from 21:02 on 189ca47, placed and routed on the scheduler's views before its ECO stage (interface unchanged): global route setup -12.4 ps before and +2.0 ps after repair on rob_ready, no overflow; detailed route 8,754/1,899/1,613/71/5/5/0 markers in 1 h 08 min, 17.5 GB; ECO stage on those views stopped at 00:02 (memory beside the scheduler's hold round); again from 00:38 on the gate swap's views: first round routed setup +1.2 ps, hold -2.8 ps, hold round (16 cells, 32 nets) running at landing; sign-off not run"
held-queue-1,rob_top,held-queue loads before and after the spill queue (8 and 16 queues per slice; scratch builds and the scheduler's bench checks on c76b2f6),,,,,,,6131.5,43647,,,,"held-queue-1.rst: in turn 0.8750 on eec63f0, 1.0000 on c76b2f6 (seeds 1-3 at 8, 1-2 at 16); at random 0.9500-0.9725 (8) and 0.9600-0.9675 (16) before, 1.0000 after (seeds 1-8 at 8, 1-3 at 16); burst passes at 8 and 16; signoff --only lock,design,bench,coverage,mutants on rob_scheduler: pass, lines 100%, branches 99.2%, one survivor (request_counter.sv:466), stopped in a scratch bench by the exact counts at a flow's limit added to refill (0d35416); synthesis area is that of c76b2f6"
place-area-1,rob_scheduler,utilization from placement to final; placement variants on c76b2f6,21,,21,,,,6691.6,51865,,53.28,,"place-area-1.rst: scheduler-18 53.04% at 3_place and 57.07% final; variants p0 (as committed) 53.28%, PLACE_DENSITY 0.60 53.28%, SLEW_MARGIN 10 53.25%, GPL_KEEP_OVERFLOW 0.3 54.81%; smaller clock buffers spread latency to 235.6-335.3 ps (stopped); area figures of p0 with taps"
model-3,model,Murphi pipeline model on the spill-queue rule,,,,,,,,,,,,"doc/models.rst section 5.1: scheduler_pipeline pass 7,028,537 states 921 s (4 threads, flow 0 at most 7 requests); refill_ignores_spill_queue stopped after 338 s; post_ignores_spill_queue not stopped within 600 s; earlier model 4,183,662 states 426 s on the same machine"
scheduler-21,rob_scheduler,gate swap stage with slew mend on scheduler-18 (make -C flow final-rob_scheduler NUM_CORES=8 on eec63f0) and sign-off (make signoff-rob_scheduler JOBS=7 on 390ab27),5.6,,5.6,3.8,0,0,7111.8,53586,,58.9,,"scheduler-18_20.rst: 29 cells to SLVT, BUFx4_ASAP7_75t_SL at the half adder's carry net, route 210/187/187/2/0 markers in 1 h 29 min; SIGNOFF PASS (28 checks) after the two slew rows of signoff/pending were removed (first sign-off: electrical failed only on those rows, nothing under them); hold +23.8/+12.5/+3.8 ps, skew 71.6 ps, port skew 37.0 ps, clock slew 23.0 ps, IR 0.874%, 25.2 mW; utilization 58.9% is sign-off's own figure"
scheduler-22,rob_scheduler,A0 on c76b2f6 (spill queue) from place-area-1's placement (make -C flow final-rob_scheduler NUM_CORES=7),5.5,,5.5,6.0,,,,,,,,"tree 257.7/290.3/308.6 ps at SS; tree step repair +5.46 ps setup, +6.0 ps hold; global route no overflow (M2 70.9%, M3 69.0%), repair to -5.0 ps, closing report -23.0 ps on the G1 loop (stage_source[0]); detailed route 18,558 / 3,314 / 2,698 markers after three passes, not ended at landing"
refill-probe-1,rob_top,refill queue occupancy in refill with the spill queue (scratch probe in request_counter on ea19ca0),,,,,,,,,,,,"held-queue-1.rst: refill seed 1 at 8 queues per slice: refill queue peak 8 on both ports, full 39 and 35 cycles, room_two low 42 and 39 cycles, spill queue at seven entries 146 and 138 cycles; BENCH PASS"
ci-22,all,CI dry run,,,,,,,,,,,,"clean clone of b36839b with an empty HOME; .ci/run passed in 2240 s beside scheduler-22's detailed route; bench/coverage/mutants of rob_scheduler, rob_slice and rob_top pass (scheduler: one mutant set aside and redrawn, no survivor; slice: survivors release_arbiter 127 and crc32_check 91, both proved by make mutant-proofs; top: one mutant found equivalent by the tool); reset-skew 32 of 32"
model-4,model,pipeline model mutant post_ignores_spill_queue with a long limit,,,,,,,,,,,,"doc/models.rst section 5.1: make -C model mutant_post_ignores_spill_queue.result (6 threads, 3000 s limit): 6,647,597 states in 570 s, no check failed, cover 'refill queue full' not hit; the mutant survives"
model-5,model,make -C model on the committed models (6 threads),,,,,,,,,,,,"make -C model BUILD=... THREADS=6 on 0cf76f3: request_grant PASS 4,066,288 states 105 s; scheduler_pipeline PASS 7,028,537 states 575 s (limit 1,200 s); mutants not rerun"
model-6,model,pipeline model mutants on the spill-queue model,,,,,,,,,,,,"doc/models.rst section 7: make -C model -j 3 mutants (2 threads, 300 s; no_post_count, refill_starved and receiver_keeps_credits_live again at 3 threads, 1200 s): 30 of 31 stopped by their checks; no_post_count survives (7,005,455 states, 1,190 s, no check failed, one cover missed)"
slice-24,rob_slice,A0 from an empty build folder with the gate swap stage's clock-path mend (commit 873ded9) and sign-off,37.5,,37.5,1.8,0,0,3103.1,,,,,"slice-24.rst: make -C flow final-rob_slice NUM_CORES=6 (route stage 1880 s, ECO stage 47 min with the same figures as slice-22, gate swap stage 16 min), make signoff-rob_slice JOBS=5 (700 s): SIGNOFF PASS, 28 checks; hold SS/TT/FF +19.4/+7.7/+1.8 ps, skew 77.5 ps; clock_path_slew on the ECO stage's result FAIL 4 pins at SS and FF (81.89 ps at eco_clock_split_0/A), after the gate swap stage PASS (73.36 ps at SS); one split buffer, two nets routed again (147, 122, 119, 0)"
ready-window-1,rob_top,rob_ready rise window after core resets (bench of eb0f993),,,,,,,,,,,,"doc/verification.rst section 7.2: scratch Verilator builds of rob_tb; unchanged RTL: 12 design runs and 3 extra runs pass, seeds 1-8 of the 6 reset runs pass (522 windows, QUIET_TIME + 5 to + 29 edges), reset-skew 32 of 32; ring_node line 155 inverted (scratch copy): 5 of 15 runs fail (core_reset, short_reset, reset_counters, reset_sweep, reset_rows), reset-skew 0 of 32, old bench passes all 15; rob_ready one cycle late (ready_control, scratch copy): passes at seed 1, reset_counters fails at seeds 3-6; signoff run rob_top --only lock,design,bench on eb0f993: 16 of 16"
ci-38,all,CI dry run,,,,,,,,,,,,"clean clone of 873ded9 with an empty HOME; .ci/run passed in 1879 s beside scheduler-23's ECO stage; bench/coverage/mutants of rob_scheduler, rob_slice and rob_top pass (top bench 16 of 16 with the rob_ready window), reset-skew 32 of 32, mutant proofs, clock-slew-test (both bad inputs fail as they must)"
scheduler-23,rob_scheduler,A0 on c76b2f6 from an empty build folder (8 threads) with the gate swap stage's clock port buffer (3b3c2d1) and sign-off,0.07,,0.07,2.8,0,0,7326.8,,,,,"scheduler-23.rst: route stage 7765 s (detailed route 18558/3314/2698/74/6/6/0), ECO stage 2 h 4 min (routed -4.6/-5.6 ps, hold round 781/659/655/6/0), gate swap stage 51 min (port buffer and one slew_fix buffer, 570/508/507/0); clock_path_slew on the ECO stage's result FAIL 1 pin at SS (80.15 ps, eco_clock_split_0/A), after the gate swap stage PASS (74.56 ps); make signoff-rob_scheduler JOBS=10: SIGNOFF PASS, 28 checks, hold +19.0/+12.0/+2.8 ps, skew 70.0 ps, IR 0.874%, 24.1 mW, coverage 100%/100%, mutants 30 of 30 and 20 of 20"
held-rows-1,rob_top,held-row rate loads on the spill-queue RTL (make held-rows on 2380a12; scratch Verilator builds at 8 and 16 queues per slice),,,,,,,,,,,,"held-rows-1.rst: held_rows (32 flows in turn) 0.7875 at 8 (seeds 1-3) and 16 (seeds 1-2) queues per slice, FAIL; held_rows_random 1.0000 at 8 (seeds 1-4) and 16 (seeds 1-2); +held_row_flows at 8: 4-20 and 24-28 pass, 22 0.9525, 30 0.8925, 32 0.7875; held_queue, held_queue_random and burst pass at seed 1"
slice-25,rob_slice,A0 rebuilt from an empty build folder on a new build machine (make -C flow final-rob_slice NUM_CORES=6 on a5320a7; flow of 3b3c2d1),,,,,0,,,,,53.63,23.91,"the figures of slice-24 at every stage: ECO stage before/after extracted setup 9.5 ps hold -10.9 ps then the touch-up round (37 cells); gate swap stage clock_slew_fix 81.89 ps taken back, one split buffer, slew_fix 2 nets routed again; cell shares (measure-6) utilization 53.63%, SLVT 23.91%, hold buffers 9.04%; make signoff-rob_slice JOBS=5 (06:59-07:15): SIGNOFF PASS, 28 checks, runs/signoff.csv unchanged (every figure that of slice-24)"
rob_top-23,rob_top,A0 of the present RTL on the present partitions' views to detailed route (make top JOBS=8 on a5320a7),3.4,0,3.4,12.0,0,0,,,,,,"rob_top-23_24.rst: views of slice-25 (route stage) and scheduler-24 (4_cts); global route no overflow, setup -15.6 -> +3.4 ps on rob_ready, 109 hold buffers; detailed route 8902/1953/1495/66/9/1/0 in 50 min, 17.8 GB; finish stopped at the GDS merge (scheduler's final GDS missing); clock_path_slew at route stage FAIL 9 ring_clk leaf inputs, 185.07 ps at SS; ECO stage and sign-off not run"
measure-6,all,cell shares and utilization (make measure-cells MEASURE_THREADS=2),,,,,,,,,,,,"slice-25: utilization 53.63% (3156.7 um2 cells and taps over 12065.7 - 6179.7 um2), SLVT 23.91% of cells, hold buffers 9.04% of cell area, PASS; scheduler-23 (same measurement on the previous build machine): utilization 58.79% (7383.6 um2 over 13122.0 - 561.8 um2) FAIL against 52 +/- 1%, SLVT 19.26% (10,239 of 53,156), hold buffers 2.09% (1,552, 153.0 um2) PASS; top not measured on a final database"
ci-41,all,CI dry run,,,,,,,,,,,,"clean clone of 90ec8b4 with an empty HOME; .ci/run passed in 2003 s beside the scheduler's detailed route (8 threads): design, bench, coverage (100% of lines and branches at every level) and mutants of rob_scheduler, rob_slice and rob_top pass; the slice to global placement, floorplan check, early checks, four-state check on RTL, reset-skew 32 of 32, mutant proofs and clock-slew-test pass"
ci-42,all,CI dry run,,,,,,,,,,,,"clean clone of 3825e0c (flow stamp recorded also when ORFS stops) with an empty HOME, at nice 15 beside the scheduler's ECO stage and the top's route (16 threads): .ci/run passed in 3629 s; bench, coverage and mutants of every level, early checks, reset-skew 32 of 32, mutant proofs and clock-slew-test pass"
rob_top-24,rob_top,A0 of the present RTL from synthesis again on the views of slice-25 (final) and scheduler-24 (route stage) and its ECO stage (make -C flow top-final NUM_CORES=8 on 3825e0c),17.4,,17.4,1.2,0,,,,,,,"rob_top-23_24.rst: rerun from synthesis by dates (no input record after rob_top-23 stopped); global route repair -33.5 -> +4.0 ps; detailed route 8837/2041/1522/58/4/4/0 in 40 min, 17.5 GB; ECO stage: 6 ring_clk split buffers, 10 arcless output buffers, full route in guides, setup +18.3 hold +1.2 ps; hold round setup +17.4 hold +1.2 ps, touch-up for 1 slew miss (2 cells, 4 nets), stage ended; clock_path_slew func PASS, worst 68.60 ps at SS; sign-off not run"
scheduler-24,rob_scheduler,A0 rebuilt from an empty build folder on a new build machine (make -C flow final-rob_scheduler NUM_CORES=8 on a5320a7; RTL c76b2f6; flow of 3b3c2d1),,,,,0,,,,,,,"the figures of scheduler-23 where compared: detailed route 18558/3314/2698/74/6/6/0; ECO stage before setup -9.3 hold +0.3 ps, repairs to +6.0/+8.0, 10 clock buffers, routed -4.6/-5.6 ps, touch-up round 18 cells 36 nets; gate swap stage running at landing; sign-off not rerun"
