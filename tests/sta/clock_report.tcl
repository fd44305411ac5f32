# ============================================================================
# clock_report.tcl : clock insertion, skew and slew at one corner
# ============================================================================

set level    $::env(CLOCK_LEVEL)
set corner   $::env(CLOCK_CORNER)
set built    $::env(CLOCK_BUILT)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------
# The level's settings name its macros' views by corner.
source $::env(PROJECT_DIR)/flow/$level/settings.tcl
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

# Extracted parasitics where the level has them, else the placement estimate
# with clock wires on M5, as in the flow.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/$level.func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
# Clock pins of macros and hardened blocks are not sinks of this level's own
# tree and are left out, as in the port budgets.
set period [get_property [get_clocks clk] period]
set latency [dict create]
set owner [dict create]
set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict exists $found clk]} {
  dict for {pin corners} [dict get $found clk] {
    dict for {name time} $corners {
      dict set latency [get_full_name $pin] [sta::time_sta_ui $time]
      dict set owner [get_full_name $pin] [get_full_name [$pin instance]]
    }
  }
}
if {[dict size $latency] == 0} {
  puts "CLOCK $corner FAIL clk reaches no register clock pin"
  exit 1
}

set values [dict values $latency]
set low  [tcl::mathfunc::min {*}$values]
set high [tcl::mathfunc::max {*}$values]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers reached from an input port or reaching an output port
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
set port_registers [dict create]
foreach cell $port_cells {
  dict set port_registers [get_full_name $cell] 1
}

set port_offset 0.0
set port_worst ""
set port_count 0
dict for {pin time} $latency {
  if {![dict exists $port_registers [dict get $owner $pin]]} {
    continue
  }
  incr port_count
  set offset [expr {abs($time - $mean)}]
  if {$offset >= $port_offset} {
    set port_offset $offset
    set port_worst $pin
  }
}

# Before the tree the clock pins' arrivals are those of one unbuffered net,
# which the ideal clock replaces in every path, so they are not reported.
if {!$built} {
  puts "CLOCK $corner clocks ideal, no tree in $::env(CLOCK_DB)"
  puts [format "CLOCK %s %-22s %8d" $corner register_clock_pins [dict size $latency]]
  puts [format "CLOCK %s %-22s %8d" $corner port_register_pins  $port_count]
  puts "CLOCK $corner FAIL no clock tree, insertion, skew and slew not measured"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Macros' clock pins count here. Spare flops have their clock pin tied off
# and are skipped, because no clock reaches them.
set slew_worst 0.0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
puts "CLOCK $corner clocks propagated, parasitics $parasitics"
puts [format "CLOCK %s %-22s %8d"    $corner register_clock_pins [dict size $latency]]
puts [format "CLOCK %s %-22s %8d"    $corner port_register_pins  $port_count]
puts [format "CLOCK %s %-22s %8.1f ps" $corner insertion_min  $low]
puts [format "CLOCK %s %-22s %8.1f ps" $corner insertion_mean $mean]
puts [format "CLOCK %s %-22s %8.1f ps" $corner insertion_max  $high]
puts [format "CLOCK %s %-22s %8.1f ps" $corner skew [expr {$high - $low}]]
puts [format "CLOCK %s %-22s %8.1f ps  %s" $corner port_offset $port_offset $port_worst]
puts [format "CLOCK %s %-22s %8.1f ps  %s" $corner clock_pin_slew $slew_worst $slew_pin]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# A port register may lie 5% of the period or 30 ps from the mean arrival,
# whichever is wider. The clock-pin slew is held at the typical corner.
set port_limit [expr {max(0.05 * $period, 30.0)}]
if {[info exists ::env(CLOCK_PORT_LIMIT)]} {
  set port_limit $::env(CLOCK_PORT_LIMIT)
}
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]

set failures {}
if {$port_offset > $port_limit} {
  lappend failures [format "port register %.1f ps from the mean, limit %.1f ps" $port_offset $port_limit]
}
if {$corner eq "TT" && $slew_worst > $slew_limit} {
  lappend failures [format "clock pin slew %.1f ps, limit %.1f ps" $slew_worst $slew_limit]
}

if {[llength $failures] > 0} {
  puts "CLOCK $corner FAIL [join $failures {, }]"
  exit 1
}
puts "CLOCK $corner PASS"
