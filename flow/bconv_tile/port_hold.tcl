# ============================================================================
# port_hold.tcl : hold margin of the top's input-port paths
# ============================================================================
# Sourced by the top's route_repair.tcl in the rounds that port_hold_rounds
# names, after the common repair has saved its database; the round's
# parasitics and constraints are loaded.
#
# The port budgets count from the mean clock arrival at the registers. The
# top's sessions (its flow and its sign-off) see only the top's registers;
# flat timing sees the partitions' registers too, which the tree clocks
# earlier, so its reference lies earlier and an input-port path has less
# hold there. In rel-6 the flat reference lay 34.4 ps (SS) and 11.9 ps (FF)
# before the top's, and 35.7 and 12.0 ps in the tile's second revision; the
# common repair works to a margin of 6 ps, and flat timing failed hold at FF
# by 3.3 ps on in_data[49] (runs/release.rst, section 11).
#
# Each input-port endpoint whose hold slack lies under port_hold_target at a
# corner gets a delay buffer in front of its pin, one a step, until every
# endpoint meets the target or port_hold_steps have run. An endpoint whose
# setup slack at the slow corner is under port_hold_setup_room keeps its
# wiring and is written to the report. The new cells are placed and routed
# by the common ECO part (route_repair_eco.tcl), and the slacks read again
# on the extracted routes.

set port_hold_master [[ord::get_db] findMaster $port_hold_cell]
if {$port_hold_master eq "NULL"} {
  error "port_hold: no master $port_hold_cell"
}
set port_round ${round}_port
set port_hold_report_file $reports/${port_round}_hold.txt

# Input ports with hold paths in sign-off's modes: the clock and the scan
# enable, which both modes hold by case analysis, are left out.
set port_hold_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend port_hold_ports $port
  }
}

# {endpoint name {pin pin_object corner slack ...}} of every input-port hold
# path, in ps
proc port_hold_slacks {} {
  global port_hold_ports corners
  set found {}
  foreach corner $corners {
    foreach path_end [find_timing_paths -from $port_hold_ports -path_delay min -corner $corner \
                        -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      dict set found [get_full_name $pin] pin $pin
      dict set found [get_full_name $pin] $corner [sta::time_sta_ui [$path_end slack]]
    }
  }
  return $found
}

# Worst setup slack at an endpoint at the slow corner, in ps
proc port_hold_setup {pin} {
  set path_end [lindex [find_timing_paths -to $pin -path_delay max -corner slow \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    return inf
  }
  return [sta::time_sta_ui [$path_end slack]]
}

# How far an endpoint lies under its targets (ps, 0 when it meets them)
proc port_hold_short {entry} {
  global port_hold_target
  set short 0
  dict for {corner target} $port_hold_target {
    if {[dict exists $entry $corner]} {
      set short [expr {max($short, $target - [dict get $entry $corner])}]
    }
  }
  return $short
}

set port_hold_start [port_hold_slacks]
set port_hold_added 0
set port_hold_cells {}
set port_hold_setup_held {}
set port_hold_before [cell_snapshot]
set port_hold_nets_before [net_snapshot]
set port_hold_started 0

for {set step 1} {$step <= $port_hold_steps} {incr step} {
  set slacks [port_hold_slacks]
  set wanted 0
  dict for {name entry} $slacks {
    if {[port_hold_short $entry] <= 0 || [dict exists $port_hold_setup_held $name]} {
      continue
    }
    set pin [dict get $entry pin]
    set setup [port_hold_setup $pin]
    if {$setup < $port_hold_setup_room} {
      dict set port_hold_setup_held $name $setup
      continue
    }
    if {!$port_hold_started} {
      global_route -start_incremental
      set port_hold_started 1
    }
    # The buffer sits at the endpoint's cell, between its pin and the net.
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $port_hold_master port_hold_$port_hold_added]
    set output [odb::dbNet_create $block port_hold_${port_hold_added}_net]
    [$buffer findITerm A] connect $net
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm Y] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_hold_cells $buffer
    incr port_hold_added
    incr wanted
  }
  puts "port_hold: step $step added $wanted buffers"
  if {$wanted == 0} {
    break
  }
}

if {$port_hold_added > 0} {
  # The common ECO part places the new cells with every other cell locked,
  # routes the nets that they touch, saves the database and reads its
  # extracted routes again.
  set changed $port_hold_cells
  set removed 0
  set before $port_hold_before
  set nets_before $port_hold_nets_before
  set round $port_round
  set summary [open $reports/${round}_route_repair_summary.txt w]
  puts $summary [format "%-8s %-24s %8d" all cells_new_or_resized [llength $changed]]
  puts $summary [format "%-8s %-24s %8d" all cells_removed 0]
  source $project/flow/scripts/route_repair_eco.tcl
  set unrouted [unrouted_nets]
  if {[llength $unrouted] > 0} {
    error "port_hold: [llength $unrouted] nets without wires, first [[lindex $unrouted 0] getName]"
  }
}

# Report: each endpoint that started under a target, with its slack at each
# corner before and after (after: on the extracted routes)
set port_hold_end [port_hold_slacks]
set report [open $port_hold_report_file w]
set targets {}
dict for {corner target} $port_hold_target {
  lappend targets "$corner $target ps"
}
puts $report "Input-port hold slack (ps) against port_hold_target: [join $targets {, }]"
puts $report [format "%-64s %-6s %9s %9s" endpoint corner before after]
set port_hold_left 0
dict for {name entry} $port_hold_start {
  if {[port_hold_short $entry] <= 0} {
    continue
  }
  foreach corner [dict keys $port_hold_target] {
    set after [expr {[dict exists $port_hold_end $name $corner] ? [format %9.1f [dict get $port_hold_end $name $corner]] : "-"}]
    puts $report [format "%-64s %-6s %9.1f %9s" $name $corner [dict get $entry $corner] $after]
  }
}
dict for {name entry} $port_hold_end {
  if {[port_hold_short $entry] > 0} {
    incr port_hold_left
    puts $report [format "%-64s under the target by %.1f ps" $name [port_hold_short $entry]]
  }
}
dict for {name setup} $port_hold_setup_held {
  puts $report [format "%-64s left: setup slack %.1f ps at slow, under %s" $name $setup $port_hold_setup_room]
}
puts $report [format "%-64s %d" buffers_added $port_hold_added]
puts $report [format "%-64s %d" endpoints_under_target $port_hold_left]
close $report
puts [exec cat $port_hold_report_file]
if {$port_hold_left > 0} {
  puts "port_hold: WARNING $port_hold_left input-port endpoints under the target, listed in $port_hold_report_file"
}
