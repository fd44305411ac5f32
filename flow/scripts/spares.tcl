# ============================================================================
# spares.tcl : spare gates and flops for the scheduler ECO
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Region
# ----------------------------------------------------------------------------
# The spares go where the scheduler's own cells were placed: a grid over the
# middle half of their bounding box.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "$spare_region\[./\]*" [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if {![llength $xs]} {
  error "no cell of $spare_region found for the spare region"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set x_low  [lindex $xs [expr {[llength $xs] / 4}]]
set x_high [lindex $xs [expr {3 * [llength $xs] / 4}]]
set y_low  [lindex $ys [expr {[llength $ys] / 4}]]
set y_high [lindex $ys [expr {3 * [llength $ys] / 4}]]

# ----------------------------------------------------------------------------
# Cells, inputs tied low
# ----------------------------------------------------------------------------
# Each spare has its own tie cell beside it. One tie for all of them drove
# about 300 pins in route-5, over the slew limit at every corner.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set ties {}

set total 0
dict for {master count} $spare_cells {
  incr total $count
}
set columns [expr {int(ceil(sqrt($total)))}]
set index 0
set spares {}
dict for {master_name count} $spare_cells {
  set master [$db findMaster $master_name]
  for {set n 0} {$n < $count} {incr n} {
    set inst [odb::dbInst_create $block $master spare_${index}]
    set tie [odb::dbInst_create $block $tie_master spare_tie_${index}]
    set tie_net [odb::dbNet_create $block spare_tie_low_${index}]
    [$tie findITerm L] connect $tie_net
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    set x [expr {$x_low + ($x_high - $x_low) * ($index % $columns) / $columns}]
    set y [expr {$y_low + ($y_high - $y_low) * ($index / $columns) / $columns}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ties $tie
    lappend spares $inst
    incr index
  }
}
puts "spare cells: $index"

# ----------------------------------------------------------------------------
# Supply, then dont_touch
# ----------------------------------------------------------------------------
# global_connect skips dont_touch cells, so the spares are connected first.
# Flops stay free, because a dont_touch flop stops the tree builder.
global_connect
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach tie $ties {
  $tie setDoNotTouch 1
}

save_stage
