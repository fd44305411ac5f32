# ============================================================================
# scan_enable_tree.tcl : buffer tree of the scan enable
# ============================================================================
# Sourced by resize.tcl where the level sets scan_enable_tree, before the
# port buffers and repair_design.
#
# scan_en reaches every scan flop's SE pin. Left to repair_design, its tree
# in the top followed the order of the repair, and 51 SE pins of the lane
# queues ended over the slew limit at FF in route-7b. The tree is built
# here instead. SE pins are found through the net's buffers, each lane
# queue is a branch of its own and the other pins are grouped by region,
# each branch is cut into leaves of at most 16 pins by halving along its
# longer side, and the nets are kept from later repair. On route-9's placed
# database the worst SE slew after repair_design was 130 ps at SS.

set scan_tree_leaf_size   16
set scan_tree_region      [expr {[info exists scan_enable_region] ? $scan_enable_region : 60.0}]
set scan_tree_leaf_cell   BUFx4f_ASAP7_75t_R
set scan_tree_branch_cell BUFx12f_ASAP7_75t_R

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set scan_net [$block findNet scan_en]

# ----------------------------------------------------------------------------
# Sinks by branch
# ----------------------------------------------------------------------------
# The placement stages may already have buffered the net (the cut of nets
# across the transpose partition), so the pins are collected through
# buffers, and those buffers are removed.
set sink_pins {}
set old_buffers {}
set queue [list $scan_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      # Every other input is a sink: the registers' and gates' SE pins and
      # the partitions' scan_en pins. Route-11 took the SE pins only, and
      # the four lanes' scan_en pins, which hung on a buffer that this
      # stage removes, were left without a net (sign-off: structure and
      # equiv fail).
      lappend sink_pins $iterm
    }
  }
}
foreach buffer $old_buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set branches [dict create]
foreach iterm $sink_pins {
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  if {[regexp {^g_lane_queue\\?\[([0-9]+)\\?\]} $name -> queue]} {
    set branch lane_queue_$queue
  } else {
    set column [expr {int($x / ($scan_tree_region * $units))}]
    set row    [expr {int($y / ($scan_tree_region * $units))}]
    set branch region_${column}_$row
  }
  dict lappend branches $branch [list $iterm $x $y]
}

# ----------------------------------------------------------------------------
# Leaves: halve along the longer side until each holds few enough pins
# ----------------------------------------------------------------------------
proc scan_tree_split {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_tree_split [lrange $sorted $half end] $size]]
}

proc scan_tree_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc scan_tree_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set tree_nets {}
set leaves 0
dict for {branch sinks} $branches {
  lassign [scan_tree_centre $sinks] x y
  set branch_net [scan_tree_buffer scan_tree_$branch $scan_tree_branch_cell $scan_net $x $y]
  lappend tree_nets $branch_net
  set index 0
  foreach leaf [scan_tree_split $sinks $scan_tree_leaf_size] {
    lassign [scan_tree_centre $leaf] x y
    set leaf_net [scan_tree_buffer scan_tree_${branch}_$index $scan_tree_leaf_cell $branch_net $x $y]
    lappend tree_nets $leaf_net
    foreach sink $leaf {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr index
    incr leaves
  }
  puts [format "scan enable tree: %-16s %5d pins, %3d leaves" $branch [llength $sinks] $index]
}
puts "scan enable tree: [dict size $branches] branches, $leaves leaves"

# Every sink found is on the tree
set unconnected 0
foreach iterm $sink_pins {
  if {[$iterm getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected} {
  error "scan enable tree: $unconnected sinks left without a net"
}

# Later repair would rebuild the tree in its own order.
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
