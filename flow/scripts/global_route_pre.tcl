# ============================================================================
# global_route_pre.tcl : repair settings of the global route stage
# ============================================================================
# The tree step keeps the nets on the adders' CON outputs from repair
# (dont_touch, see cts_post.tcl). Pin swapping and gate cloning at global
# route do not honour that and stopped on one of them (run scheduler-7):
# "ODB-0372 Attempt to disconnect iterm u_pending_map/_15362_/C of
# dont_touch net u_pending_map/_04204_". They are left out of this stage's
# repair; sizing, buffering and Vt swaps remain.
set ::env(SKIP_PIN_SWAP) 1
set ::env(SKIP_GATE_CLONING) 1

# A level's own global route capacity by layer, where it has one
set layers [file join $::env(DESIGN_DIR) global_route_layers.tcl]
if {[file exists $layers]} {
  source $layers
}
