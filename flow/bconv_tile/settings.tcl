# ============================================================================
# settings.tcl : floorplan and test settings of bconv_tile
# ============================================================================

set partitions {bconv_lane bconv_xpose}
set macro_lefs {}
set macro_libs {}
foreach partition $partitions {
  lappend macro_lefs $::env(BUILD_DIR)/$partition/$partition.lef
  lappend macro_libs $::env(BUILD_DIR)/$partition/${partition}_$corner.lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set channel_width 12.0
set core_margin   0.54

# The top's own cells fill about a third of the channels, and the placer
# spreads them a little denser than that, toward the partitions' pins.
set placement_density 0.45

# Chip reservation on M7: vertical bands 4 um wide in every 12 um
set band_pitch  12.0
set band_width  4.0
set band_offset 8.0

# Rows stop this far from each macro
set macro_halo 1.08

# Highest routing and supply layer of the level
set top_layer M7

# ----------------------------------------------------------------------------
# Pins and test
# ----------------------------------------------------------------------------
set pin_layer   M4
set scan_chains 2
set scan_edge   south
