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
}

proc save_stage {} {
  global build
  write_db $build/$::env(STAGE).odb
}
