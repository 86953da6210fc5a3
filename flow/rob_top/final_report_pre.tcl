# ============================================================================
# final_report_pre.tcl : M8 and M9 resistance for the drop analysis
# ============================================================================
# Values per square from the kit's extraction rules. The platform leaves
# both layers without resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
