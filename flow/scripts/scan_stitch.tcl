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
# Flops are taken in bands of 40 rows, west to east and back, and the path is
# cut into chains of equal length.
set band [expr {40 * 270}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  foreach entry [lrange $flops $first $last] {
    set flop [lindex $entry 2]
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
  puts "chain $chain: [expr {$last - $first + 1}] flops"
}

save_stage
