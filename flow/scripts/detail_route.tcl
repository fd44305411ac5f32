# ============================================================================
# detail_route.tcl : detailed route and antenna check
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set ::clock_tree_built 1
load_stage
set_propagated_clock [all_clocks]

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A level that sets detail_route_drop_ndr routes every net at the default
# width and spacing. The clock tree's double-spacing rule on the transpose
# partition's crossbar clock-gate nets, beside the rails in the east channel,
# held its detailed route at 8 markers after 11 passes (run xb), and route-6
# took 45 passes, the last ones on the same nets. The repair stage drops the
# rule on every net for the same reason (route_repair_eco.tcl).
if {[info exists detail_route_drop_ndr] && $detail_route_drop_ndr} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  puts "detail_route: double-spacing rule dropped on $dropped nets"
}

set route_arguments [list \
  -output_drc $reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]
detailed_route {*}$route_arguments

# Diodes and jumpers from a repair need their own routing pass.
if {[check_antennas -report_file $reports/5_2_antennas.rpt]} {
  repair_antennas -iterations 3
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/5_2_antennas.rpt
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set file [open $reports/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set summary [open $reports/5_2_detail_route.txt w]
puts $summary [format "%-8s %-24s %8d" all router_markers $markers]
puts $summary [format "%-8s %-24s %8d s" all runtime [expr {[clock seconds] - $started}]]
close $summary
puts [exec cat $reports/5_2_detail_route.txt]

save_stage
