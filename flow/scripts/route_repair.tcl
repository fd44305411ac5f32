# ============================================================================
# route_repair.tcl : timing and slew repair on the routed database (ECO)
# ============================================================================
# The last few setup, hold and slew misses are fixed on the routed database,
# against parasitics extracted from the detailed routes, as an ECO:
#   1. extract the routed wires (one set of rules for ASAP7) and read them
#      for every corner;
#   2. repair slew and capacitance, then setup, then hold;
#   3. legalize only the new and resized cells (every other cell is locked);
#   4. take the wires off each net whose pins changed or moved, route those
#      nets again (incremental global route, then the detailed router).
# A database without misses is saved unchanged, without routing.

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Reports and parasitics are named by the round (5_3, 5_4)
set round [string range $::env(STAGE) 0 2]

# ----------------------------------------------------------------------------
# Parasitics of the detailed routes
# ----------------------------------------------------------------------------
# extract_parasitics drops the wires' patches from the database in memory,
# which this stage saves, so the extraction runs in a session of its own
# (extract_spef.tcl) on the database as written, and its SPEF is read here
# for each corner.
proc read_routed_parasitics {db spef} {
  global project corners
  exec env CORNERS=[lindex $corners 0] EXTRACT_DB=$db EXTRACT_SPEF=$spef \
    openroad -threads 1 -no_init -no_splash -exit $project/flow/scripts/extract_spef.tcl \
    >& [file rootname $spef].log
  foreach name $corners {
    read_spef -corner $name $spef
  }
}
read_routed_parasitics $build/$::env(PREVIOUS).odb $build/${round}_before.spef
# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints pick when they are read. Read before any wire
# parasitics, they picked u_config.cfg_addr[0] in route-11b, whose routed
# arrival lies 17 ps after the mean, and the stage chased a port path that
# sign-off times as met. They are read again once the parasitics are in.
constrain_built_tree
report_stage _before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Margins: the level's settings may set them (eco_slew_margin,
# eco_setup_margin, eco_hold_margin), in percent of the limit and in ps.
set slew_margin  [expr {[info exists eco_slew_margin]  ? $eco_slew_margin  : 5}]
set setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 3}]
set hold_margin  [expr {[info exists eco_hold_margin]  ? $eco_hold_margin  : 3}]

# A snapshot of every cell: master and location
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set location [$inst getLocation]
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
  }
  return $cells
}
# ... and of every net: its pins
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
# Drivers of pins within eco_vt_slew_margin percent of the slew limit first
# take their SLVT twin, whose layout is the same. That runs before the
# incremental global route starts, which takes the detailed wires off every
# net of a cell whose master changes (15 nets in the transpose partition).
set vt_slew_swaps 0
if {[info exists eco_vt_slew_margin]} {
  source $project/flow/scripts/vt_slew.tcl
}

set before [cell_snapshot]
set nets_before [net_snapshot]

global_route -start_incremental
# Partition inputs named like a top port that have no net are joined to
# that port's net, and repair buffers them below. Route-11 was placed with a
# scan-enable tree that left the lanes' scan_en pins without a net (fixed
# in scan_enable_tree.tcl since); its layout got them back in a second
# pass of this stage. On a layout without the fault this does nothing.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set port [$block findBTerm [[$iterm getMTerm] getName]]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [$port getIoType] eq "INPUT"} {
      $iterm connect [$port getNet]
      puts "route_repair: [$inst getName]/[[$iterm getMTerm] getName] had no net, joined to port [$port getName]"
    }
  }
}

# The clock steps run in the rounds that the level lists in
# eco_clock_rounds (every round where it lists none). A round times the
# clock nets that it changes without wires, so the top's last round
# changes no clock net and repairs setup, hold and slew on a routed clock:
# rel-4's third round moved and delayed port registers on such estimates,
# and its hold repair missed 10.3 ps at FF once routed.
set clock_round [expr {![info exists eco_clock_rounds] || $round in $eco_clock_rounds}]
if {!$clock_round} {
  puts "route_repair: round $round changes no clock net (eco_clock_rounds: $eco_clock_rounds)"
}
if {$clock_round && [info exists clock_leaf]} {
  source $project/flow/scripts/clock_leaf.tcl
}
if {$clock_round && [info exists eco_block_skew]} {
  source $project/flow/scripts/block_skew.tcl
}
if {$clock_round && [info exists eco_gate_skew]} {
  source $project/flow/scripts/gate_skew.tcl
}
if {$clock_round && [info exists eco_port_skew]} {
  source $project/flow/scripts/port_skew.tcl
}
if {[info exists eco_sink_split]} {
  source $project/flow/scripts/sink_split.tcl
}
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# New and resized cells. A cell that only changed its threshold voltage
# keeps its footprint, so the legalizer leaves it in place.
proc vt_twin {name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}
set changed {}
set swapped 0
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne $master} {
    if {[vt_twin [lindex [dict get $before $name] 0]] eq [vt_twin $master]} {
      incr swapped
    } else {
      lappend changed $inst
    }
  }
}
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

set summary [open $reports/${round}_route_repair_summary.txt w]
puts $summary [format "%-8s %-24s %8d" all cells_new_or_resized [llength $changed]]
puts $summary [format "%-8s %-24s %8d" all cells_removed $removed]
puts $summary [format "%-8s %-24s %8d" all cells_vt_swapped $swapped]
puts $summary [format "%-8s %-24s %8d" all cells_vt_slew $vt_slew_swaps]

# A threshold swap inside the incremental global route loses its nets'
# wires, so it goes through the ECO routing too.
if {[llength $changed] == 0 && $removed == 0 && $swapped == 0} {
  global_route -end_incremental
  puts $summary [format "%-8s %-24s %8s" all routing unchanged]
  close $summary
  puts [exec cat $reports/${round}_route_repair_summary.txt]
} else {
  source $project/flow/scripts/route_repair_eco.tcl
}

# Every net with two pins or more leaves the stage routed.
set unrouted [unrouted_nets]
if {[llength $unrouted] > 0} {
  error "route_repair: [llength $unrouted] nets without wires, first [[lindex $unrouted 0] getName]"
}
save_stage
