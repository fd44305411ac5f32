# ============================================================================
# timing.tcl : routed slack of a database at one corner
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set kit  [dict get $kit_corners $corners]
set name $::env(TIMING_NAME)
set out  $::env(ECO_WORK)

read_db $::env(TIMING_DB)
source $platform/setRC.tcl

# ASAP7 has one set of extraction rules, so the corners differ in their cells.
# Extraction alone does not annotate the timer: the SPEF is written and read
# back. Without that, this report timed rel-2's partition with wires of no
# resistance or capacitance and gave hold -11.4 ps at FF (clock arrivals of
# 100 ps at the write registers where the routed partition has 173 to
# 183 ps), against +7.3 ps in sign-off; with the SPEF read back it gave
# +12.7 ps on the same database (runs/eco.rst).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/timing_${name}_$kit.spef
read_spef $out/timing_${name}_$kit.spef
constrain_built_tree

# Functional mode only: the scan inputs of the flops are timed by the shift
# mode at sign-off.
set_case_analysis 0 [get_ports scan_en]
set_false_path -to [get_pins -quiet */SI]

# ----------------------------------------------------------------------------
# Summary, in ps
# ----------------------------------------------------------------------------
set scene [sta::find_scene $corners]
set summary [open $out/timing_${name}_$kit.txt w]
foreach {side label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
  puts $summary [format "%-8s %-8s %-12s %8.1f ps" $name $kit ${label}_wns $worst]
  puts $summary [format "%-8s %-8s %-12s %8.1f ps" $name $kit ${label}_tns $total]
}

# The scheduler's loop: its own registers to its own registers
set loop {}
foreach register [all_registers -cells] {
  if {[string match u_sched.* [get_full_name $register]]} {
    lappend loop $register
  }
}
foreach {side label} {max setup min hold} {
  set path [find_timing_paths -from $loop -to $loop -path_delay $side]
  set slack [get_property $path slack]
  puts $summary [format "%-8s %-8s %-12s %8.1f ps" $name $kit loop_$label $slack]
}
close $summary
puts [exec cat $out/timing_${name}_$kit.txt]

report_checks -path_delay max -group_path_count 3 -digits 1 > $out/timing_${name}_${kit}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/timing_${name}_${kit}_hold.rpt
report_checks -from $loop -to $loop -path_delay max -digits 1 -fields {fanout} \
  > $out/timing_${name}_${kit}_loop.rpt
