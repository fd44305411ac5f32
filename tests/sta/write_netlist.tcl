# ============================================================================
# write_netlist.tcl : netlist of one database without physical cells
# ============================================================================

read_db $::env(STA_DB)

# Taps and fill have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(STA_NETLIST)

# ----------------------------------------------------------------------------
# Placement estimate of the parasitics
# ----------------------------------------------------------------------------
# The wire values of the kit are given in the units of its Liberty, so the
# cells are read first. Clock wires are estimated on M5, as in the flow.
if {[info exists ::env(STA_SPEF)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(STA_SPEF)
}
