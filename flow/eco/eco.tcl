# ============================================================================
# eco.tcl : functional patch, placement and routing on the routed base
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set work $::env(ECO_WORK)
set reports $build/reports
file mkdir $reports

read_db $::env(ECO_BASE)
constrain_built_tree
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The patch names cells and nets as the netlist writer prints them. The
# database escapes the brackets of flattened names, but not a bus bit.
proc eco_find {kind name} {
  global block
  set escaped [string map {[ \\[ ] \\]} $name]
  set last_bit [regsub {\\\[(\d+)\\\]$} $escaped {[\1]}]
  foreach candidate [list $name $escaped $last_bit] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco: no $kind $name"
}

proc eco_connect_pins {inst pins} {
  foreach {pin name} $pins {
    [$inst findITerm $pin] connect [eco_find Net $name]
  }
}

proc eco_remove {name} {
  odb::dbInst_destroy [eco_find Inst $name]
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_create {name master x y args} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  eco_connect_pins $inst $args
}

# A spare keeps its place. Its inputs leave the tie net first.
set eco_spares {}
proc eco_reuse {name args} {
  global eco_spares
  lappend eco_spares $name
  set inst [eco_find Inst $name]
  $inst setDoNotTouch 0
  set tie_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_tie_* [$net getName]]} {
        lappend tie_nets $net
      }
      $iterm disconnect
    }
  }
  # A spare's own tie cell goes with its last load.
  foreach net [lsort -unique $tie_nets] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend ties [$iterm getInst]
      }
    }
    if {!$loads} {
      # Spares and their ties are dont_touch until the patch takes them.
      foreach tie $ties {
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  eco_connect_pins $inst $args
}

proc eco_move_loads {from to} {
  set source [eco_find Net $from]
  set target [eco_find Net $to]
  foreach iterm [$source getITerms] {
    $iterm disconnect
    $iterm connect $target
  }
}

proc eco_connect {inst_name pin name} {
  set iterm [[eco_find Inst $inst_name] findITerm $pin]
  $iterm disconnect
  $iterm connect [eco_find Net $name]
}

remove_fillers

# Dead cells go before the incremental global route starts, so that a net
# that only loses loads is not rerouted and keeps its wires and guides.
# Rerouted, one 19-pin net of the scheduler column was guided 20 um east
# onto the full M5 tracks beside bank 12, and the router never cleared it.
source $work/removals.tcl

set_global_routing_layer_adjustment M2-$top_layer 0.05
global_route -start_incremental

source $work/patch.tcl

# ----------------------------------------------------------------------------
# Patch loads of input ports
# ----------------------------------------------------------------------------
# The top is built against the base partition's views, so the patch adds no
# load to an input port. A patch cell that reads one is moved to the nearest
# net of that port's buffer tree, which carries the same value: in rel-10 two
# patch gates on scan_en raised its pin load from 12.6 to 22.0 fF, and the
# top's driver missed the slew limit at SS.
proc eco_port_copies {net} {
  set copies {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
          [eco_patch_cell $inst]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend copies [list $out {*}[$inst getLocation]]
        lappend pending $out
      }
    }
  }
  return $copies
}

proc eco_patch_cell {inst} {
  global eco_spares
  expr {[string match eco_* [$inst getName]] || [$inst getName] in $eco_spares}
}

set eco_port_moves 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_patch_cell [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  set copies [eco_port_copies $net]
  if {![llength $copies]} {
    puts "eco: port [$bterm getName] drives [llength $loads] patch pins and has no buffer tree"
    continue
  }
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach copy $copies {
      lassign $copy copy_net copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $copy_net
        set best_distance $distance
      }
    }
    # The scan-enable tree's nets are dont_touch, to keep them from repair.
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    $best setDoNotTouch $kept
    lappend eco_touched_nets [$best getName]
    incr eco_port_moves
    puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from port [$bterm getName] to [$best getName]"
  }
  set eco_touched_nets [lsearch -all -inline -exact -not $eco_touched_nets [$net getName]]
}
set eco_touched_nets [lsort -unique $eco_touched_nets]
puts "eco: $eco_port_moves patch pins moved off input ports"

# Each patch cell gets the level's supply pins
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so that only the patch's own cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# A net that gained a pin loses its wires, and the incremental global route
# and the detailed router give it new ones.
# A net that the patch left without pins goes, with its wires.
proc eco_unroute {names} {
  set count 0
  foreach name $names {
    if {[catch {set net [eco_find Net $name]}]} {
      continue
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "eco: [eco_unroute $eco_touched_nets] touched nets unrouted"

# ----------------------------------------------------------------------------
# Nets that only lost loads
# ----------------------------------------------------------------------------
# Such a net keeps its route, cut back to the pins that remain. The router
# writes every wire, via and patch as a path of its own, joined only by
# geometry, so the route is split where shapes meet and the ends that reach
# no pin are dropped inward. The procedure returns the number of points
# dropped, or -1 for a route in another form or one that would no longer
# join its pins, which is then routed again.
proc eco_trim {net} {
  # Pin shapes of the net, by pin
  set pins {}
  foreach iterm [$net getITerms] {
    set shapes {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins $shapes
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins $shapes
  }

  # Segments, vias and patches of the wire
  set segments {}
  set vias {}
  set patches {}
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set last {}
        set last_extension {}
      } \
      $odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
        if {$last ne {}} {
          lappend segments [list $layer $last $point $type $last_extension {}]
        }
        set last $point
        set last_extension {}
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint_ext] 0 1]
        set extension [lindex [$decoder getPoint_ext] 2]
        if {$last ne {}} {
          lappend segments [list $layer $last $point $type $last_extension $extension]
        }
        set last $point
        set last_extension $extension
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        lappend vias [list $via $layer $last $type]
        if {[[$via getBottomLayer] getName] eq [$layer getName]} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      } \
      $odb::dbWireDecoder_RECT {
        # The decoder gives no patch offsets in Tcl. They are the four
        # words from the patch's own place in the wire.
        set id [$decoder getJunctionId]
        set rect {}
        for {set i $id} {$i < $id + 4} {incr i} {
          lappend rect [$wire getData $i]
        }
        lappend patches [list $layer $last $rect $type]
      } \
      default {
        return -1
      }
  }

  # Points where shapes meet, by layer and track
  set nodes {}
  foreach segment $segments {
    lassign $segment layer start end
    dict set nodes "[$layer getName] $start" {}
    dict set nodes "[$layer getName] $end" {}
  }
  foreach item $vias {
    lassign $item via layer point
    dict set nodes "[[$via getBottomLayer] getName] $point" {}
    dict set nodes "[[$via getTopLayer] getName] $point" {}
  }
  set on_x {}
  set on_y {}
  foreach node [dict keys $nodes] {
    lassign $node name x y
    dict lappend on_x "$name $x" $y
    dict lappend on_y "$name $y" $x
  }

  # Graph of pieces between those points
  set adjacent [dict map {node value} $nodes {list}]
  set pieces {}
  foreach segment $segments {
    lassign $segment layer start end type start_extension end_extension
    set name [$layer getName]
    lassign $start x1 y1
    lassign $end x2 y2
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set along {}
    if {$x1 == $x2} {
      foreach y [lsort -integer -unique [dict get $on_x "$name $x1"]] {
        if {$y >= $low_y && $y <= $high_y} {
          lappend along "$name $x1 $y"
        }
      }
    } else {
      foreach x [lsort -integer -unique [dict get $on_y "$name $y1"]] {
        if {$x >= $low_x && $x <= $high_x} {
          lappend along "$name $x $y1"
        }
      }
    }
    set extensions [dict create "$name $start" $start_extension "$name $end" $end_extension]
    lappend pieces [list $layer $along $type $extensions]
    for {set i 1} {$i < [llength $along]} {incr i} {
      set a [lindex $along [expr {$i - 1}]]
      set b [lindex $along $i]
      dict set adjacent $a [lsort -unique [concat [dict get $adjacent $a] [list $b]]]
      dict set adjacent $b [lsort -unique [concat [dict get $adjacent $b] [list $a]]]
    }
  }
  foreach item $vias {
    lassign $item via layer point
    set a "[[$via getBottomLayer] getName] $point"
    set b "[[$via getTopLayer] getName] $point"
    dict set adjacent $a [lsort -unique [concat [dict get $adjacent $a] [list $b]]]
    dict set adjacent $b [lsort -unique [concat [dict get $adjacent $b] [list $a]]]
  }

  # Points on a remaining pin
  set terminal {}
  set pin_nodes {}
  foreach shapes $pins {
    set hits {}
    foreach node [dict keys $adjacent] {
      lassign $node name x y
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer eq $name && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          lappend hits $node
          dict set terminal $node 1
          break
        }
      }
    }
    lappend pin_nodes $hits
  }

  # Ends that reach no pin go, from the ends inward
  set removed {}
  set queue [dict keys $adjacent]
  while {[llength $queue]} {
    set node [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $removed $node] || [dict exists $terminal $node]} {
      continue
    }
    set neighbours [dict get $adjacent $node]
    if {[llength $neighbours] > 1} {
      continue
    }
    dict set removed $node 1
    foreach other $neighbours {
      set rest [lsearch -all -inline -not -exact [dict get $adjacent $other] $node]
      dict set adjacent $other $rest
      lappend queue $other
    }
    dict set adjacent $node {}
  }
  if {![dict size $removed]} {
    return 0
  }

  # Every remaining pin must still be reached from the first
  set start [lindex $pin_nodes 0 0]
  if {$start eq {}} {
    return -1
  }
  set reached [dict create $start 1]
  set front [list $start]
  while {[llength $front]} {
    set next {}
    foreach node $front {
      foreach other [dict get $adjacent $node] {
        if {![dict exists $reached $other]} {
          dict set reached $other 1
          lappend next $other
        }
      }
    }
    set front $next
  }
  foreach hits $pin_nodes {
    set found 0
    foreach node $hits {
      if {[dict exists $reached $node]} {
        set found 1
        break
      }
    }
    if {!$found} {
      return -1
    }
  }

  # New wire from what remains
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach piece $pieces {
    lassign $piece layer along type extensions
    set run {}
    foreach node [concat $along [list {}]] {
      if {$node ne {} && ![dict exists $removed $node]} {
        lappend run $node
        continue
      }
      if {[llength $run]} {
        $encoder newPath $layer $type
        foreach end [list [lindex $run 0] [lindex $run end]] {
          set extension {}
          if {[dict exists $extensions $end]} {
            set extension [dict get $extensions $end]
          }
          $encoder addPoint {*}[lrange $end 1 2] {*}$extension
        }
      }
      set run {}
    }
  }
  foreach item $vias {
    lassign $item via layer point type
    if {![dict exists $removed "[[$via getBottomLayer] getName] $point"] &&
        ![dict exists $removed "[[$via getTopLayer] getName] $point"]} {
      $encoder newPath $layer $type
      $encoder addPoint {*}$point
      $encoder addTechVia $via
    }
  }
  foreach item $patches {
    lassign $item layer point rect type
    if {![dict exists $removed "[$layer getName] $point"]} {
      $encoder newPath $layer $type
      $encoder addPoint {*}$point
      $encoder addRect {*}$rect
    }
  }
  $encoder end
  return [dict size $removed]
}

set trimmed 0
set rerouted {}
foreach name $eco_kept_nets {
  if {[catch {set net [eco_find Net $name]}] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend rerouted $name
    continue
  }
  set dropped [eco_trim $net]
  if {$dropped < 0} {
    lappend rerouted $name
  } elseif {$dropped > 0} {
    incr trimmed
  }
}
puts "eco: $trimmed kept nets cut back to their pins, [eco_unroute $rerouted] unrouted"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

set route_arguments [list \
  -output_drc $reports/eco_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1]

# An ECO's detailed route can stop on pins of untouched nets that lost their
# access (DRT-1231). Those nets are unrouted too, and the route runs again.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route {*}$route_arguments} message]} {
    break
  }
  puts "eco: detailed route attempt $attempt stopped: $message"
  set stuck {}
  foreach {all name} [regexp -all -inline {DRT-1231[^\n]*?net ([^\s,]+)} $message] {
    lappend stuck $name
  }
  if {![llength $stuck] || $attempt == 3} {
    error "eco: detailed route failed: $message"
  }
  puts "eco: [eco_unroute $stuck] more nets unrouted"
}

if {[check_antennas -report_file $reports/eco_antennas.rpt]} {
  repair_antennas -iterations 3
  detailed_route {*}$route_arguments
  check_antennas -report_file $reports/eco_antennas.rpt
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------
set markers 0
if {[file exists $reports/eco_route_drc.rpt]} {
  set file [open $reports/eco_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts [format "%-8s %-24s %8d" all router_markers $markers]

# ----------------------------------------------------------------------------
# Threshold voltage of the patch
# ----------------------------------------------------------------------------
# The new grant drives 10 to 24 loads inside the scheduler's one-cycle loop,
# and sign-off missed setup by 98 ps with the cells at RVT and LVT. They take
# SLVT, whose cells share footprint and pins, so the swap needs no routing.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && [lsearch -exact $eco_spares $name] < 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  set target [$db findMaster [regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL}]]
  if {$target ne "NULL" && [$target getName] ne $master} {
    $inst swapMaster $target
    incr swapped
  }
}
puts "eco: $swapped patch cells to SLVT"

# The stock finish and views stages read the patched database in place of
# the routed repair's. The patch gets no timing repair of its own: that
# would resize or move cells of the frozen base.
write_db $build/5_3_route_repair.odb
