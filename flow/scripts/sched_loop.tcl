# ============================================================================
# sched_loop.tcl : worst path of the scheduler's one-cycle loop
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage
estimate_parasitics -placement

# Registers of the scheduler
set sched_registers {}
foreach pin [get_pins -hierarchical u_sched.*/CLK] {
  lappend sched_registers [get_cells -of_objects $pin]
}
if {[llength $sched_registers] == 0} {
  error "no scheduler registers found"
}
puts "scheduler registers: [llength $sched_registers]"

report_checks -path_delay max -from $sched_registers -to $sched_registers -format full -digits 1

# The ECO revision needs room in this loop, so the base revision keeps a
# minimum slack here.
set path [lindex [find_timing_paths -path_delay max -from $sched_registers -to $sched_registers] 0]
set slack [expr {[get_property $path slack]}]
set minimum [expr {[info exists ::env(LOOP_MIN_SLACK)] ? $::env(LOOP_MIN_SLACK) : 100.0}]
puts [format "scheduler loop slack %.1f ps (minimum %.1f ps)" $slack $minimum]
if {$slack < $minimum} {
  error "the scheduler loop keeps less slack than the ECO needs"
}
