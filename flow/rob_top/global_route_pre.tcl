# ============================================================================
# global_route_pre.tcl : rob_top global route settings
# ============================================================================
# Repair's tighter transition target for the band's nets
source $::env(DESIGN_DIR)/band_slew.tcl

# Clock nets that drive other tree cells go on M4 to M7, the layers whose
# resistance the tree step's estimate assumes (M5, 19 ohm/um; M4 20,
# M6 12, M7 13). The router's default put 45% of the top's clock wire on
# M2 and M3 (46 and 36 ohm/um), and the ring_clk tree's leaf buffer inputs
# read 158 to 187 ps at the slow corner on the routed layout, where the
# estimate had kept them under the tree step's 60 ps (run rob_top-12).
# Leaf nets, which reach the registers' clock pins on M1, keep the signal
# range.
set_routing_layers -signal M2-M7 -clock M4-M7
utl::info FLW 982 "Clock nets between tree cells routed on M4 to M7"
