# ============================================================================
# open.tcl : libraries, level settings and stage databases
# ============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set build    $::env(BUILD_DIR)/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

source $project/flow/$level/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells are read first, so that times are in ps and loads in fF.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_stage {} {
  global build project level platform
  read_db $build/$::env(PREVIOUS).odb
  read_sdc $project/constraints/$level.func.sdc
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

  # M1 carries only cell pins and rails. The netlist has no tracks before
  # the floorplan stage makes them.
  global top_layer
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal M2-$top_layer
  }
}

# Every stage that adds cells (taps, spares, ties, buffers) leaves their
# supply pins open, so they are connected before each save. The spares are
# dont_touch and were connected when they were made, so the warning that
# global_connect skips them is dropped.
proc save_stage {} {
  global build
  suppress_message ODB 383
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  write_db $build/$::env(STAGE).odb
}
