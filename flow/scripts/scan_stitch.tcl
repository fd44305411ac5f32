# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

set block [ord::get_db_block]

# Removes the cells that drove a scan output before stitching (a tie cell and
# its port buffer), once they drive nothing else.
proc sweep {net} {
  global block
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Each chain starts and ends at the edge that holds the scan pins, so that
# neither scan_in nor scan_out crosses the block. Coordinates are turned so
# that "along" runs away from that edge and "across" runs beside it. The
# flops are cut across into chains of equal length. Each chain goes out on
# its first half and comes back on its second, each half in strips 5.4 um
# wide, taken back and forth.
proc along_across {x y} {
  global scan_edge
  switch $scan_edge {
    west  { return [list $x $y] }
    south { return [list $y $x] }
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list {*}[along_across {*}[$inst getLocation]] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

set strip 5400
proc strip_order {half direction} {
  global strip
  set keyed {}
  foreach flop $half {
    lassign $flop along across inst
    set column [expr {$along / $strip}]
    set key [expr {$column % 2 ? -$across : $across}]
    lappend keyed [list [expr {$direction * $column}] [expr {$direction * $key}] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first  [expr {$chain * $count / $scan_chains}]
  set last   [expr {($chain + 1) * $count / $scan_chains - 1}]
  set middle [expr {($first + $last + 1) / 2}]
  set out  [strip_order [lrange $flops $first [expr {$middle - 1}]] 1]
  set back [strip_order [lrange $flops $middle $last] -1]
  lappend chains [concat $out $back]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} {
    sweep $old
  }
  puts "chain $chain: [llength [lindex $chains $chain]] flops"
}

save_stage
