# ============================================================================
# corners.tcl : slow and fast libraries, back-end stage databases
# ============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set build    $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set started  [clock seconds]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# The timing corners slow, typical and fast read the kit's SS, TT and FF
# views. The level's settings are read again for each corner, because the
# top names its partitions' views by corner.
set kit_corners {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners

# The two corners' views of the xp5 cells differ in their arcs. Those cells
# are never used, so the warning is dropped.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach name $corners {
  set corner [dict get $kit_corners $name]
  source $project/flow/$level/settings.tcl
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $name [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $name $lib
  }
}

# ----------------------------------------------------------------------------
# Routing layers by level
# ----------------------------------------------------------------------------
set top_layer [dict get {bconv_lane M5 bconv_xpose M6 bconv_tile M7} $level]

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
# scan_en stays free, as in placement, so that shift paths get hold repair.
# Its setup paths are left out: in the functional mode it is held at 0, and
# in the shift mode the period is 10 ns. Timed at 1 GHz from the top's
# register, it would miss the clock gates' test enables by over 600 ps, and
# repair would spend buffers and clones on paths that sign-off never times
# at that period. This exception is the flow's only; the mode constraints
# have none.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Clock wires are estimated on M5 in place of the platform's narrow default.
proc load_stage {} {
  global build project level platform
  read_db $build/$::env(PREVIOUS).odb
  read_sdc $project/constraints/$level.func.sdc
  free_scan_enable
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

  # M1 carries only cell pins and rails. Clock nets stay on M4 and above,
  # where the wires are wide.
  global top_layer
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

# The port budgets count from the tree's mean arrival once it exists, so the
# constraints are read again with the tree marked as built.
proc constrain_built_tree {} {
  global project
  set ::clock_tree_built 1
  read_sdc $project/constraints/$::env(LEVEL).func.sdc
  free_scan_enable
  set_propagated_clock [all_clocks]
}

proc save_stage {} {
  global build
  write_db $build/$::env(STAGE).odb
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
# Register clock latency from the same measure that the port budgets use,
# and worst slack for each corner, in ps. Reports are of the functional mode.
# Cells are counted without taps, fill and macros.
proc report_stage {{tag ""}} {
  global build corners started
  set_case_analysis 0 [get_ports scan_en]
  set reports $build/reports
  file mkdir $reports
  set summary [open $reports/$::env(STAGE)$tag.txt w]
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach name $corners {
    set times {}
    if {[dict exists $registers clk]} {
      dict for {pin latency} [dict get $registers clk] {
        if {[dict exists $latency $name]} {
          lappend times [dict get $latency $name]
        }
      }
    }
    if {[llength $times]} {
      set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
      set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
      set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
      puts $summary [format "%-8s %-24s %8.1f ps" $name latency_mean $mean]
      puts $summary [format "%-8s %-24s %8.1f ps" $name latency_spread [expr {$high - $low}]]
    }
    set scene [sta::find_scene $name]
    foreach {side label} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $summary [format "%-8s %-24s %8.1f ps" $name ${label}_wns $worst]
      puts $summary [format "%-8s %-24s %8.1f ps" $name ${label}_tns $total]
    }
  }
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr cells
    }
  }
  puts $summary [format "%-8s %-24s %8d" all cells $cells]
  puts $summary [format "%-8s %-24s %8d s" all runtime [expr {[clock seconds] - $started}]]
  close $summary
  puts [exec cat $reports/$::env(STAGE)$tag.txt]

  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/$::env(STAGE)${tag}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/$::env(STAGE)${tag}_hold.rpt
  report_clock_skew -digits 1 > $reports/$::env(STAGE)${tag}_skew.rpt
  report_clock_latency -include_internal_latency -digits 1 > $reports/$::env(STAGE)${tag}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/$::env(STAGE)${tag}_electrical.rpt
  unset_case_analysis [get_ports scan_en]
}
