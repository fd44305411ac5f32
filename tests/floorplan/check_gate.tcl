# ============================================================================
# check_gate.tcl : CI gate on a globally placed database
# ============================================================================
# Run from the repository root, with the flow's environment:
#   LEVEL=bconv_xpose DATABASE=build/bconv_xpose/3_1_global_place.odb \
#     PROJECT_DIR=$PWD BUILD_DIR=$PWD/build FLOW_HOME=/opt/orfs/flow \
#     openroad -no_init -exit tests/floorplan/check_gate.tcl
# SDC_FUNC and SDC_SHIFT replace the level's constraint files.

foreach name {LEVEL PROJECT_DIR BUILD_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL  environment                $name not set"
    exit 1
  }
}
source $::env(PROJECT_DIR)/flow/scripts/open.tcl

set failures 0
set items 0

proc result {status name figure} {
  global failures items
  incr items
  if {$status ne "PASS"} {
    set status FAIL
    incr failures
  }
  puts [format "%-4s  %-26s %s" $status $name $figure]
}

proc measure {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result FAIL $name "cannot be measured: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  global failures items level
  puts [format "%s gate: %d items, %d failed" $level $items $failures]
  exit [expr {$failures > 0}]
}

proc short_list {names} {
  set shown [lrange $names 0 3]
  if {[llength $names] > 4} {
    lappend shown "..."
  }
  join $shown ", "
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Runs a command with the logger's output, warnings included, kept in a
# string: {status output error}
proc captured {command} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $command} error]
  set output [utl::redirectStringEnd]
  list $status $output $error
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  result FAIL database "missing: [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {DATABASE not given}}]"
  finish
}
if {[catch {read_db $::env(DATABASE)} message]} {
  result FAIL database "unreadable: $message"
  finish
}
set block [ord::get_db_block]
result PASS database $::env(DATABASE)

set constraint_file(func)  [expr {[info exists ::env(SDC_FUNC)]  ? $::env(SDC_FUNC)  : "$project/constraints/$level.func.sdc"}]
set constraint_file(shift) [expr {[info exists ::env(SDC_SHIFT)] ? $::env(SDC_SHIFT) : "$project/constraints/$level.shift.sdc"}]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Every message of the reader counts: a name that is not found, an empty
# object list, or an error that stops the file.
proc read_constraints {mode} {
  global constraint_file
  if {![file exists $constraint_file($mode)]} {
    result FAIL "SDC $mode" "missing: $constraint_file($mode)"
    return
  }
  lassign [captured [list read_sdc $constraint_file($mode)]] status messages error
  set found {}
  foreach line [split $messages \n] {
    if {[regexp {^\[(WARNING|ERROR)} $line]} {
      lappend found [string trim $line]
    }
  }
  if {$status} {
    lappend found "stopped: [lindex [split $error \n] 0]"
  }
  set figure "[file tail $constraint_file($mode)]: [llength $found] messages"
  if {[llength $found]} {
    append figure " ([short_list $found])"
  }
  result [expr {[llength $found] ? "FAIL" : "PASS"}] "SDC $mode" $figure
}

read_constraints func

# ----------------------------------------------------------------------------
# Unconstrained endpoints, functional mode
# ----------------------------------------------------------------------------
# Scan inputs stay open until the chains are stitched after global placement,
# so an SI pin without a net is counted apart and not judged.
measure "unconstrained endpoints" {
  lassign [captured {check_setup -verbose}] status report error
  if {$status} {
    error $error
  }
  set category ""
  set members {}
  foreach line [split $report \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      set category $heading
      dict set members $category {}
    } elseif {$category ne "" && [regexp {^\s+(\S.*)$} $line -> member]} {
      dict lappend members $category $member
    }
  }
  set unstitched {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm SI]
    if {$input ne "NULL" && [$input getNet] eq "NULL"} {
      dict set unstitched "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  set endpoints {}
  set open_inputs 0
  set others {}
  dict for {heading names} $members {
    if {![string match "*unconstrained endpoint*" $heading]} {
      lappend others $heading
      continue
    }
    foreach name $names {
      if {[dict exists $unstitched $name]} {
        incr open_inputs
        continue
      }
      lappend endpoints $name
    }
  }
  set figure "[llength $endpoints] ($open_inputs unstitched scan inputs left out)"
  if {[llength $endpoints]} {
    append figure ": [short_list $endpoints]"
  }
  result [expr {[llength $endpoints] ? "FAIL" : "PASS"}] "unconstrained endpoints" $figure
  result [expr {[llength $others] ? "FAIL" : "PASS"}] "check_setup" \
    [expr {[llength $others] ? [short_list $others] : "no other warning"}]
}

read_constraints shift

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Fixed in place, inside the core, on the manufacturing grid and apart
measure "macros legal" {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [box_list [$block getCoreArea]]
  lassign $core c0 d0 c1 d1
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name [string tolower [$inst getPlacementStatus]]"
    }
    if {$x0 < $c0 || $y0 < $d0 || $x1 > $c1 || $y1 > $d1} {
      lappend problems "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend problems "$name off the grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {![llength $macros]} {
    lappend problems "no macro found"
  }
  result [expr {[llength $problems] ? "FAIL" : "PASS"}] "macros legal" \
    [expr {[llength $problems] ? [short_list $problems] : "[llength $macros] fixed in the core, on the grid, apart"}]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
measure "supply pins" {
  set pins 0
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  set figure "[expr {$pins - [llength $loose]}] of $pins on a supply net of their kind"
  if {[llength $loose]} {
    append figure ": [short_list $loose]"
  }
  result [expr {[llength $loose] || !$pins ? "FAIL" : "PASS"}] "supply pins" $figure
}

finish
