# ============================================================================
# report.tcl : placed timing, area and layout picture at SS
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set reports $build/reports
file mkdir $reports
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing, ideal clocks
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/setup_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

# ----------------------------------------------------------------------------
# Cells and utilization
# ----------------------------------------------------------------------------
# Utilization is standard-cell area over core area less macro area, with
# tap cells left out as the floorplan check does.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area  0.0
set macro_area 0.0
set cells 0
set flops 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set die [$block getDieArea]

set summary [open $reports/summary.txt w]
puts $summary [format "%-22s %s"      level       $level]
puts $summary [format "%-22s %.3f x %.3f um" die [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}]]
puts $summary [format "%-22s %d"      cells       $cells]
puts $summary [format "%-22s %d"      scan_flops  $flops]
puts $summary [format "%-22s %.1f %%" slvt_share  [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-22s %.1f um2" cell_area  $cell_area]
puts $summary [format "%-22s %.1f um2" macro_area $macro_area]
puts $summary [format "%-22s %.1f %%" utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "%-22s %.1f ps" setup_wns   [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-22s %.1f ps" setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $reports/summary.txt]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# Supply nets are hidden, so that the cells and macros show.
save_image -width 800 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $reports/$level.png
