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

# The chain may start higher up the tree than the far pins' own driver,
# on the net whose arrival, plus the chain's estimated delay, comes
# nearest the mean register arrival at SS. Route-9's tree stage hung eight
# lane-queue registers in the south-west channel on net3356, which the
# builder's repair_clock_nets drove through a max-length buffer 72 um from
# its level-1 branch; chained from there with three repeaters they came
# 118 ps after the mean at the tree stage and 148 ps after it at sign-off
# (port skew limit 50 ps). Started from the tree's own insertion-delay
# buffers, the same chain lands within about 20 ps of the mean.
#
# A chain's delay is estimated as clock_leaf_repeater_ps for each repeater
# plus clock_leaf_wire_ps for each um of its length: route-9's tree stage
# (placement parasitics, SS) gave 29 to 37 ps for repeaters 29 to 38 um
# apart; with 20 ps and 0.30 ps/um, chains of two repeaters from upper
# branches on route-9's placement came 0 to 36 ps later than estimated
# (the last repeater drives its group), hence 26 ps and 0.35 ps/um. The chain never starts above a clock gate, a macro or the clock
# port, and no net above the far pins' own takes more than
# clock_leaf_taps chains, so that the upper branches' loads barely change.
# The driver's own net is kept unless another start is nearer the mean by
# clock_leaf_keep_ps. A buffer left without loads is removed, with those
# above it that it leaves without loads.
#
# Groups choose their start in order of size, the largest first. Going net
# by net, rel-4's tree stage gave the three chains that clknet_0_clk_E_regs
# may take to groups of 8, 1 and 4 pins before it came to the 15 port
# registers in the south channel (lane-queue counters, lane_res_ready and
# u_output.out_valid); chained from their own net with three repeaters they
# were estimated 67 ps after the mean, came 53 ps after it once routed, and
# the repair rounds' port-skew moves did not bring them within the limit.
#
# In the repair stage a register that the port-skew step hung on a net
# (property port_skew_placed) stays there: in rel-4 each round chained again
# the registers that the round before had moved up its branch 30 to 80 um,
# and the port-skew step then measured them on chains without wires (49 ps
# early) and gave them delay buffers.

# Distances in um, times in ps at SS
set clock_leaf_reach    30.0
set clock_leaf_diameter 20.0
set clock_leaf_step     50.0
set clock_leaf_repeater_ps 26.0
set clock_leaf_wire_ps     0.35
set clock_leaf_keep_ps     15.0
set clock_leaf_taps        3
set clock_leaf_levels      8
set clock_leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Arrival at SS of a driver's output pin, in ps, or "" where it is untimed
proc clock_leaf_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return ""
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

proc clock_leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Candidate starts: the net itself, then the input net of each buffer
# above it, {net driver_iterm arrival_ps}
proc clock_leaf_starts {net} {
  global clock_leaf_levels
  set starts {}
  for {set level 0} {$level < $clock_leaf_levels} {incr level} {
    set driver [clock_leaf_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      break
    }
    set arrival [clock_leaf_arrival $driver]
    if {$arrival eq ""} {
      break
    }
    lappend starts [list $net $driver $arrival]
    # Up only through plain buffers, never through a clock gate
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $starts
}

# Macro outlines (um), which a chain must not cross: repeaters placed
# inside a macro are legalized away from their L, and the wire runs round
# it. In route-10's tree stage a chain started east of the transpose
# partition ran its first leg across it, and the eight south-west lane-queue
# registers came 230 ps after the mean at global route.
set clock_leaf_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clock_leaf_macros [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
                                    [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}

# Does the segment from (x0, y0) to (x1, y1), upright or level, cross a macro?
proc clock_leaf_crosses {x0 y0 x1 y1} {
  global clock_leaf_macros
  set low_x  [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y  [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $clock_leaf_macros {
    lassign $box bx0 by0 bx1 by1
    if {$high_x > $bx0 && $low_x < $bx1 && $high_y > $by0 && $low_y < $by1} {
      return 1
    }
  }
  return 0
}

# The first leg of an L from the start to the centre that crosses no macro:
# "x" (along the row first), "y" (upright first), or "" when both cross
proc clock_leaf_leg {start_x start_y centre_x centre_y} {
  if {![clock_leaf_crosses $start_x $start_y $centre_x $start_y] &&
      ![clock_leaf_crosses $centre_x $start_y $centre_x $centre_y]} {
    return x
  }
  if {![clock_leaf_crosses $start_x $start_y $start_x $centre_y] &&
      ![clock_leaf_crosses $start_x $centre_y $centre_x $centre_y]} {
    return y
  }
  return ""
}

lassign [::clock_arrival::measure clk] clock_leaf_name clock_leaf_pins clock_leaf_means
set clock_leaf_mean [sta::time_sta_ui [dict get $clock_leaf_means slow]]
set clock_leaf_taken [dict create]
set clock_leaf_emptied {}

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
puts $clock_leaf_report [format "# mean register arrival at SS %.1f ps" $clock_leaf_mean]
puts $clock_leaf_report [format "%-36s %-36s %6s %9s %8s %-36s %9s %s" net leaf pins far_um repeaters start estimate_ps leg]
set clock_leaf_groups {}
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
    # A register that the port-skew step hung on this net stays (see above)
    if {[odb::dbIntProperty_find [$iterm getInst] port_skew_placed] ne "NULL"} {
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

    lappend clock_leaf_groups [list [llength $group] $net $driver_x $driver_y $centre_x $centre_y $group]
  }
  lappend clock_leaf_emptied [$net getName]
}

# The largest groups choose their start first (lsort keeps the order of
# equal sizes), so that an upper net's few chains go to the most pins.
set clock_leaf_groups [lsort -integer -decreasing -index 0 $clock_leaf_groups]
foreach clock_leaf_group $clock_leaf_groups {
  lassign $clock_leaf_group size net driver_x driver_y centre_x centre_y group
  # The start whose estimated arrival at the group comes nearest the mean
  set best ""
  foreach start [clock_leaf_starts $net] {
    lassign $start start_net start_driver arrival
    if {$start_net ne $net && [dict exists $clock_leaf_taken [$start_net getName]] &&
        [dict get $clock_leaf_taken [$start_net getName]] >= $clock_leaf_taps} {
      continue
    }
    lassign [clock_leaf_xy $start_driver] start_x start_y
    # Starts above the far pins' own net only with an L clear of macros
    set leg [clock_leaf_leg $start_x $start_y $centre_x $centre_y]
    if {$leg eq ""} {
      if {$start_net ne $net} {
        continue
      }
      set leg x
    }
    set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
    set count [expr {max(1, int(ceil($length / $clock_leaf_step)))}]
    set estimate [expr {$arrival + $count * $clock_leaf_repeater_ps + $length * $clock_leaf_wire_ps}]
    set error [expr {abs($estimate - $clock_leaf_mean)}]
    if {$start_net eq $net} {
      set error [expr {$error - $clock_leaf_keep_ps}]
    }
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $start_net $start_x $start_y $estimate $leg]
    }
  }
  if {$best eq ""} {
    set best [list 0 $net $driver_x $driver_y 0 x]
  }
  lassign $best error start_net start_x start_y estimate leg
  if {$start_net ne $net} {
    dict incr clock_leaf_taken [$start_net getName]
  }
  set run_x [expr {$centre_x - $start_x}]
  set run_y [expr {$centre_y - $start_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set count [expr {max(1, int(ceil($length / $clock_leaf_step)))}]

  # Repeaters along the L, the last one at the group's centre
  set upstream $start_net
  for {set n 1} {$n <= $count} {incr n} {
    set along [expr {$length * $n / $count}]
    if {$leg eq "x" && $along <= abs($run_x)} {
      set x [expr {$start_x + ($run_x < 0 ? -$along : $along)}]
      set y $start_y
    } elseif {$leg eq "x"} {
      set x $centre_x
      set rise [expr {$along - abs($run_x)}]
      set y [expr {$start_y + ($run_y < 0 ? -$rise : $rise)}]
    } elseif {$along <= abs($run_y)} {
      set x $start_x
      set y [expr {$start_y + ($run_y < 0 ? -$along : $along)}]
    } else {
      set y $centre_y
      set run [expr {$along - abs($run_y)}]
      set x [expr {$start_x + ($run_x < 0 ? -$run : $run)}]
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
  puts $clock_leaf_report [format "%-36s %-36s %6d %9.1f %8d %-36s %9.1f %s" [$net getName] \
    [$upstream getName] [llength $group] $length $count [$start_net getName] $estimate $leg]
}

# Buffers left without loads, and those above that they leave so
set clock_leaf_removed 0
while {[llength $clock_leaf_emptied]} {
  set net [$clock_leaf_block findNet [lindex $clock_leaf_emptied 0]]
  set clock_leaf_emptied [lrange $clock_leaf_emptied 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [clock_leaf_driver $net]
  if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "" ||
      ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  puts $clock_leaf_report [format "# removed %s, which drove only %s" [$inst getName] [$net getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr clock_leaf_removed
  if {$input_net ne "NULL"} {
    lappend clock_leaf_emptied [$input_net getName]
  }
}
puts $clock_leaf_report [format "%-36s %-36s %6d %9s %8d removed %d" all "" $clock_leaf_moved "" $clock_leaf_added $clock_leaf_removed]
close $clock_leaf_report
puts [exec cat $clock_leaf_file]
