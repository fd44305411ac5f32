# ============================================================================
# drive_registers.tcl : macro-drive registers held at their bank pins
# ============================================================================
# Sourced by global_place.tcl. The placer's wirelength does not see a bank
# as an obstacle, so a drive register between the scheduler and a bank's
# pins costs the same on either side of the bank. In route-10 most drive
# registers of banks 10 and 11 lay on the far side of their banks, toward
# the scheduler, and their address and data wires ran round the macros. Each
# register and its output inverter are therefore placed in the row of the
# pin they drive, next to the bank's keep-out, and held there while the
# other cells are placed.

set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}

# ----------------------------------------------------------------------------
# Net queries
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads == 1 && [llength [$net getBTerms]] == 0}
}

# ----------------------------------------------------------------------------
# Rows beside the banks
# ----------------------------------------------------------------------------
# Each row segment ends in an end cap at both sides, so the first free site
# next to a bank lies one end cap in from the segment's end.
set row_segments {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lappend row_segments [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax] [$row getOrient]]
}
set end_cap    [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach      [expr {round(($macro_halo + 0.1) * [$block getDbUnitsPerMicron])}]
set occupied   {}

# ----------------------------------------------------------------------------
# Drive chains
# ----------------------------------------------------------------------------
# From each input pin back through the inverter to the register, while every
# net on the way has this bank as its only load. Registers that synthesis
# shared between banks (the write strobe of each parity) are left free.
set held_count 0
foreach bank $banks {
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set chain {}
    set register ""
    while {[single_load $net]} {
      set cell [net_driver $net]
      if {$cell eq "NULL" || [[$cell getMaster] isBlock]} {
        break
      }
      lappend chain $cell
      if {[[$cell getMaster] isSequential]} {
        set register $cell
        break
      }
      set inputs {}
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set net [lindex $inputs 0]
    }
    if {$register eq ""} {
      continue
    }

    # Pin side and height
    set shape [lindex [lindex [$iterm getGeometries] 0] 1]
    set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set east [expr {[$box xMax] - [$shape xMax] < [$shape xMin] - [$box xMin]}]

    # The row segments that touch the bank's halo, by height
    set column {}
    foreach candidate $row_segments {
      lassign $candidate x0 y0 x1 y1
      if {($east && $x0 >= [$box xMax] && $x0 - [$box xMax] <= $reach) ||
          (!$east && $x1 <= [$box xMin] && [$box xMin] - $x1 <= $reach)} {
        dict set column $y0 $candidate
      }
    }

    # The pin's own row, or the nearest one that holds no chain yet, so
    # that facing banks take alternate rows and every row keeps half the
    # channel for the crossbar and the port buffers
    set pin_row [expr {$row_height * floor(double($pin_y) / $row_height)}]
    set segment {}
    for {set step 0} {$step < 8 && $segment eq {}} {incr step} {
      foreach y [list [expr {$pin_row + $step * $row_height}] [expr {$pin_row - $step * $row_height}]] {
        set y [expr {round($y)}]
        if {[dict exists $column $y] && ![dict exists $occupied [lindex [dict get $column $y] 0],$y]} {
          set segment [dict get $column $y]
          break
        }
      }
    }
    if {$segment eq {}} {
      error "no free row beside [$bank getName] near [[$iterm getMTerm] getName]"
    }
    lassign $segment x0 y0 x1 y1 orient
    dict set occupied $x0,$y0 1

    # Inverter against the end cap, register beyond it
    set x [expr {$east ? $x0 + $end_cap : $x1 - $end_cap}]
    foreach cell $chain {
      set width [[$cell getMaster] getWidth]
      if {!$east} {
        set x [expr {$x - $width}]
      }
      $cell setOrient $orient
      $cell setLocation $x $y0
      $cell setPlacementStatus FIRM
      lappend held_cells $cell
      incr held_count
      if {$east} {
        set x [expr {$x + $width}]
      }
    }
  }
}
puts "drive cells held at their pins: $held_count"
