# ============================================================================
# views.tcl : Liberty and SPEF of a routed level per corner
# ============================================================================

# One corner is loaded a session, because with several the fast view gets
# the slow corner's clock-to-output.
source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set kit [dict get $kit_corners $corners]
read_db $build/$::env(PREVIOUS).odb
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the corners differ in their cells.
# An early view (VIEW_PARASITICS=global_route, make views-early-LEVEL) is
# written from the global-routed database with the global router's
# estimate, so that the top can build its tree while the level is routed.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "global_route"} {
  # No constraints are read before the view's own below: the level's SDC
  # drives the clock port through a cell, which the view must not count.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer \
    [dict get {bconv_lane 0.25 bconv_xpose 0.05 bconv_tile 0.10} $level]
  global_route -congestion_report_file $build/reports/early_views_congestion.rpt
  estimate_parasitics -global_routing
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/${level}_$kit.spef

  # Extraction alone does not annotate the timer: without reading the SPEF
  # back, the view was written with wires of no resistance or capacitance.
  # Route-7's transpose view so gave 321 ps from clk to wr_idle at SS where
  # the routed partition takes 493 ps, and a late clock tree path of 210 ps
  # where its registers sit at up to 290 ps (runs/views.rst).
  read_spef $build/${level}_$kit.spef
}

# ----------------------------------------------------------------------------
# Constraints without the port driver and the derates
# ----------------------------------------------------------------------------
# write_timing_model would count the driving cell into every arc of the
# view, and the top would read hold from it about 25 ps too good. The view
# is also written without the level's derates, which the top applies to it
# once, as sign-off requires of every cell. A view holds one table for
# early and late, so derated here its early arcs came 67 to 79 ps late in
# flat timing of route-7b. The SRAM's own derate for its typical-only view
# stays.
#
# The level's output load (set_load 10 fF) and clock uncertainty are left
# out too: write_timing_model computes each output arc with the load already
# on the pin and then indexes the table by the load that the top adds, so
# the top read every output about 22 ps late at SS (route-9's lane:
# clk->res_data[20] 480 ps in the view at the partition's own 10 fF, 458 ps
# in the routed partition; 457 ps in a view written without the load). The
# top applies its own uncertainty.
set file [open $project/constraints/$level.func.sdc]
set lines [split [read $file] "\n"]
close $file
set views_sdc $build/${level}_views.sdc
set file [open $views_sdc w]
set derate_lines {}
foreach line $lines {
  if {[string match "set_timing_derate *" $line] && ![string match "*fakeram*" $line]} {
    lappend derate_lines $line
    continue
  }
  if {[string match "set_driving_cell *" $line] ||
      [string match "set_load *" $line] ||
      [string match "set_clock_uncertainty *" $line]} {
    continue
  }
  puts $file $line
}
close $file

set ::clock_tree_built 1
read_sdc $views_sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The clock arrives at the partition's pin from a BUFx12 of the top's tree,
# not as an ideal step: the top gives its pins about 13 ps of slew at SS,
# 10 at TT and 8 at FF. The transition changes the delay of the
# partition's first clock buffer without counting a driver's delay.
set_input_transition [dict get {SS 13 TT 10 FF 8} $kit] [get_ports clk]

# Data inputs arrive with the slew that the top is held to at the
# partition's pins. The view's input constraints are single values, blind
# to the slew that the top delivers: from an ideal input they came 63 to
# 89 ps too good in flat timing of route-7b, where a crossing net reached
# the lanes at 251 ps.
set input_slew [dict get {SS 120 TT 95 FF 75} $kit]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_transition $input_slew $data_inputs

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
set view $build/${level}_$kit.lib
write_timing_model -library_name ${level}_$kit -cell_name $level $view

# The same slew is written as each data input's limit, so that the top's
# repair and sign-off hold the partition's pins to it.
set file [open $view]
set text [read $file]
close $file
regsub -all {(pin\("[^"]+"\) \{\s*direction : input;)} $text "\\1\n      max_transition : $input_slew;" text
regsub {(pin\("clk"\) \{\s*direction : input;)\n\s*max_transition : [0-9.]+;} $text {\1} text

# ----------------------------------------------------------------------------
# Input constraints measured with the level's derates, by input slew
# ----------------------------------------------------------------------------
# write_timing_model applies no derate, and writes each setup and hold
# constraint as one value, at the one input slew of the session. On
# route-9's layout the views' input hold then came 88 to 105 ps better than
# flat timing: about 61 ps the ports' reference, which the flat-timing check
# now leaves out, about 27 ps the slew budget (120 ps at SS, where a pin
# beside its driver sees 17 ps) and about 16 ps the derates inside the
# partition (late capture clock, early data). Measured at one slew with the
# derates, hold agreed within 6.5 ps, but setup at the budget slew came up
# to 18 ps pessimistic (runs/views.rst, section 5).
#
# Each data input's constraints are therefore measured here, with the
# level's own derates, at the slews of constraint_slews, and written into
# the view as tables indexed by the input's transition:
#   hold  = arrival at the pin - hold slack
#   setup = period - arrival at the pin - setup slack
# each for a rising and a falling input, with the clock at the pin at 0.
# A pin without a path keeps the model's figure.
foreach line $derate_lines {
  eval $line
}
set constraint_slews {10 30 60 100 150}
set period [get_property [get_clocks clk] period]
proc input_constraint {port edge side} {
  global period
  # Paths to the level's output ports are the model's combinational arcs,
  # not constraints.
  set path_end ""
  foreach candidate [find_timing_paths -${edge}_from $port -path_delay $side \
                       -group_path_count 20 -endpoint_path_count 1] {
    if {![[get_property $candidate endpoint] is_top_level_port]} {
      set path_end $candidate
      break
    }
  }
  if {$path_end eq ""} {
    return ""
  }
  set slack [get_property $path_end slack]
  set arrival [get_property [lindex [get_property $path_end points] 0] arrival]
  if {$side eq "min"} {
    return [expr {$arrival - $slack}]
  }
  return [expr {$period - $arrival - $slack}]
}
set constraints [dict create]
foreach slew $constraint_slews {
  set_input_transition $slew $data_inputs
  foreach {side type} {min hold_rising max setup_rising} {
    foreach port $data_inputs {
      foreach edge {rise fall} {
        set value [input_constraint $port $edge $side]
        if {$value ne ""} {
          dict lappend constraints "[get_full_name $port] $type $edge" [format %.5f $value]
        }
      }
    }
  }
}
set_input_transition $input_slew $data_inputs

# The table's template, after the model's own
set index [join [lmap slew $constraint_slews {format %.5f $slew}] ", "]
set template "  lu_table_template(constraint_slew) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"$index\");\n  \}\n"
if {![regsub {(\n  type \()} $text "\n$template\\1" text]} {
  error "views: no place for the constraint template in $view"
}

# In each pin group, the timing group of timing_type hold_rising or
# setup_rising, whose rise_constraint and fall_constraint hold one value
set constraint_patterns [dict create]
dict set constraint_patterns hold_rising "(timing_type : hold_rising;\\s*)rise_constraint\\(scalar\\) \\{\\s*values\\(\"\[-0-9.\]+\"\\);\\s*\\}(\\s*)fall_constraint\\(scalar\\) \\{\\s*values\\(\"\[-0-9.\]+\"\\);\\s*\\}"
dict set constraint_patterns setup_rising "(timing_type : setup_rising;\\s*)rise_constraint\\(scalar\\) \\{\\s*values\\(\"\[-0-9.\]+\"\\);\\s*\\}(\\s*)fall_constraint\\(scalar\\) \\{\\s*values\\(\"\[-0-9.\]+\"\\);\\s*\\}"
proc constraint_table {kind values} {
  global index
  return "${kind}_constraint(constraint_slew) \{\n          index_1(\"$index\");\n          values(\"[join $values {, }]\");\n        \}"
}
set replaced 0
set kept 0
set out ""
set position 0
while {[regexp -indices -start $position {pin\("([^"]+)"\) \{} $text match name_span]} {
  set name [string range $text {*}$name_span]
  set start [lindex $match 0]
  set next [regexp -indices -start [expr {[lindex $match 1] + 1}] {\n    pin\("} $text following]
  set end [expr {$next ? [lindex $following 0] : [string length $text]}]
  set body [string range $text $start [expr {$end - 1}]]
  foreach type {hold_rising setup_rising} {
    set pattern [dict get $constraint_patterns $type]
    if {![regexp $pattern $body]} {
      continue
    }
    set rise [expr {[dict exists $constraints "$name $type rise"] ? [dict get $constraints "$name $type rise"] : {}}]
    set fall [expr {[dict exists $constraints "$name $type fall"] ? [dict get $constraints "$name $type fall"] : {}}]
    if {[llength $rise] != [llength $constraint_slews] || [llength $fall] != [llength $constraint_slews]} {
      incr kept
      continue
    }
    set tables "[constraint_table rise $rise]\\2[constraint_table fall $fall]"
    regsub $pattern $body "\\1$tables" body
    incr replaced
  }
  append out [string range $text $position [expr {$start - 1}]] $body
  set position $end
}
append out [string range $text $position end]
set text $out
puts "views: input constraints measured on $replaced timing groups, $kept kept from the model"
if {$replaced == 0} {
  error "views: no input constraint of the view was measured"
}

set file [open $view w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Routed timing at this corner
# ----------------------------------------------------------------------------
read_sdc $project/constraints/$level.func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_stage _$kit
