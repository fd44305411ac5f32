# ============================================================================
# flat_timing.tcl : flat timing of the tile at one corner
# ============================================================================

set corner   $::env(FLAT_CORNER)
set reports  $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

set failures {}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's output-port timing groups are harmless and fill the log.
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# The view-based session reads the partitions' timing views in place of
# their netlists, as the top's own timing and sign-off do.
set views [expr {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "views"}]
if {$views} {
  foreach view $::env(FLAT_VIEWS) {
    read_liberty $view
  }
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

if {[catch {link_design bconv_tile} message] || !$message} {
  puts "FLAT $corner FAIL link of bconv_tile: $message"
  exit 1
}

set partitions {u_xpose bconv_xpose u_lane0 bconv_lane u_lane1 bconv_lane u_lane2 bconv_lane u_lane3 bconv_lane}
foreach {instance module} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0} {
    lappend failures "instance $instance is missing"
  } elseif {[get_property $cell ref_name] ne $module || [llength [get_cells -quiet $instance/*]] == 0} {
    lappend failures "instance $instance is not a linked $module"
  }
}

# A partition whose module is missing is linked as an empty box, which
# would leave its paths out of every figure below.
if {$views} {
  set failures {}
  foreach {instance module} $partitions {
    if {[llength [get_cells -quiet $instance]] == 0 || [llength [get_lib_cells -quiet */$module]] == 0} {
      lappend failures "instance $instance has no timing view"
    }
  }
}
if {[llength $failures] > 0} {
  puts "FLAT $corner FAIL [join $failures {, }]"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Pairs of instance path and SPEF file, with "-" for the top
set spefs $::env(FLAT_SPEFS)
foreach {instance spef} $spefs {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# With the trees built, the port budgets count from the mean arrival of the
# flat design's registers.
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# The SRAM has only a typical view, as in the partition's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Annotation and constraint checks
# ----------------------------------------------------------------------------
if {[llength $spefs] > 0} {
  report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
  set text [read [set file [open $reports/annotation.rpt]]]
  close $file
  set unannotated 0
  foreach line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }

    # The report's second header opens the list of partly annotated
    # drivers, which count as unannotated too.
    if {[regexp {^Found [0-9]+ partially unannotated drivers\.$} $name]} {
      continue
    }

    # A driver without loads (an unused SRAM bit or input) needs no parasitics
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0 || [llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
      incr unannotated
      if {$unannotated <= 10} {
        puts "FLAT $corner unannotated driver $name"
      }
    }
  }
  puts [format "FLAT %s %-24s %8d" $corner unannotated_drivers $unannotated]
  if {$unannotated > 0 && $::env(FLAT_SPEF_EXPECTED)} {
    lappend failures "$unannotated loaded drivers without parasitics"
  }
}

# Other warnings of check_setup are listed but do not fail the run.
check_setup -verbose > $reports/check_setup.rpt
set file [open $reports/check_setup.rpt]
set setup_lines [split [read $file] "\n"]
close $file
foreach line $setup_lines {
  if {[regexp {^Warning: (.*)} $line -> warning]} {
    puts "FLAT $corner check_setup: $warning"
  }
}

# ----------------------------------------------------------------------------
# Unclocked register pins
# ----------------------------------------------------------------------------
# Only the transpose partition's spare flops may be unclocked. A spare is
# named spare_N by the flow, has each input on a tie cell's output and drives
# nothing; any other unclocked register pin fails.
check_setup -verbose -no_clock > $reports/unclocked.rpt
set file [open $reports/unclocked.rpt]
set unclocked_lines [split [read $file] "\n"]
close $file
set stated 0
set listing 0
set unclocked {}
foreach line $unclocked_lines {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set stated [expr {max($stated, $count)}]
    set listing 1
  } elseif {$listing && [regexp {^  (\S+)$} $line -> name]} {
    lappend unclocked $name
  } elseif {[string trim $line] ne ""} {
    lappend failures "unparsed line in the unclocked pin report: $line"
    set listing 0
  }
}
set unclocked [lsort -unique $unclocked]
if {[llength $unclocked] != $stated} {
  lappend failures "unclocked pin report states $stated pins and lists [llength $unclocked]"
}

proc spare_fault {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    return "no such pin"
  }
  set cell [get_cells -of_objects $pin]
  if {![regexp {^u_xpose/spare_[0-9]+$} [get_full_name $cell]]} {
    return "not a spare"
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $cell_pin]
    if {[get_property $cell_pin direction] eq "input"} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1 || ![string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
        return "input [get_property $cell_pin lib_pin_name] is not on a tie cell"
      }
    } elseif {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      return "output [get_property $cell_pin lib_pin_name] has loads"
    }
  }
  return ""
}

set not_spares 0
foreach name $unclocked {
  set fault [spare_fault $name]
  if {$fault eq ""} {
    puts "FLAT $corner unclocked $name (placed spare)"
  } else {
    puts "FLAT $corner unclocked $name ($fault)"
    incr not_spares
  }
}
puts [format "FLAT %s %-24s %8d" $corner unclocked_pins [llength $unclocked]]
puts [format "FLAT %s %-24s %8d" $corner unclocked_not_spare $not_spares]
if {$not_spares > 0} {
  lappend failures "$not_spares unclocked register pins that are not spares"
}

check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set text [read [set file [open $reports/unconstrained.rpt]]]
close $file
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
puts [format "FLAT %s %-24s %8d" $corner unconstrained_endpoints $unconstrained]
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
foreach {side label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "FLAT %s %-24s %8.1f ps" $corner ${label}_wns $worst]
  puts [format "FLAT %s %-24s %8.1f ps" $corner ${label}_tns $total]
  if {$worst < 0 && !$views} {
    lappend failures [format "%s slack %.1f ps" $label $worst]
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

# Input-port paths count from the mean arrival of every register here, the
# partitions' included, which lies before the top's own reference (runs/
# release.rst, section 11); their worst hold is written on its own line.
# They are in the verdict above with every other path.
set input_ports [all_inputs -no_clocks]
set input_path [lindex [find_timing_paths -from $input_ports -path_delay min -group_path_count 1] 0]
if {$input_path eq ""} {
  lappend failures "no hold path from an input port"
} else {
  puts [format "FLAT %s %-24s %8.1f ps  %s" $corner input_hold_wns \
    [sta::time_sta_ui [$input_path slack]] [get_full_name [get_property $input_path startpoint]]]
}
report_checks -from $input_ports -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/hold_inputs.rpt

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------
# Register to register only, sorted by the level that holds each end. Port
# paths are held to the port budgets, and the scan ports reach straight
# into the partitions' chains.
proc level_of {name} {
  if {[string match u_xpose/* $name]} {
    return xpose
  }
  if {[regexp {^u_lane[0-3]/} $name]} {
    return lane
  }
  return top
}

if {!$views} {
set starts [dict create top {} xpose {} lane {}]
set ends   [dict create top {} xpose {} lane {}]
foreach pin [all_registers -clock_pins] {
  dict lappend starts [level_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend ends [level_of [get_full_name $pin]] $pin
}

set crossings {
  top   xpose top->xpose
  xpose top   xpose->top
  xpose lane  xpose->top->lane
  lane  top   lane->top
  top   lane  top->lane
  lane  xpose lane->top->xpose
}

puts [format "FLAT %s %-18s %9s %9s  %s" $corner crossing setup_ps hold_ps "worst setup path"]
close [open $reports/crossings.rpt w]
foreach {from to label} $crossings {
  set figures {}
  set route "no path"
  foreach side {max min} {
    if {[llength [dict get $starts $from]] == 0 || [llength [dict get $ends $to]] == 0} {
      lappend figures "-"
      continue
    }
    set found [find_timing_paths -from [dict get $starts $from] -to [dict get $ends $to] \
      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
      lappend figures "-"
      continue
    }
    set worst [lindex $found 0]
    foreach path_end $found {
      if {[$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    set slack [sta::time_sta_ui [$worst slack]]
    lappend figures [format "%.1f" $slack]
    if {$slack < 0} {
      lappend failures [format "%s %s slack %.1f ps" $label [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
    if {$side eq "max"} {
      set route "[get_full_name [[[$worst path] start_path] pin]] -> [get_full_name [[$worst path] pin]]"
    }
    report_checks -from [dict get $starts $from] -to [dict get $ends $to] \
      -path_delay $side -fields {slew cap fanout} -digits 1 -format full_clock_expanded \
      >> $reports/crossings.rpt
  }
  puts [format "FLAT %s %-18s %9s %9s  %s" $corner $label {*}$figures $route]
}
}

# ----------------------------------------------------------------------------
# Partition boundaries
# ----------------------------------------------------------------------------
# The same figures in the flat and the view-based session, compared by
# flat_timing.sh: each partition's register clock arrival (latest and
# earliest), the arrival of every output at its loads in the top, and the
# worst setup and hold slack into and out of the partition. In a view, a
# register's clock arrival is the pin's arrival plus the view's clock tree
# path.
proc view_tree_path {module side} {
  foreach view $::env(FLAT_VIEWS) {
    set file [open $view]
    set text [read $file]
    close $file
    if {![regexp "cell ?\\(\"?$module\"?\\)" $text]} {
      continue
    }
    set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {[regexp $pattern $text -> value]} {
      return $value
    }
  }
  error "no ${side}_clock_tree_path in the view of $module"
}

# Paths that start or end at a top port are left out. Their budgets count
# from the mean register arrival, which differs by construction between the
# sessions: the view-based one sees only the top's registers (as sign-off
# does), the flat one every register (route-9 at SS: 532.9 ps against
# 471.9 ps). Each session judges those paths against its own reference in
# its own verdict.
proc worst_slack {side args} {
  set found [find_timing_paths {*}$args -path_delay $side -group_path_count 2000 -endpoint_path_count 4]
  set worst inf
  foreach path_end $found {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    if {[$start is_top_level_port] || [$end is_top_level_port]} {
      continue
    }
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  if {$worst == inf} {
    return ""
  }
  return [format "%.1f" $worst]
}

set boundary [open $reports/boundary.txt w]
foreach {instance module} $partitions {
  # Register clock arrival
  if {$views} {
    set clock_pin [get_pins $instance/clk]
    # The view's tree path is a figure of the nominal routed partition; the
    # top's timing derates the view's arcs, which hold that path, by the
    # derates that its constraints give the views.
    foreach name {views_late_derate views_early_derate} {
      if {![info exists ::$name]} {
        error "the constraints set no ::$name for the views"
      }
    }
    set late  [expr {[get_property $clock_pin arrival_max_rise] + $::views_late_derate * [view_tree_path $module max]}]
    # The early derate is given for each partition's view.
    if {![dict exists $::views_early_derate $module]} {
      puts "FLAT $corner FAIL the constraints set no early derate for the view of $module"
      exit 1
    }
    set early_derate [dict get $::views_early_derate $module]
    set early [expr {[get_property $clock_pin arrival_min_rise] + $early_derate * [view_tree_path $module min]}]
  } else {
    set late  -inf
    set early inf
    foreach pin [all_registers -clock_pins -rise_clock clk] {
      if {![string match $instance/* [get_full_name $pin]]} {
        continue
      }
      set late  [expr {max($late,  [get_property $pin arrival_max_rise])}]
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    }
  }
  puts $boundary [format "%s clock:late %.1f" $instance $late]
  puts $boundary [format "%s clock:early %.1f" $instance $early]

  # Outputs at their loads in the top
  set outputs {}
  set inputs  {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  foreach pin $outputs {
    set late  -inf
    set early inf
    foreach net [get_nets -quiet -of_objects $pin] {
      if {[string match $instance/* [get_full_name $net]]} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load is_hierarchical] || [string match $instance/* [get_full_name $load]]} {
          continue
        }
        set late  [expr {max($late,  [get_property $load arrival_max_rise], [get_property $load arrival_max_fall])}]
        set early [expr {min($early, [get_property $load arrival_min_rise], [get_property $load arrival_min_fall])}]
      }
    }
    if {$late > -1e9 && $late < 1e9} {
      puts $boundary [format "%s late:%s %.1f" $instance [get_property $pin lib_pin_name] $late]
      puts $boundary [format "%s early:%s %.1f" $instance [get_property $pin lib_pin_name] $early]
    }
  }

  # Worst slack across the boundary
  set into [expr {$views ? "-to" : "-through"}]
  foreach {side label} {max setup min hold} {
    puts $boundary [format "%s in:%s %s" $instance $label [worst_slack $side $into $inputs]]
    puts $boundary [format "%s out:%s %s" $instance $label [worst_slack $side -through $outputs]]
  }
}
close $boundary

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "FLAT $corner FAIL [join $failures {, }]"
  exit 1
}
puts "FLAT $corner PASS"
