# ============================================================================
# macros.tcl : partitions placed from their abstracts
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set die_width [expr {[[$block getDieArea] dx] / 1000.0}]

# Partition instances by master
set lanes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bconv_lane  { lappend lanes [$inst getName] }
    bconv_xpose { set xpose $inst }
  }
}
set lanes [lsort -dictionary $lanes]
set lane_width  [expr {[[[$block findInst [lindex $lanes 0]] getMaster] getWidth]  / 1000.0}]
set lane_height [expr {[[[$block findInst [lindex $lanes 0]] getMaster] getHeight] / 1000.0}]
set xpose_width [expr {[[$xpose getMaster] getWidth] / 1000.0}]
set free    [expr {$die_width - 2 * $core_x - $xpose_width - 2 * $lane_width}]
set channel [expr {($free - $west_strip_width) / 2}]
if {$channel > $channel_width || $channel < 4.0} {
  error "channels A and B would be $channel um wide"
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# From west to east: the west strip, the transpose partition, channel A, lanes
# 0 and 2, channel B, lanes 1 and 3. The lanes stand against the north edge
# and the transpose partition beside them, both on the south channel. Every
# lane keeps its pins on the west edge, facing its channel.
set die_height [expr {[[$block getDieArea] dy] / 1000.0}]
set y_south [expr {$die_height - $core_y - 2 * $lane_height}]
set y_north [expr {$y_south + $lane_height}]

# Origins are laid from the east core edge westward on the 0.432 um grid.
set x_b     [snap_down [expr {$die_width - $core_x - $lane_width}] 0.432]
set x_a     [snap_down [expr {$x_b - $channel - $lane_width}] 0.432]
set x_xpose [snap_down [expr {$x_a - $channel - $xpose_width}] 0.432]
place_macro -macro_name [$xpose getName] -location [list $x_xpose $y_south] -orientation R0
place_macro -macro_name [lindex $lanes 0] -location [list $x_a $y_north] -orientation R0
place_macro -macro_name [lindex $lanes 1] -location [list $x_b $y_north] -orientation R0
place_macro -macro_name [lindex $lanes 2] -location [list $x_a $y_south] -orientation R0
place_macro -macro_name [lindex $lanes 3] -location [list $x_b $y_south] -orientation R0

save_stage
