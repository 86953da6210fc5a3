# ============================================================================
# save_routed_image.tcl : small picture of the routed top
# ============================================================================
# Usage: ODB_FILE=... IMAGE_FILE=... QT_QPA_PLATFORM=offscreen
#        openroad -exit -no_init -no_splash flow/rob_top/save_routed_image.tcl
# Supply nets are hidden, so the signal wires and the partitions show.
read_db $::env(ODB_FILE)
save_image -resolution 0.5 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
