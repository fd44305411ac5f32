# ============================================================================
# global_route.tcl : global route on the level's layers, repair, antennas
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------
# The read crossbar fills the transpose partition's channels between its bank
# columns. At the platform's derating of a quarter of the tracks its global
# route overflowed (11,431 over 3,129 gcells), so there the global router
# is given nearly every track and the detailed router settles the rest.
# In the top, at 0.25, the clock's trunk nets in the channel east of the
# transpose partition (M4 to M7 only) were led round the partition to remove
# overflow: one delay net took 598 um of route for 98 um of pins, and the
# registers' clock spread from 119 ps after the tree to 552 ps (route-6).
# At 0.10 the same database routed in one pass, with no such detour.
set adjustment [dict get {bconv_lane 0.25 bconv_xpose 0.05 bconv_tile 0.10} $level]
set_global_routing_layer_adjustment M2-$top_layer $adjustment

# ----------------------------------------------------------------------------
# Tracks beside the macros' sides
# ----------------------------------------------------------------------------
if {[info exists side_track_blockage]} {
  set layer [[ord::get_db_tech] findLayer $side_track_blockage]
  set pitch [$layer getPitch]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $layer \
      [expr {[$box xMin] - $pitch}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create [ord::get_db_block] $layer \
      [$box xMax] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Gaps between macros that stand back to back
# ----------------------------------------------------------------------------
# Two banks placed back to back leave a gap narrower than a cell row, with no
# pin on either side. The router dropped vias into it and left M4 spacing
# markers against a bank's obstruction there (route-5: net438 beside bank
# 12). The layers of the banks' obstructions are blocked across the gap.
if {[info exists macro_gap_blockage]} {
  set gap_layers {}
  foreach name [lindex $macro_gap_blockage 0] {
    lappend gap_layers [[ord::get_db_tech] findLayer $name]
  }
  set gap_limit [expr {round([lindex $macro_gap_blockage 1] * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set gaps 0
  foreach west $macros {
    foreach east $macros {
      set gap [expr {[$east xMin] - [$west xMax]}]
      set y_low  [expr {max([$west yMin], [$east yMin])}]
      set y_high [expr {min([$west yMax], [$east yMax])}]
      if {$gap > 0 && $gap < $gap_limit && $y_high > $y_low} {
        foreach layer $gap_layers {
          odb::dbObstruction_create [ord::get_db_block] $layer [$west xMax] $y_low [$east xMin] $y_high
        }
        incr gaps
      }
    }
  }
  puts "macro gaps blocked: $gaps"
}

# ----------------------------------------------------------------------------
# Nets across a partition (the top)
# ----------------------------------------------------------------------------
# Setup repair may have removed a corner buffer of the placement stage's cut,
# so the cut is made again; it adds nothing when none is missing.
if {[info exists crossing_buffer]} {
  source $project/flow/$level/crossing_procs.tcl
  if {[cut_crossings $crossing_buffer $macro_halo]} {
    detailed_placement -max_displacement {100 100}
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# An overflow stops the flow here, with its database kept for inspection.
pin_access
if {[catch {global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
  write_db $build/5_1_global_route_failed.odb
  error "global route overflowed, see $reports/5_1_congestion.rpt: $message"
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing

# Port budgets from the mean arrival with the routed estimates
constrain_built_tree
report_stage _routed

# Margins: the level's settings may raise them (route_slew_margin,
# route_hold_margin), where sign-off found slew or hold misses of a few ps.
set slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
set hold_margin [expr {[info exists route_hold_margin] ? $route_hold_margin : 5}]
# A buffer that repair_design drops on a long net over a partition can lie
# beyond the legalizer's reach of any row (route-9: wire6963, DPL-0036 in
# the hold repair's own legalization), so the repair's buffers are
# legalized before timing repair, with a wider reach where that fails.
source $project/flow/scripts/macro_escape.tcl
proc legalize_repair {} {
  move_off_macros
  if {[catch {detailed_placement -max_displacement {100 100}} message]} {
    puts "global_route: legalization failed ($message), again with a reach of 400 um"
    detailed_placement -max_displacement {400 400}
  }
}

global_route -start_incremental
repair_design -slew_margin $slew_margin
legalize_repair
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# Where the level asks for it, slew is repaired once more after timing
# repair, whose setup step also removes buffers: rel-3's top ended this
# stage with crossing_W_222 driving _14179_ 186 um away at 407 ps of slew
# (limit 320 ps), after a setup repair that removed eight buffers. The
# repair stage on the routed database cannot mend such a net, since its
# resizer works there without wires (EST-0027, runs/release.rst 6).
if {[info exists route_slew_after_timing]} {
  repair_design -slew_margin $slew_margin
}
legalize_repair
# The incremental route after repair runs fewer passes than a full one. In
# route-10 it ended with overflow (GRT-0116) where the full route before
# repair had needed 13 extra passes to clear it, at 17% of the tracks in
# use. Should it fail, the whole level is routed again from scratch, and
# only an overflow of that route stops the stage.
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt} message]} {
  puts "global_route: WARNING incremental route after repair failed ($message), routing every net again"
  if {[catch {global_route -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose} message]} {
    write_db $build/5_1_global_route_failed.odb
    error "global route after repair overflowed, see $reports/5_1_congestion_repair.rpt: $message"
  }
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_placement -verbose
}
check_antennas -report_file $reports/5_1_antennas.rpt

estimate_parasitics -global_routing
report_stage

save_stage
