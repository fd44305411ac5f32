# ============================================================================
# detail_place.tcl : legal placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# Buffers that repair drops over a macro go to the nearest free row, which at
# the top can be 60 um away across a partition. Displacements are in um.
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

save_stage
