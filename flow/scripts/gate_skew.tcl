# ============================================================================
# gate_skew.tcl : useful skew for clock-gate enables on the routed database
# ============================================================================
# Sourced by route_repair.tcl where the level sets eco_gate_skew.
#
# The tree builder puts each clock gate near the top of its branch and
# balances the registers below it, so a gate's clock pin comes a branch's
# depth before the registers that launch its enable. In the top that depth
# is 160 to 220 ps at SS (place of run route-6: the gates of the input queue
# at 297 ps, their registers at 457 to 527 ps), and an enable that crosses
# the transpose partition twice (wr_idle into the configuration barrier)
# missed setup by 64 ps at global route, where repair could not help.
#
# Each gate whose enable misses setup at SS, with the margin below, gets a
# chain of delay buffers ahead of its clock pin. The chain also delays the
# gate's registers, so it is no longer than the setup slack of the paths
# that those registers launch allows, less the margin. Hold repair follows.

# Times in ps, the SDC's unit, as get_property gives slack
set gate_skew_margin 10.0
set gate_skew_step   21.0
set gate_skew_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Registers below a clock net: through clock buffers, inverters and gates
proc gate_skew_registers {net} {
  set registers {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set pin [$mterm getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {([string match BUF* $master] || [string match INV* $master]) && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {$pin eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Worst setup slack of the paths that a register launches
proc gate_skew_launch_slack {inst} {
  set worst 1e6
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Port registers behind a gate are also held to the port-skew limit: in
# route-10's repair stage eight buffers ahead of the input queue's second
# gate put its 241 port registers 103 to 127 ps after the mean (limit
# 50 ps). A chain is no longer than the earliest-to-limit port register
# behind the gate allows, at gate_skew_port_limit above the mean at SS.
set gate_skew_port_limit 40.0
set gate_skew_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend gate_skew_inputs $port
  }
}
set gate_skew_ports [dict create]
foreach cell [concat \
    [get_fanout -from $gate_skew_inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL"} {
    dict set gate_skew_ports [$inst getName] 1
  }
}
lassign [::clock_arrival::measure clk] gate_skew_clock gate_skew_pins gate_skew_means
set gate_skew_mean [sta::time_sta_ui [dict get $gate_skew_means slow]]
proc gate_skew_latency {inst} {
  set pin [get_pins "[$inst getName]/CLK"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

set gate_skew_added 0
set gate_skew_report [open $reports/${round}_gate_skew.txt w]
puts $gate_skew_report [format "%-44s %9s %9s %9s %7s" gate enable_ps launch_ps registers buffers]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set enable [get_property [get_pins $name/ENA] slack_max]
  # Only a missing enable gets a chain: the chain also delays the gate's
  # registers, and the repair times their hold without the chain's wires
  # (route-11's second round gave u_held_gate, at +9.1 ps, one buffer, and
  # a scan path into its registers missed hold by 10.6 ps at FF once routed).
  if {$enable >= 0.0} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set clock_pin [$inst findITerm CLK]
  if {$gated eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set registers [gate_skew_registers $gated]
  set launch 1e6
  foreach register $registers {
    set launch [expr {min($launch, [gate_skew_launch_slack $register])}]
  }
  set wanted  [expr {$gate_skew_margin - $enable}]
  set allowed [expr {$launch - $gate_skew_margin}]
  foreach register $registers {
    if {[dict exists $gate_skew_ports [$register getName]]} {
      set latency [gate_skew_latency $register]
      if {$latency ne ""} {
        set allowed [expr {min($allowed, $gate_skew_port_limit - ($latency - $gate_skew_mean))}]
      }
    }
  }
  set count [expr {min(int(ceil($wanted / $gate_skew_step)), int(floor($allowed / $gate_skew_step)))}]
  puts $gate_skew_report [format "%-44s %9.1f %9.1f %9d %7d" $name \
    $enable $launch [llength $registers] [expr {max($count, 0)}]]
  if {$count <= 0} {
    continue
  }
  # At most eight buffers (about 170 ps at SS): what a chain that long
  # cannot cover is left to setup repair and written to the report.
  if {$count > 8} {
    puts "gate_skew: WARNING $name would take $count delay buffers, given 8"
    puts $gate_skew_report [format "%-44s capped at 8 delay buffers" $name]
    set count 8
  }
  # The chain sits beside the gate, between its clock pin and its driver.
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  for {set n 0} {$n < $count} {incr n} {
    set delay [odb::dbInst_create [ord::get_db_block] $gate_skew_master "${name}_skew_${round}_$n"]
    set next [odb::dbNet_create [ord::get_db_block] "${name}_skew_${round}_${n}_net"]
    $next setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $next
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $next
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr gate_skew_added $count
}
puts $gate_skew_report [format "%-44s %9s %9s %9s %7d" all "" "" "" $gate_skew_added]
close $gate_skew_report
puts [exec cat $reports/${round}_gate_skew.txt]
