# ============================================================================
# settings.tcl : floorplan and test settings of bconv_lane
# ============================================================================

set macro_lefs [list $platform/lef/fakeram7_256x32.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x32.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two stacked lanes and the south channel make the tile's height, and the
# tile is twice as wide as tall. At this height, on the 2.16 um grid of the
# top's macro origins, the width that the utilization gives leaves the top's
# channels within 12 um.
set target_utilization 0.54
set die_height         69.12
set core_margin        0.54

# The placer packs the logic a little above the utilization target, so
# that repair has room where the cells are dense.
set placement_density  0.64
set placement_growth   1.00

# Rows stop this far from each macro
set macro_halo 1.08

# Highest routing and supply layer of the level
set top_layer M5

# ----------------------------------------------------------------------------
# Pins and test
# ----------------------------------------------------------------------------
set pin_layer   M4
set scan_chains 3
set scan_edge   west
