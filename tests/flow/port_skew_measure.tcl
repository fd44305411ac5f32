# ============================================================================
# port_skew_measure.tcl : port registers timed after the replayed step
# ============================================================================

if {![info exists port_skew_cells] || ![info exists port_skew_limit]} {
  puts "REPLAY FAIL the step did not run"
  exit 1
}
sta::find_timing
lassign [::clock_arrival::measure clk] name pins means
set mean [sta::time_sta_ui [dict get $means slow]]
set worst 0.0
set worst_name none
set over 0
set timed 0
dict for {name inst} $port_skew_cells {
  set pin [get_pins "[$inst getName]/CLK"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    continue
  }
  incr timed
  set offset [expr {[sta::time_sta_ui [dict get $found clk slow]] - $mean}]
  if {abs($offset) > abs($worst)} {
    set worst $offset
    set worst_name $name
  }
  if {abs($offset) > $port_skew_limit} {
    puts [format "REPLAY OVER %-70s %+7.1f ps" $name $offset]
    incr over
  }
}
if {$timed == 0} {
  puts "REPLAY FAIL no port register timed"
  exit 1
}
puts [format "REPLAY %s %d port registers, mean %.1f ps, worst %+.1f ps (%s), %d over %.0f ps" \
  [expr {$over ? "FAIL" : "PASS"}] $timed $mean $worst $worst_name $over $port_skew_limit]
