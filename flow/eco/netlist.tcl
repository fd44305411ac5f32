# ============================================================================
# netlist.tcl : netlist and cell places of the base database
# ============================================================================

set out $::env(ECO_WORK)
read_db $::env(ECO_BASE)

write_verilog $out/base.v

set file [open $out/base_places.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  puts $file [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] \
    $x $y [$inst getPlacementStatus]]
}
close $file
