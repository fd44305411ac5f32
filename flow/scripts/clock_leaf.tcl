# ============================================================================
# clock_leaf.tcl : repeaters to clock pins far from their tree buffer
# ============================================================================
# Sourced after the tree is built (clock_tree.tcl) and again in the route
# repair stage (route_repair.tcl), where the level sets clock_leaf.
#
# In the top the tree builder's upper branch buffers stand in the south
# channel, since the branch points fall on the lanes, and it hung eleven
# registers of the channels straight on one of them, 90 to 150 um away
# (route-6: 191.7 ps of clock slew at TT, and a capture clock 61.5 ps late
# in its wire, which made most of the top's hold misses at FF).
#
# Each clock pin of a register or clock gate farther than clock_leaf_reach
# from the buffer that drives it is moved to a new leaf buffer. Far pins
# within clock_leaf_diameter of each other share one, placed at their
# centre, and the path from the driver to it gets a repeater every
# clock_leaf_step along an L (first along the driver's row, then up the
# pins' channel, where the rows are free).

# Distances in um
set clock_leaf_reach    30.0
set clock_leaf_diameter 20.0
set clock_leaf_step     50.0
set clock_leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc clock_leaf_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set clock_leaf_block [ord::get_db_block]
set clock_leaf_nets {}
foreach net [$clock_leaf_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_leaf_nets $net
  }
}

set clock_leaf_added 0
set clock_leaf_index 0
set clock_leaf_moved 0
set clock_leaf_file $::env(BUILD_DIR)/$level/reports/$::env(STAGE)_clock_leaf.txt
file mkdir [file dirname $clock_leaf_file]
set clock_leaf_report [open $clock_leaf_file w]
puts $clock_leaf_report [format "%-36s %-36s %6s %9s %8s" net leaf pins far_um repeaters]
foreach net $clock_leaf_nets {
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [clock_leaf_xy $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [clock_leaf_xy $iterm] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_leaf_reach} {
      lappend far [list $iterm $x $y]
    }
  }

  # Far pins in groups of one diameter, greedily from the first left
  while {[llength $far]} {
    lassign [lindex $far 0] seed seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $clock_leaf_diameter} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest

    set sum_x 0.0
    set sum_y 0.0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set run_x [expr {$centre_x - $driver_x}]
    set run_y [expr {$centre_y - $driver_y}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set count [expr {max(1, int(ceil($length / $clock_leaf_step)))}]

    # Repeaters along the L, the last one at the group's centre
    set upstream $net
    for {set n 1} {$n <= $count} {incr n} {
      set along [expr {$length * $n / $count}]
      if {$along <= abs($run_x)} {
        set x [expr {$driver_x + ($run_x < 0 ? -$along : $along)}]
        set y $driver_y
      } else {
        set x $centre_x
        set rise [expr {$along - abs($run_x)}]
        set y [expr {$driver_y + ($run_y < 0 ? -$rise : $rise)}]
      }
      # The tree stage's leaves already hold the first names.
      while {[$clock_leaf_block findInst clock_leaf_$clock_leaf_index] ne "NULL" ||
             [$clock_leaf_block findNet clock_leaf_${clock_leaf_index}_net] ne "NULL"} {
        incr clock_leaf_index
      }
      set name clock_leaf_$clock_leaf_index
      set buffer [odb::dbInst_create $clock_leaf_block $clock_leaf_master $name]
      set downstream [odb::dbNet_create $clock_leaf_block ${name}_net]
      $downstream setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $downstream
      $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      $buffer setPlacementStatus PLACED
      set upstream $downstream
      incr clock_leaf_added
    }
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $upstream
      incr clock_leaf_moved
    }
    puts $clock_leaf_report [format "%-36s %-36s %6d %9.1f %8d" [$net getName] \
      [$upstream getName] [llength $group] $length $count]
  }
}
puts $clock_leaf_report [format "%-36s %-36s %6d %9s %8d" all "" $clock_leaf_moved "" $clock_leaf_added]
close $clock_leaf_report
puts [exec cat $clock_leaf_file]
