# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# Cells that the level places itself
set held_cells {}
set level_cells $project/flow/$level/drive_registers.tcl
if {[file exists $level_cells]} {
  source $level_cells
}

global_placement \
  -density $placement_density \
  -pad_left 1 \
  -timing_driven

# Held cells are freed for legalization and repair
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}

save_stage
