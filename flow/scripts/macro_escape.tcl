# ============================================================================
# macro_escape.tcl : repair buffers dropped on a macro, moved beside a pin
# ============================================================================
# repair_design puts a buffer on a long net at a point of the net's tree,
# which can fall on a partition or SRAM. The legalizer then takes the
# nearest free row, which may lie across the macro: in route-10's global
# route stage the buffer wire7216, on the net from the crossing buffer at
# the transpose partition's south-east corner (78.6, 0.5 um) to a gate in
# the east channel (87.2, 93.2 um), was legalized into the west strip
# (9.7, 78.3 um), and the net ran across the partition and back: 96 ps in
# the buffer and 202 ps in the gate after it at SS, the worst setup path of
# the top (-174.8 ps before its repair stage).
#
# Each cell whose origin lies inside a macro is moved, before legalization,
# to a pin of its nets outside every macro or just outside an edge of the
# macro, whichever needs the least wire and the shortest longest segment. Sourced by global_route.tcl and
# route_repair_eco.tcl; move_off_macros returns the names of the cells
# moved.

proc macro_escape_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc move_off_macros {} {
  set block [ord::get_db_block]
  set boxes {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # A chain of buffers on one long net may lie on a macro together: each
  # pass moves those with a pin outside, and the next pass the ones beside
  # them.
  set moved {}
  set stuck {}
  for {set pass 1} {$pass <= 8} {incr pass} {
  set stuck {}
  set moved_before [llength $moved]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![macro_escape_inside $x $y $boxes]} {
      continue
    }
    # Candidates: each pin of the cell's nets that lies outside every
    # macro, and the points just outside each edge of the macro under the
    # cell. The one with the least wire to all those pins is taken, so that
    # a buffer that repair_design put halfway along a long net stays
    # halfway, at the macro's edge (route-11's second round moved a scan
    # enable buffer over a lane back to the port, and the lane's scan_en
    # pin got 426 ps of slew at SS).
    set pins {}
    set candidates {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [$other getAvgXY] found px py
        if {!$found} {
          continue
        }
        lappend pins [list $px $py]
        if {![[[$other getInst] getMaster] isBlock] && ![macro_escape_inside $px $py $boxes]} {
          lappend candidates [list $px $py]
        }
      }
    }
    set gap [$block getDbUnitsPerMicron]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        foreach point [list [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y] \
                            [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]] {
          lassign $point px py
          if {![macro_escape_inside $px $py $boxes] &&
              $px > [[$block getCoreArea] xMin] && $px < [[$block getCoreArea] xMax] &&
              $py > [[$block getCoreArea] yMin] && $py < [[$block getCoreArea] yMax]} {
            lappend candidates $point
          }
        }
      }
    }
    # Points along a straight net tie on wire, so the longest segment is
    # added: a buffer that splits a net stays near its middle (route-11's
    # second round put wire7408 to wire7410 at the far end of 80 um nets
    # into the transpose partition, 94 to 102 ps of slew at FF).
    set best ""
    foreach point $candidates {
      lassign $point px py
      set wire 0
      set longest 0
      foreach pin $pins {
        lassign $pin qx qy
        set segment [expr {abs($px - $qx) + abs($py - $qy)}]
        set wire [expr {$wire + $segment}]
        set longest [expr {max($longest, $segment)}]
      }
      set cost [expr {$wire + $longest}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $px $py]
      }
    }
    if {$best eq ""} {
      lappend stuck [$inst getName]
      continue
    }
    lassign $best cost px py
    $inst setLocation [expr {int($px)}] [expr {int($py)}]
    lappend moved [$inst getName]
  }
  if {![llength $stuck] || [llength $moved] == $moved_before} {
    break
  }
  }
  foreach name $stuck {
    puts "macro_escape: WARNING $name lies on a macro and has no pin outside one"
  }
  puts "macro_escape: [llength $moved] cells moved off macros[expr {[llength $moved] ? ": [lrange $moved 0 9]" : ""}]"
  return $moved
}
