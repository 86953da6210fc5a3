# ============================================================================
# global_route_layers.tcl : global route capacity by layer, rob_scheduler
# ============================================================================
# Sourced by the global route stage (flow/scripts/global_route_pre.tcl) and
# by the ECO stage, in place of the platform's 0.25 on M2 to M6.
#
# With 0.25 on every layer, global route left M2 at 59.8% and M3 at 58.2%
# against M4 35.4%, M5 27.4% and M6 17.2%, and detailed route took 26, 41
# and 32 minutes for its first three passes at 16 to 19 GB, with 17,978,
# 5,285 and 4,407 violations, most of them end-of-line keep-out and shorts
# on M2 (run scheduler-7). A trial global route of that run's database with
# the adjustments below moved demand off the pin layers (M2 199,067 to
# 100,894, M3 261,332 to 201,797) onto M4 to M6, with no overflow and 2.6%
# more wire (run scheduler-8, trial b of three).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-M6 0.15
