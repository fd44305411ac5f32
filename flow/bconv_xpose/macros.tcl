# ============================================================================
# macros.tcl : bank SRAMs in facing column pairs
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 16} {
  error "expected sixteen bank SRAMs, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Six columns form three facing pairs. In each pair the west column faces
# east and the east column faces west, and the crossbar and the macro-drive
# registers sit in the channel between them. Neighbouring pairs stand back to
# back. The middle pair holds two banks a column, at the north and south
# edges, and the scheduler sits between them. Half a channel is left at the
# west edge for the write staging and at the east edge for the crossbar
# output registers.
#
# The middle banks of the two columns beside the scheduler (banks 4 and 11)
# face the scheduler's space instead. With their backs to it, the placer put
# their drive registers there all the same (all of bank 11's in route-10),
# and their wires ran round the bank. The channels behind them then carry
# one bank less, which matters most in the east channel, where the crossbar
# output registers and the port buffers of the east edge also stand.
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set core_width  [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]
set macro_width  8.36
set macro_height 42.0
set channel [expr {($core_width - 6 * $macro_width) / 4}]

# Rows of a column: three banks with 2.16 um between them, or two at the
# edges for the middle pair
set gap 2.16
set stack [expr {3 * $macro_height + 2 * $gap}]
set bottom [expr {$core_y + ($core_height - $stack) / 2}]
set rows_full   [list $bottom [expr {$bottom + $macro_height + $gap}] [expr {$bottom + 2 * ($macro_height + $gap)}]]
set rows_middle [list $bottom [expr {$bottom + 2 * ($macro_height + $gap)}]]

# Columns are laid from west to east, each origin snapped up to the 0.432 um
# grid, so that abutting columns never overlap.
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set index 0
set x [expr {$core_x + $channel / 2}]
for {set pair 0} {$pair < 3} {incr pair} {
  set rows [expr {$pair == 1 ? $rows_middle : $rows_full}]
  foreach {orientation space} [list MY $channel R0 0] {
    set x [snap_up $x 0.432]
    set inner [expr {($pair == 0 && $orientation eq "R0") || ($pair == 2 && $orientation eq "MY")}]
    foreach y $rows {
      set facing $orientation
      if {$inner && $y == [lindex $rows 1]} {
        set facing [dict get {R0 MY MY R0} $orientation]
      }
      place_macro -macro_name [lindex $banks $index] -location [list $x [snap_up $y 2.16]] -orientation $facing
      incr index
    }
    set x [expr {$x + $macro_width + $space}]
  }
}

save_stage
