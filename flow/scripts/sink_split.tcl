# ============================================================================
# sink_split.tcl : far sinks of wide nets on failing paths
# ============================================================================
# Sourced by route_repair.tcl where the level sets eco_sink_split, on the
# routed parasitics and ahead of the repair.
#
# repair_timing times every net that it touches on its own estimate, which
# for a wide routed net is far from the extraction: on route-11's second
# round the 44-pin net of place1841 gave its far sink, the enable of
# u_config.u_word_gate, 84.6 ps by estimate and 118.6 ps extracted, so the
# repair closed that path on paper and it missed by 9.6 ps once routed. A
# sink on a failing path that sits far out on a wide net gets a buffer of
# its own beside the net's driver here, where the timing is still read
# from the routes.

# A sink splits off a net of at least sink_split_fanout input pins when it
# lies at least sink_split_reach um from the driver (Manhattan).
set sink_split_fanout 16
set sink_split_reach  40.0
set sink_split_paths  20
set sink_split_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set sink_split_count  0
set sink_split_done   [dict create]
set sink_split_units  [[ord::get_db_block] getDbUnitsPerMicron]

set sink_split_report [open $reports/${round}_sink_split.txt w]
puts $sink_split_report [format "%-52s %-40s %5s %9s" sink net pins distance_um]

foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                    -group_path_count $sink_split_paths -endpoint_path_count 1] {
  # Pins from the endpoint back to the clock source
  set pins [[$path_end path] pins]
  for {set n 1} {$n < [llength $pins]} {incr n} {
    set sink [lindex $pins [expr {$n - 1}]]
    set driver [lindex $pins $n]
    if {[get_property $sink direction] ne "input" || [get_property $driver direction] ne "output" ||
        [get_property $sink is_hierarchical] || [llength [get_cells -quiet -of_objects $sink]] == 0 ||
        [llength [get_cells -quiet -of_objects $driver]] == 0} {
      continue
    }
    set sink_name [get_full_name $sink]
    set net_name [get_full_name [get_nets -of_objects $sink]]
    set fanout [llength [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction==input"]]
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set sink_inst [sta::sta_to_db_inst [get_cells -of_objects $sink]]
    lassign [$driver_inst getLocation] x y
    lassign [$sink_inst getLocation] u v
    set distance [expr {(abs($u - $x) + abs($v - $y)) / double($sink_split_units)}]
    if {$fanout < $sink_split_fanout || $distance < $sink_split_reach ||
        [[sta::sta_to_db_net [get_nets -of_objects $sink]] getSigType] eq "CLOCK" ||
        [[$sink_inst getMaster] isBlock] || [dict exists $sink_split_done $sink_name]} {
      continue
    }
    dict set sink_split_done $sink_name \
      [list $sink_inst [get_property $sink lib_pin_name] [sta::sta_to_db_net [get_nets -of_objects $sink]] \
         $x $y $net_name $fanout $distance]
  }
}

# The buffers are made in the database once the paths are read, as the skew
# steps make theirs: insert_buffer stops on the mixed extracted and
# estimated parasitics (EST-0104).
dict for {sink_name entry} $sink_split_done {
  lassign $entry sink_inst pin_name db_net x y net_name fanout distance
  set buffer [odb::dbInst_create [ord::get_db_block] $sink_split_master sink_split_${round}_$sink_split_count]
  set output [odb::dbNet_create [ord::get_db_block] sink_split_${round}_${sink_split_count}_net]
  set sink_iterm [$sink_inst findITerm $pin_name]
  [$buffer findITerm A] connect $db_net
  $sink_iterm disconnect
  $sink_iterm connect $output
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sink_split_count
  puts $sink_split_report [format "%-52s %-40s %5d %9.1f" $sink_name $net_name $fanout $distance]
}
puts $sink_split_report [format "%-52s %-40s %5s %9d" all buffers "" $sink_split_count]
close $sink_split_report
puts [exec cat $reports/${round}_sink_split.txt]
