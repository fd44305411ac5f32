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
set_global_routing_layer_adjustment M2-$top_layer 0.05
global_route -start_incremental

source $work/patch.tcl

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
# A net whose pins changed loses its wires, and the incremental global route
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
