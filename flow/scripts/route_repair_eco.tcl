# ============================================================================
# route_repair_eco.tcl : placement and routing of a routed-database repair
# ============================================================================
# Sourced by route_repair.tcl once the repair has added or resized cells
# (changed, removed, before, summary, block and reports are set there).

# ----------------------------------------------------------------------------
# Placement of the new and resized cells
# ----------------------------------------------------------------------------
set free {}
foreach inst $changed {
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New and resized cells keep one site free on each side. Placed against a
# register, a repair buffer left the register's scan input or enable without
# an access point, and the detailed router stopped on it (DRT-1231: in
# route-7 on g_lane_queue[2].g_slot[0], in route-7b on
# u_config.held_words[140]).
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
source $project/flow/scripts/macro_escape.tcl
move_off_macros
detailed_placement
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Cells that the legalizer moved
set after [cell_snapshot]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [dict get $after $name]} {
    lappend moved $inst
  }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Every net loses the tree's non-default rule (double spacing on ASAP7)
# before the ECO route; the wires keep the spacing they were routed with.
# With the rule kept, route-9's and route-11's retries held at 546 to 559
# markers, 525 of them metal spacing on M1 and M2 between clock nets and VDD
# or VSS at cell pins: 186 of route-11's marked nets were tree nets that
# the repair had not touched and that the first route had left clean, which
# the ECO route ripped up and could not route again under the rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

proc net_unroute {nets} {
  set count 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
# Nets whose pins changed (new, merged or split by the repair)...
set touched {}
dict for {name pins} [net_snapshot] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
# ... and the nets of new, resized and moved cells
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts $summary [format "%-8s %-24s %8d" all cells_moved [llength $moved]]
puts $summary [format "%-8s %-24s %8d" all nets_rerouted [net_unroute [dict values $touched]]]

global_route -end_incremental -congestion_report_file $reports/${round}_congestion.rpt

# The router stops after 30 iterations: route-9's retry was still at 559
# markers after 64. Markers left are written to the summary, and sign-off's
# DRC judges the layout.
set route_arguments [list \
  -output_drc $reports/${round}_route_drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter 30 \
  -verbose 1]

# The detailed router can stop on pins of untouched nets that lost their
# access (DRT-1231). Those nets are unrouted too, and the route runs again.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_arguments} message]
  set text [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  # A fallback only: with the padding above it should not be needed, so
  # each attempt is written to the stage's summary and shouts in the log.
  puts "route_repair: WARNING detailed route attempt $attempt stopped: $message"
  puts $summary [format "%-8s %-24s %8d" all route_retry $attempt]
  # The caught message is the bare code; the router names the pin in its
  # own output ("Pin INST/PIN does not have access point"), which is caught
  # as it is written, since the stage's log is not yet flushed (route-8).
  # Every net of that pin's cell is unrouted.
  set stuck {}
  foreach {all inst_name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      continue
    }
    # The wires that close the pin's access belong to its neighbours, so
    # the nets of every cell within 1.5 um go too. Route-9's first attempt
    # stopped on four lane-queue scan inputs whose own nets a hold buffer
    # had changed.
    set box [$inst getBBox]
    set reach [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
    set x_low  [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low  [expr {[$box yMin] - $reach}]
    set y_high [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < $x_low || [$other_box xMin] > $x_high ||
          [$other_box yMax] < $y_low || [$other_box yMin] > $y_high} {
        continue
      }
      # Clock nets stay routed unless they are the stuck cell's own: a
      # neighbour's clock pin is reached from above and closes no access.
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ([$net getSigType] eq "CLOCK" && $other ne $inst)} {
          continue
        }
        lappend stuck $net
      }
    }
  }
  if {![llength $stuck] || $attempt == 3} {
    error "route_repair: detailed route failed: $message"
  }
  puts "route_repair: [net_unroute $stuck] more nets unrouted"
}

if {[check_antennas -report_file $reports/${round}_antennas.rpt]} {
  repair_antennas -iterations 3
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/${round}_antennas.rpt
}

set markers 0
if {[file exists $reports/${round}_route_drc.rpt]} {
  set file [open $reports/${round}_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts $summary [format "%-8s %-24s %8d" all router_markers $markers]
close $summary

# Slack after the repair, on the new routes: the database is written first,
# and extracted in a session of its own.
save_stage
read_routed_parasitics $build/$::env(STAGE).odb $build/${round}_after.spef
constrain_built_tree
report_stage
puts [exec cat $reports/${round}_route_repair_summary.txt]

