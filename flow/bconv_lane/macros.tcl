# ============================================================================
# macros.tcl : table SRAMs of the lane, back to back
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
# The two tables stand back to back in the middle of the lane, table 0 with
# its pins facing west and table 1 facing east, so each faces its own
# multiplier. They sit against the north edge, which leaves one band of rows
# across the lane for the wires between the two halves of the datapath.
# Origins are on a 0.432 um grid in x and 2.16 um in y, so that the M4 pins
# fall on tracks and the macros on rows.
set core [$block getCoreArea]
set macro_width  8.36
set macro_height 42.0
set middle [expr {([$core xMin] + [$core xMax]) / 2000.0}]
set top    [expr {[$core yMax] / 1000.0 - 1.08}]

set y      [expr {floor(($top - $macro_height) / 2.16) * 2.16}]
set x_west [expr {floor(($middle - $macro_width) / 0.432) * 0.432}]
set x_east [expr {$x_west + $macro_width}]

place_macro -macro_name [lindex $tables 0] -location [list $x_west $y] -orientation R0
place_macro -macro_name [lindex $tables 1] -location [list $x_east $y] -orientation MY

save_stage
