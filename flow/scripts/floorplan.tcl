# ============================================================================
# floorplan.tcl : partition die and core from the utilization target
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# The target counts standard-cell area over core area less macro area, on the
# placed netlist. Repair adds cells after this point, which the growth factor
# measured on an earlier placement allows for.
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$macro_area + $cell_area * $placement_growth / $target_utilization}]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------
# The die's height is fixed by the tile. Its width is rounded up to the
# placement grid of macros (0.432 um), and the height is a multiple of rows.
set core_height [expr {$die_height - 2 * $core_margin}]
set core_width  [expr {$core_area / $core_height}]
set die_width   [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]

puts [format "cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage
