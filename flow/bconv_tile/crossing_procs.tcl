# ============================================================================
# crossing_procs.tcl : top nets across the transpose partition, led through
#                      the south channel
# ============================================================================
# The top has no horizontal layer over the transpose partition (M1 to M6 are
# the partition's, M7 runs north-south). The global router searches a net's
# own bounding box, so a net that joins cells west and east of the
# partition at the same height was routed straight over it at zero capacity
# (tile-1: 11,275 overflows over the partition). Each such net is cut into
# three: the driver's side, the south channel under the partition, and the
# far side, with one buffer at the south-west and one at the south-east
# corner of the partition. Every part then lies within a strip or a channel.
#
# The buffers are not dont_touch, because repair_design then stops on a net
# whose loads it can't split (RSZ-3006). Setup repair may remove one, so the
# cut is made again before global route (cut_crossings is idempotent).

# ----------------------------------------------------------------------------
# Sides
# ----------------------------------------------------------------------------
# W: west of the partition; E: east of it; M: between its edges (the south
# channel below it, or the strip above it). The partition's own pins lie just
# inside its edges and count for the edge's side.
proc crossing_side {iterm_or_x} {
  global crossing
  if {[string is integer -strict $iterm_or_x]} {
    set x $iterm_or_x
  } else {
    set iterm $iterm_or_x
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    if {[$iterm getInst] eq [dict get $crossing xpose]} {
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] - [dict get $crossing x_west] < [dict get $crossing reach]} {
        return W
      } elseif {[dict get $crossing x_east] - [$pin_box xMax] < [dict get $crossing reach]} {
        return E
      }
    }
  }
  if {$x < [dict get $crossing x_west]} {
    return W
  } elseif {$x > [dict get $crossing x_east]} {
    return E
  }
  return M
}

# Signal pins of a net: {object kind side is_driver}
proc crossing_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lappend pins [list $iterm iterm [crossing_side $iterm] [$iterm isOutputSignal]]
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    lappend pins [list $bterm bterm [crossing_side $x] [expr {[$bterm getIoType] eq "INPUT"}]]
  }
  return $pins
}

proc crossing_move {pin net} {
  lassign $pin object kind
  if {$kind eq "iterm"} {
    $object disconnect
  }
  $object connect $net
}

# ----------------------------------------------------------------------------
# Corner slots
# ----------------------------------------------------------------------------
# Buffers stand in columns beside each corner, in the south channel's rows,
# and detailed placement makes them legal.
proc crossing_slot {side} {
  global crossing
  set rows [dict get $crossing rows]
  set n [dict get $crossing count_$side]
  dict incr crossing count_$side
  set row [lindex $rows [expr {$n % [llength $rows]}]]
  set column [expr {$n / [llength $rows]}]
  set pitch [expr {2 * [dict get $crossing width]}]
  set x0 [dict get $crossing [expr {$side eq "W" ? "x_west" : "x_east"}]]
  return [list [expr {$x0 - 4 * $pitch + ($column % 8) * $pitch + ($column / 8) * 9 * $pitch}] $row]
}

proc crossing_buffer {side input output} {
  global crossing
  set block [ord::get_db_block]
  set n [dict get $crossing serial]
  dict incr crossing serial
  set inst [odb::dbInst_create $block [dict get $crossing master] crossing_${side}_$n]
  lassign [crossing_slot $side] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $inst
}

proc crossing_net {side} {
  global crossing
  set block [ord::get_db_block]
  set n [dict get $crossing serial]
  while {[$block findNet crossing_${side}_${n}_net] ne "NULL"} {
    incr n
  }
  return [odb::dbNet_create $block crossing_${side}_${n}_net]
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# The clock and its gated branches are left to the tree builder: from the
# clock port through buffers, inverters and clock gates. Before the tree is
# built their nets are typed as signals.
proc crossing_clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "clk"} {
      lappend queue [$bterm getNet]
    }
  }
  if {![llength $queue]} {
    error "no clock port clk"
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK" ||
          [regexp {^(BUF|INV|CKINV|HB)} $master] ||
          $master eq [dict get $::crossing master_name]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Buffers at the transpose partition's output pins
# ----------------------------------------------------------------------------
# The transpose partition's SRAM columns stand along its east and west
# edges, so its output buffers sit behind them, 17.2 um from their pins on
# average (the lane's 2.3 um; run t6). Where such a pin also drives a long
# top net, the partition's BUFx2 drives one distributed wire on both sides
# of the edge, which its timing view, one lumped arc to the pin, does not
# hold: on t6, wr_idle (22 um inside, 67 um outside) reached its first top
# buffer 10 ps later at FF in flat timing than through the view, and the
# far end saw 130 ps of slew against the view's 90. Each output whose top
# net reaches a load farther than xpose_pin_reach from the pin gets a
# buffer just outside the partition's edge, so that the view's arc ends at
# a short net. Idempotent, like the cut below: a pin that drives only its
# pin buffer is left.
# The buffer is of the fast flavour, since it adds a stage to the top's
# tightest path (wr_idle to the configuration's clock gates, 9.6 ps of
# flat setup slack at SS on t6), where it also takes load off the
# partition's BUFx2.
set ::xpose_pin_reach 40.0
set ::xpose_pin_offset 2.0
set ::xpose_pin_buffer BUFx4f_ASAP7_75t_SL

proc buffer_xpose_pins {} {
  set buffer_name $::xpose_pin_buffer
  set xpose_pin_reach $::xpose_pin_reach
  set xpose_pin_offset $::xpose_pin_offset
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set xpose [$block findInst u_xpose]
  set box   [$xpose getBBox]
  set master [$db findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "pin buffer $buffer_name not found"
  }
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^xpose_pin_([0-9]+)$} [$inst getName] -> n]} {
      set serial [expr {max($serial, $n + 1)}]
    }
  }
  set reach  [expr {round($xpose_pin_reach * $dbu)}]
  set offset [expr {round($xpose_pin_offset * $dbu)}]
  set added 0
  foreach iterm [$xpose getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set loads {}
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm || ![$other isInputSignal]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {!$found} {
        lassign [[$other getInst] getLocation] x y
      }
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
      lappend loads [list $other iterm]
    }
    foreach bterm [$net getBTerms] {
      set bbox [$bterm getBBox]
      set far [expr {max($far, abs([$bbox xMin] - $px) + abs([$bbox yMin] - $py))}]
      lappend loads [list $bterm bterm]
    }
    if {[llength $loads] == 1 && [lindex $loads 0 1] eq "iterm" &&
        [regexp {^xpose_pin_[0-9]+$} [[[lindex $loads 0 0] getInst] getName]]} {
      continue
    }
    if {$far <= $reach} {
      continue
    }
    # Just outside the nearest edge, at the pin's height or abscissa
    set edges [list \
      W [expr {$px - [$box xMin]}] E [expr {[$box xMax] - $px}] \
      S [expr {$py - [$box yMin]}] N [expr {[$box yMax] - $py}]]
    set edge W
    set nearest inf
    foreach {name distance} $edges {
      if {$distance < $nearest} {
        set edge $name
        set nearest $distance
      }
    }
    switch -- $edge {
      W { set x [expr {[$box xMin] - $offset - [$master getWidth]}]; set y $py }
      E { set x [expr {[$box xMax] + $offset}]; set y $py }
      S { set x $px; set y [expr {[$box yMin] - $offset - [$master getHeight]}] }
      N { set x $px; set y [expr {[$box yMax] + $offset}] }
    }
    set inst [odb::dbInst_create $block $master xpose_pin_$serial]
    set far_net [odb::dbNet_create $block xpose_pin_${serial}_net]
    incr serial
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach load $loads {
      crossing_move $load $far_net
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $net
      } elseif {[$pin isOutputSignal]} {
        $pin connect $far_net
      }
    }
    incr added
  }
  puts "transpose partition output pins buffered: $added"
  return $added
}

# ----------------------------------------------------------------------------
# Cut every crossing net; returns the number of buffers added
# ----------------------------------------------------------------------------
proc cut_crossings {buffer_name halo} {
  global crossing
  set pin_buffers [buffer_xpose_pins]
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set xpose [$block findInst u_xpose]
  set box   [$xpose getBBox]
  set master [$db findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "crossing buffer $buffer_name not found"
  }
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] - round($halo * $dbu)} {
      lappend rows [$row_box yMin]
    }
  }
  set rows [lsort -integer -unique $rows]
  if {[llength $rows] < 2} {
    error "the south channel has [llength $rows] rows for the crossing buffers"
  }
  # Buffer names continue after those of an earlier cut.
  set serial 0
  foreach inst [$block getInsts] {
    if {[regexp {^crossing_[WE]_([0-9]+)$} [$inst getName] -> n]} {
      set serial [expr {max($serial, $n + 1)}]
    }
  }
  set crossing [dict create xpose $xpose x_west [$box xMin] x_east [$box xMax] \
    reach [expr {round(1.0 * $dbu)}] rows $rows master $master width [$master getWidth] \
    count_W $serial count_E $serial serial $serial master_name $buffer_name]
  set clock_nets [crossing_clock_nets]
  puts "clock nets left to the tree builder: [dict size $clock_nets]"

  set nets 0
  set added 0
  set undriven {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] ||
        [dict exists $clock_nets [$net getName]]} {
      continue
    }
    set pins [crossing_pins $net]
    set sides {}
    set driver_side ""
    foreach pin $pins {
      lappend sides [lindex $pin 2]
      if {[lindex $pin 3]} {
        set driver_side [lindex $pin 2]
      }
    }
    if {[lsearch $sides W] < 0 || [lsearch $sides E] < 0} {
      continue
    }
    if {$driver_side eq ""} {
      lappend undriven [$net getName]
      continue
    }
    incr nets
    if {$driver_side eq "M"} {
      # A driver under the partition reaches each side by that side's buffer.
      foreach side {W E} {
        set far [crossing_net $side]
        foreach pin $pins {
          if {[lindex $pin 2] eq $side} {
            crossing_move $pin $far
          }
        }
        crossing_buffer $side $net $far
        incr added
      }
    } else {
      set far_side [expr {$driver_side eq "W" ? "E" : "W"}]
      set middle [crossing_net $driver_side]
      set far    [crossing_net $far_side]
      foreach pin $pins {
        switch -- [lindex $pin 2] \
          M { crossing_move $pin $middle } \
          $far_side { crossing_move $pin $far }
      }
      crossing_buffer $driver_side $net $middle
      crossing_buffer $far_side $middle $far
      incr added 2
    }
  }
  if {[llength $undriven]} {
    error "crossing nets without a driver: [lrange $undriven 0 9]"
  }
  puts "crossing nets cut: $nets, corner buffers added: $added"
  return [expr {$added + $pin_buffers}]
}
