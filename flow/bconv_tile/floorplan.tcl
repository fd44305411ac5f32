# ============================================================================
# floorplan.tcl : tile die, twice as wide as tall, and M7 reservation
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Die from the partitions' outlines
# ----------------------------------------------------------------------------
# Two stacked lanes stand on the south channel, and the die is twice as wide
# as tall. The west strip, channel A and channel B share what is left of the
# width, so a wider south channel widens them too. The south channel is the
# widest, on the 2.16 um grid of the lanes' origins, that keeps the three
# within their limit if shared equally. The west strip then takes
# west_strip_width of it, and channels A and B the rest (macros.tcl).
set lane  [$db findMaster bconv_lane]
set xpose [$db findMaster bconv_xpose]
set lane_width  [expr {[$lane getWidth]  / 1000.0}]
set lane_height [expr {[$lane getHeight] / 1000.0}]
set xpose_width [expr {[$xpose getWidth] / 1000.0}]

set south_limit [expr {(3 * $channel_width - 4 * $lane_height - 2 * $core_margin + $xpose_width + 2 * $lane_width) / 2}]
set south   [expr {min($channel_width, $south_limit)}]
set y_south [expr {floor(($core_margin + $south) / 2.16 + 1e-6) * 2.16}]
set south   [expr {$y_south - $core_margin}]

set die_height [expr {$y_south + 2 * $lane_height + $core_margin}]
set die_width  [expr {2 * $die_height}]
set free       [expr {$die_width - 2 * $core_margin - $xpose_width - 2 * $lane_width}]
set channel    [expr {($free - $west_strip_width) / 2}]

puts [format "die %.3f x %.3f um, south channel %.2f um, west strip %.2f um, channels A and B %.2f um" \
  $die_width $die_height $south $west_strip_width $channel]
if {$south < 4.0 || $channel < 4.0} {
  error "channels this narrow leave no room for the top's own cells"
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# M7 reservation
# ----------------------------------------------------------------------------
# The chip's bus passes over the tile in vertical M7 bands, 4 um wide in every
# 12 um. They are routing blockages over the whole die, and the grid's M7
# straps stand between them.
set layer [[$db getTech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
for {set x $band_offset} {$x < $die_width} {set x [expr {$x + $band_pitch}]} {
  set x_end [expr {min($x + $band_width, $die_width)}]
  odb::dbObstruction_create $block $layer \
    [expr {round($x * $dbu)}] 0 [expr {round($x_end * $dbu)}] [expr {round($die_height * $dbu)}]
}

save_stage
