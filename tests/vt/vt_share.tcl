# ============================================================================
# vt_share.tcl : standard cells of a database by threshold flavour
# ============================================================================

read_db $::env(VT_DB)

set counts [dict create L 0 R 0 SL 0 other 0]
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]

  # Standard cells only, no macros, taps or fill
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }

  set name [$master getName]
  if {[regexp {_(L|R|SL)$} $name -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
    lappend others $name
  }
}

set total 0
foreach flavour {L R SL other} {
  incr total [dict get $counts $flavour]
}
if {$total == 0} {
  puts "VT FAIL no standard cells in $::env(VT_DB)"
  exit 1
}

puts [format "%-8s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT other other} {
  set count [dict get $counts $flavour]
  puts [format "%-8s %8d %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
if {[llength $others] > 0} {
  puts "cells of no flavour: [lsort -unique $others]"
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set limit $::env(VT_LIMIT)
if {$share > $limit} {
  puts [format "VT FAIL SLVT share %.2f%% is above %s%%" $share $limit]
  exit 1
}
puts [format "VT PASS SLVT share %.2f%% is within %s%%" $share $limit]
