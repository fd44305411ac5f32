# ============================================================================
# scan_replace.tcl : netlist read and flops swapped for scan flops
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $level
read_sdc $project/constraints/$level.func.sdc

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# scan_replace crashes on this kit, so every DFFHQN is rebuilt as the SDFH of
# the same drive and Vt under its own name. SE joins scan_en now, and SI is
# stitched after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

save_stage
