# ============================================================================
# macros.tcl : table SRAMs of the lane, both facing west
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tables [$inst getName]
  }
}
set tables [lsort -dictionary $tables]
if {[llength $tables] != 2} {
  error "expected two table SRAMs, found [llength $tables]"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# With one multiplier both tables feed the same datapath, and the write data
# that they share also load the moduli's configuration registers. Both stand
# at the east end of the lane with their pins facing west, toward all of the
# logic, table 1 across a channel behind table 0, so that neither table's
# wires start on the far side of it. The channel holds two keep-out strips
# and two rows of cells. Origins are on a 0.432 um grid in x and 2.16 um in
# y, so that the M4 pins fall on tracks and the macros on rows.
set core [$block getCoreArea]
set macro_width  8.36
set macro_height 42.0
set channel      4.32
set top [expr {[$core yMax] / 1000.0 - 1.08}]
set y   [expr {floor(($top - $macro_height) / 2.16) * 2.16}]

set x_east [expr {floor(([$core xMax] / 1000.0 - $macro_width) / 0.432) * 0.432}]
set x_west [expr {floor(($x_east - $channel - $macro_width) / 0.432) * 0.432}]

place_macro -macro_name [lindex $tables 0] -location [list $x_west $y] -orientation R0
place_macro -macro_name [lindex $tables 1] -location [list $x_east $y] -orientation R0

save_stage
