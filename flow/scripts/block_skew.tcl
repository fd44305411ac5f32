# ============================================================================
# block_skew.tcl : partitions' clock pins balanced again on the routed top
# ============================================================================
# Sourced by route_repair.tcl where the level sets eco_block_skew.
#
# The tree stage (cts.tcl) delays each partition's clock pin so that its
# registers (the pin's arrival plus its view's late clock tree path) come at
# the top's mean register latency at SS. The views may change once the
# partitions are routed: in route-6 the transpose partition's routed view
# gave 209.7 ps where the early view that the tree was built against gave
# 306.7 ps, so its registers came about 43 ps before the top's, and 270
# paths out of it missed hold at FF, by up to 54 ps.
#
# Here the same measure is taken on the routed top, against the views read
# now, and a partition that comes early by a buffer's delay or more gets
# more delay buffers ahead of its clock pin. A late one is left as it is.

set block_skew_step   21.0
set block_skew_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# The view's late clock tree path at SS, in ps
proc block_skew_tree_path {master} {
  set file [open $::env(BUILD_DIR)/$master/${master}_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text -> value]} {
    error "block_skew: no max_clock_tree_path in the SS view of $master"
  }
  return $value
}

# The pin's arrival at SS, in ps
proc block_skew_pin_latency {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found clk slow]]
}

lassign [::clock_arrival::measure clk] name pins means
set block_skew_target [sta::time_sta_ui [dict get $means slow]]

set block_skew_added 0
set block_skew_report [open $reports/${round}_block_skew.txt w]
puts $block_skew_report [format "%-10s %12s %12s %7s" partition registers_ps top_mean_ps buffers]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || [string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    continue
  }
  set late [expr {[block_skew_pin_latency $clock_pin] + \
                  [block_skew_tree_path [[$inst getMaster] getName]]}]
  set count [expr {int(floor(($block_skew_target - $late) / $block_skew_step))}]
  puts $block_skew_report [format "%-10s %12.1f %12.1f %7d" [$inst getName] $late \
    $block_skew_target [expr {max($count, 0)}]]
  if {$count <= 0} {
    continue
  }
  if {$count > 8} {
    error "block_skew: [$inst getName] would take $count delay buffers"
  }
  set net [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set pin_box [$clock_pin getBBox]
  for {set n 0} {$n < $count} {incr n} {
    set delay [odb::dbInst_create [ord::get_db_block] $block_skew_master "[$inst getName]_clock_skew_${round}_$n"]
    set next [odb::dbNet_create [ord::get_db_block] "[$inst getName]_clock_skew_${round}_${n}_net"]
    $next setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $next
    # Beside the buffer that drives the pin, which stands outside the macro
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [[$other getInst] getLocation] x y
      }
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set net $next
  }
  $clock_pin disconnect
  $clock_pin connect $net
  incr block_skew_added $count
}
puts $block_skew_report [format "%-10s %12s %12s %7d" all "" "" $block_skew_added]
close $block_skew_report
puts [exec cat $reports/${round}_block_skew.txt]
