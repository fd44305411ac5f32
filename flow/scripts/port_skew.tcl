# ============================================================================
# port_skew.tcl : port registers brought to the mean clock arrival
# ============================================================================
# Sourced by route_repair.tcl where the level sets eco_port_skew, after the
# clock leaves and the partitions' taps.
#
# Sign-off holds every register on a port path within 50 ps of the mean
# register arrival, since the port budgets count from that mean. The tree
# builder balances all sinks of a branch alike, and the top's port
# registers sit on the branches' edges: the lane queues' counters and read
# pointers in the east channel came 47 ps early at global route (route-8),
# and registers behind clock leaves with repeaters, or behind the lane
# queues' gates, 54 to 86 ps late (u_queue_input.head_valid).
#
# A late port register is moved up its branch, onto the input net of the
# clock buffer that drives it, one buffer at a time while that brings it
# nearer the mean, and never above a clock gate. Where that net is full, it
# gets a buffer of its own from there. The early ones of one net get a
# chain of delay buffers of their own. The new wires' loads are counted and
# the registers timed again, and the step reports its estimate of every
# port register once done. Hold and setup repair follow.
#
# A register whose clock path an earlier step of this round changed (a new
# leaf chain, a partition tap, a gate delay) is left for the next round:
# the new nets have no wires yet, and in rel-4 registers measured on such a
# chain came 49 ps early, were delayed by two buffers, and the round's
# hold repair then missed 10.3 ps at FF. The moved registers are marked
# (property port_skew_placed), so that the clock-leaf step of a later round
# does not chain them again. A move's estimate counts the new clock wire at
# port_skew_wire_ps for each um beyond the measured pin.

# Times in ps at SS. A net takes at most four moved registers (or four
# buffers of their own), and none once it has 24 pins, so that its driver's
# load barely changes: on route-8,
# 123 registers of the output beat's gated branch, 37 ps late, would have
# gone onto that branch's root net.
set port_skew_limit  40.0
set port_skew_step   21.0
set port_skew_fanout 24
set port_skew_moves  4
set port_skew_taken  [dict create]

# A register moves only onto a net whose driver lies within this reach
# (DBU), so that its new clock wire stays short.
set port_skew_reach  [expr {80 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set port_skew_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A register whose new driver lies farther than this (DBU) gets a buffer of
# its own beside it, fed from that net, whose delay (about one step) counts
# in the choice. Hung directly on a clock-leaf repeater 74 um away, trial
# rel-2b's lane_res_ready[3] signed off at 66.7 ps of clock slew at TT
# (limit 60 ps), a corner that the flow does not time; lane_res_ready[0],
# 43 um from its new driver, stayed within the limit. At 30 um the buffer
# also went to lane_res_ready[0], whose delay left it 62.3 ps late at SS
# against the port-register limit of 50 ps (runs/release.rst 7).
set port_skew_near   [expr {60 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set port_skew_tapped 0
set port_skew_wire_ps 0.35
set port_skew_skipped 0

# Nets that the earlier steps of this round made or changed, against the
# stage's snapshot nets_before (taken before the clock steps). The set is
# taken once, here, so that this step's own moves do not count: in run t5
# the first register moved onto clk_regs made every register below it look
# changed, and 13 were left.
set port_skew_changed [dict create]
foreach net [[ord::get_db_block] getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [lsort $pins]} {
    dict set port_skew_changed $name 1
  }
}

# Is any net on the clock path of this pin among them?
proc port_skew_path_changed {clock_pin} {
  global port_skew_changed
  set net [$clock_pin getNet]
  for {set level 0} {$level < 24 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {[dict exists $port_skew_changed [$net getName]]} {
      return 1
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set input [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } else {
      return 0
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc port_skew_mark {inst} {
  if {[odb::dbIntProperty_find $inst port_skew_placed] eq "NULL"} {
    odb::dbIntProperty_create $inst port_skew_placed 1
  }
}

proc port_skew_latency {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

proc port_skew_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Registers on port paths, as the clock report counts them. The scan
# enable is left out: in the functional mode it is a constant.
set port_skew_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend port_skew_inputs $port
  }
}
# Clock gates on port paths are no sinks of the tree and are left out.
set port_skew_cells [dict create]
foreach cell [concat \
    [get_fanout -from $port_skew_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
    dict set port_skew_cells [$inst getName] $inst
  }
}

lassign [::clock_arrival::measure clk] name pins means
set port_skew_mean [sta::time_sta_ui [dict get $means slow]]

set block [ord::get_db_block]
set port_skew_report [open $reports/${round}_port_skew.txt w]
puts $port_skew_report [format "%-72s %9s %9s %s" register before_ps after_ps change]

# ----------------------------------------------------------------------------
# Late subtrees: fewer of the tree builder's delay buffers above them
# ----------------------------------------------------------------------------
# The tree builder balances a branch by a chain of delay buffers
# (delaybuf_*) above its root. Where a port register below such a chain is
# late, the chain is shortened: the loads of its last net go onto the net
# that k buffers higher feeds, and those k buffers are removed, k the one
# that brings the latest and earliest port registers below it nearest the
# mean, with none earlier than the limit. The buffers stand together, so
# the new wire is short and the estimate from the measured arrivals holds.
# In rel-10 the branch clk_regs carried every port register of its four
# leaves 41 to 45 ps late, with delayed registers at +9 to +12 ps, and a
# rule that waited for all of them to be late left the branch as it was. In run t5 the branch clk_regs
# of the south channel (23 registers, 14 on port paths: lane queue 2's
# counters and read pointers, lane 0's read pointers, lane_res_ready[2],
# u_reset.stage1_n) came 41 to 48 ps after the mean behind five delay
# buffers, and moving its registers one by one onto the root nets made the
# rest later still (53.7 ps once routed).
proc port_skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register clock pins below a net, through buffers, inverters and gates;
# "block" where a macro's or partition's clock pin is among them
proc port_skew_sinks {net depth} {
  set sinks {}
  if {$depth > 16} {
    return block
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return block
    }
    set name [$master getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      lappend sinks $iterm
      continue
    }
    if {$out ne "NULL"} {
      set below [port_skew_sinks $out [expr {$depth + 1}]]
      if {$below eq "block"} {
        return block
      }
      set sinks [concat $sinks $below]
    }
  }
  return $sinks
}

set port_skew_bypassed 0
set port_skew_below_bypass [dict create]
set port_skew_chains [dict create]
dict for {name inst} $port_skew_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  for {set level 0} {$level < 12 && $net ne "NULL"} {incr level} {
    set driver [port_skew_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      dict set port_skew_chains [$driver getName] 1
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
foreach bottom_name [dict keys $port_skew_chains] {
  set bottom [$block findInst $bottom_name]
  set bottom_net [[$bottom findITerm Y] getNet]
  if {[port_skew_path_changed [$bottom findITerm A]]} {
    continue
  }
  set sinks [port_skew_sinks $bottom_net 0]
  if {$sinks eq "block" || [llength $sinks] == 0} {
    continue
  }
  # The earliest and latest port registers below the chain
  set low ""
  set high ""
  set ports 0
  foreach iterm $sinks {
    if {![dict exists $port_skew_cells [[$iterm getInst] getName]]} {
      continue
    }
    set latency [port_skew_latency [port_skew_sta_pin $iterm]]
    if {$latency eq ""} {
      continue
    }
    set offset [expr {$latency - $port_skew_mean}]
    set low  [expr {$low  eq "" ? $offset : min($low, $offset)}]
    set high [expr {$high eq "" ? $offset : max($high, $offset)}]
    incr ports
  }
  if {$ports == 0 || $high <= $port_skew_limit} {
    continue
  }
  # Arrival where the loads are now, and at the input of each buffer above
  set loads {}
  foreach iterm [$bottom_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set here [port_skew_latency [port_skew_sta_pin [lindex $loads 0]]]
  set chain {}
  set best_k 0
  set best_gain 0.0
  set best_spread [expr {max(abs($high), abs($low))}]
  set inst $bottom
  while {$inst ne "" && [string match delaybuf_* [$inst getName]] && [llength $chain] < 8} {
    lappend chain $inst
    set input [$inst findITerm A]
    set upper [port_skew_latency [port_skew_sta_pin $input]]
    if {$upper eq "" || $here eq ""} {
      break
    }
    set gain [expr {$here - $upper}]
    if {$low - $gain < -$port_skew_limit} {
      break
    }
    set spread [expr {max(abs($high - $gain), abs($low - $gain))}]
    if {$spread < $best_spread} {
      set best_k [llength $chain]
      set best_gain $gain
      set best_spread $spread
      set target [$input getNet]
    }
    set input_net [$input getNet]
    if {[llength [$input_net getITerms]] != 2} {
      break
    }
    set inst [port_skew_driver $input_net]
  }
  if {$best_k == 0} {
    continue
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $target
  }
  foreach inst [lrange $chain 0 [expr {$best_k - 1}]] {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  incr port_skew_bypassed $best_k
  foreach iterm $sinks {
    dict set port_skew_below_bypass [[$iterm getInst] getName] 1
  }
  puts $port_skew_report [format "%-72s %+9.1f %+9.1f %d delay buffers removed above %d registers (%d on ports, from %+.1f)" \
    "below $bottom_name" $high [expr {$high - $best_gain}] $best_k [llength $sinks] $ports $low]
}

# The registers below a shortened chain wait for the next round, which
# times them on routed wires; the others are timed again with the change.
sta::find_timing

# ----------------------------------------------------------------------------
# Late registers: up the branch
# ----------------------------------------------------------------------------
# A move adds a clock wire to the net above, which the extracted parasitics
# lack, and that load makes every register below the net's driver later.
# Each move therefore puts the new wire's capacitance (the distance to the
# net's nearest pin, on the clock layer) on its net by set_load, and the
# registers are timed and moved again, up to three passes. In rel-10, eight
# moves made the registers left on clk_regs' leaves 7 ps later than the
# step had measured, and sign-off read 52.0 ps against its 45.1.
#
# A net that holds its most moves, or too many pins, takes no more
# registers directly. A register that would go there gets a buffer of its
# own, shared by up to port_skew_moves registers of one net, which costs
# the net one pin.
set port_skew_moved 0
set port_skew_early [dict create]
set port_skew_done [dict create]
set port_skew_loads [dict create]
set port_skew_shared [dict create]
set port_skew_cap_um [sta::capacitance_sta_ui [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e-6}]]
set port_skew_blocked [dict create]

proc port_skew_add_wire {net pin_x pin_y} {
  global port_skew_loads port_skew_cap_um block
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    return
  }
  set name [$net getName]
  set added [expr {$nearest / double([$block getDbUnitsPerMicron]) * $port_skew_cap_um}]
  if {[dict exists $port_skew_loads $name]} {
    set added [expr {$added + [dict get $port_skew_loads $name]}]
  }
  dict set port_skew_loads $name $added
  set sta_net [get_nets -quiet $name]
  if {[llength $sta_net] == 1} {
    set_load $added $sta_net
  } else {
    puts "port_skew: no timing net $name, the load of its new wire is not counted"
  }
}

proc port_skew_tap {from pin_x pin_y} {
  global block port_skew_master round port_skew_tapped
  set tap [odb::dbInst_create $block $port_skew_master "port_skew_${round}_tap_$port_skew_tapped"]
  set tap_net [odb::dbNet_create $block "port_skew_${round}_tap_${port_skew_tapped}_net"]
  $tap_net setSigType CLOCK
  port_skew_add_wire $from $pin_x $pin_y
  [$tap findITerm A] connect $from
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $pin_x $pin_y
  $tap setPlacementStatus PLACED
  incr port_skew_tapped
  return $tap_net
}

for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    sta::find_timing
    lassign [::clock_arrival::measure clk] name pins means
    set port_skew_mean [sta::time_sta_ui [dict get $means slow]]
  }
  set pass_moves 0
  dict for {name inst} $port_skew_cells {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ||
        [dict exists $port_skew_done $name] || [dict exists $port_skew_below_bypass $name]} {
      continue
    }
    set latency [port_skew_latency [port_skew_sta_pin $clock_pin]]
    if {$latency eq ""} {
      continue
    }
    set offset [expr {$latency - $port_skew_mean}]
    if {abs($offset) > $port_skew_limit && [port_skew_path_changed $clock_pin]} {
      if {$pass == 1} {
        puts $port_skew_report [format "%-72s %+9.1f %9s clock path changed in this round, left for the next" $name $offset ""]
        incr port_skew_skipped
      }
      dict set port_skew_done $name 1
      continue
    }
    if {$offset < -$port_skew_limit} {
      if {$pass == 1} {
        dict lappend port_skew_early [[$clock_pin getNet] getName] [list $clock_pin $offset]
      }
      dict set port_skew_done $name 1
      continue
    }
    if {$offset <= $port_skew_limit} {
      continue
    }

    set best_net ""
    set best_tap 0
    set best $offset
    set net [$clock_pin getNet]
    set start_net [$net getName]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    for {set step 0} {$step < 3} {incr step} {
      set driver [port_skew_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input [$driver findITerm A]
      set net [$input getNet]
      set upper_driver [port_skew_driver $net]
      if {$upper_driver eq ""} {
        break
      }
      lassign [$upper_driver getLocation] driver_x driver_y
      if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $port_skew_reach} {
        break
      }
      set upper [port_skew_latency [port_skew_sta_pin $input]]
      if {$upper eq ""} {
        break
      }
      set far [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $port_skew_near}]
      set full [expr {[llength [$net getITerms]] > $port_skew_fanout ||
                      ([dict exists $port_skew_taken [$net getName]] &&
                       [dict get $port_skew_taken [$net getName]] >= $port_skew_moves)}]
      set shared "[$net getName] $start_net"
      if {$full && ![dict exists $port_skew_shared $shared]} {
        set full_taps 0
        dict for {key entry} $port_skew_shared {
          if {[lindex $key 0] eq [$net getName]} {
            incr full_taps
          }
        }
        if {$full_taps >= $port_skew_moves} {
          dict set port_skew_blocked $name [$net getName]
          continue
        }
      }
      # The new wire: from the upper driver to the register (or its buffer),
      # beyond the pin where the arrival was measured
      lassign [$input getAvgXY] found input_x input_y
      set extra_um [expr {max(0.0, (abs($driver_x - $pin_x) + abs($driver_y - $pin_y) -
                                    abs($driver_x - $input_x) - abs($driver_y - $input_y)) /
                                   double([$block getDbUnitsPerMicron]))}]
      set upper [expr {$upper + $extra_um * $port_skew_wire_ps}]
      set tap [expr {$far || $full}]
      if {$tap} {
        set upper [expr {$upper + $port_skew_step}]
      }
      if {abs($upper - $port_skew_mean) < abs($best)} {
        set best [expr {$upper - $port_skew_mean}]
        set best_net $net
        set best_tap $tap
      }
    }

    if {$best_net eq ""} {
      continue
    }
    set shared "[$best_net getName] $start_net"
    if {$best_tap} {
      # A buffer of its own beside the register, fed from the upper net,
      # which the other registers of the same leaf may share
      if {[dict exists $port_skew_shared $shared] &&
          [lindex [dict get $port_skew_shared $shared] 1] < $port_skew_moves} {
        lassign [dict get $port_skew_shared $shared] tap_net count
        dict set port_skew_shared $shared [list $tap_net [expr {$count + 1}]]
      } else {
        set tap_net [port_skew_tap $best_net $pin_x $pin_y]
        dict set port_skew_shared $shared [list $tap_net 1]
        dict incr port_skew_taken [$best_net getName]
      }
      $clock_pin disconnect
      $clock_pin connect $tap_net
      set how "through a buffer of its own"
    } else {
      port_skew_add_wire $best_net $pin_x $pin_y
      $clock_pin disconnect
      $clock_pin connect $best_net
      dict incr port_skew_taken [$best_net getName]
      set how ""
    }
    port_skew_mark $inst
    dict set port_skew_done $name 1
    dict unset port_skew_blocked $name
    incr port_skew_moved
    incr pass_moves
    puts $port_skew_report [format "%-72s %+9.1f %+9.1f up to %s %s(pass %d)" $name $offset $best [$best_net getName] \
      [expr {$how eq "" ? "" : "$how "}] $pass]
  }
  if {!$pass_moves} {
    break
  }
}

# ----------------------------------------------------------------------------
# Early registers: a delay chain for each net
# ----------------------------------------------------------------------------
set port_skew_added 0
dict for {net_name entries} $port_skew_early {
  set net [$block findNet $net_name]
  set total 0.0
  set x 0
  set y 0
  foreach entry $entries {
    lassign $entry clock_pin offset
    set total [expr {$total + $offset}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $entries]
  set average [expr {$total / $count}]
  set chain [expr {int(round(-$average / $port_skew_step))}]
  if {$chain <= 0} {
    continue
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set source $net
  for {set n 0} {$n < $chain} {incr n} {
    set delay [odb::dbInst_create $block $port_skew_master "port_skew_${round}_${port_skew_added}"]
    set next [odb::dbNet_create $block "port_skew_${round}_${port_skew_added}_net"]
    $next setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm Y] connect $next
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set source $next
    incr port_skew_added
  }
  foreach entry $entries {
    lassign $entry clock_pin offset
    $clock_pin disconnect
    $clock_pin connect $source
    port_skew_mark [$clock_pin getInst]
    set name [[$clock_pin getInst] getName]
    puts $port_skew_report [format "%-72s %+9.1f %+9.1f %d delay buffers" $name $offset \
      [expr {$offset + $chain * $port_skew_step}] $chain]
  }
}

# ----------------------------------------------------------------------------
# Estimate after the step
# ----------------------------------------------------------------------------
# Every port register is timed again with the new wires' loads. Registers
# still over the limit are listed, and sign-off judges them.
sta::find_timing
lassign [::clock_arrival::measure clk] name pins means
set port_skew_mean [sta::time_sta_ui [dict get $means slow]]
set port_skew_worst 0.0
set port_skew_worst_name none
set port_skew_over 0
dict for {name inst} $port_skew_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set latency [port_skew_latency [port_skew_sta_pin $clock_pin]]
  if {$latency eq ""} {
    continue
  }
  set offset [expr {$latency - $port_skew_mean}]
  if {abs($offset) > abs($port_skew_worst)} {
    set port_skew_worst $offset
    set port_skew_worst_name $name
  }
  if {abs($offset) > $port_skew_limit} {
    if {[dict exists $port_skew_below_bypass $name]} {
      set reason "below a shortened chain"
    } elseif {[dict exists $port_skew_blocked $name]} {
      set reason "no room on [dict get $port_skew_blocked $name]"
    } elseif {[dict exists $port_skew_done $name]} {
      set reason "clock path changed in this round"
    } else {
      set reason "no buffer above"
    }
    puts $port_skew_report [format "%-72s %+9.1f %9s over the limit after the step, %s" $name $offset "" $reason]
    incr port_skew_over
  }
}

puts $port_skew_report [format "%-72s %9.1f %9s moved %d (%d buffers of their own), delay buffers %d, left %d, chain buffers removed %d, worst after %+.1f (%s), over %d" mean $port_skew_mean "" \
  $port_skew_moved $port_skew_tapped $port_skew_added $port_skew_skipped $port_skew_bypassed $port_skew_worst $port_skew_worst_name $port_skew_over]
close $port_skew_report
puts [exec cat $reports/${round}_port_skew.txt]
