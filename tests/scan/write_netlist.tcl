# ============================================================================
# write_netlist.tcl : placed netlist of one level without physical cells
# ============================================================================

read_db $::env(SCAN_DB)

# Physical-only cells
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed physical cells"

write_verilog $::env(SCAN_NETLIST)
