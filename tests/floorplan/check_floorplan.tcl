# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of one level
# ============================================================================
# Run from the repository root:
#   LEVEL=bconv_xpose DATABASE=build/bconv_xpose/3_6_repair_timing.odb \
#     openroad -no_init -exit tests/floorplan/check_floorplan.tcl
# SETTINGS_ONLY=1 checks the flow's settings without a database.
# GLOBAL_PLACEMENT=1 marks a database before legalization and repair.

set level    $::env(LEVEL)
set project  [expr {[info exists ::env(PROJECT_DIR)] ? $::env(PROJECT_DIR) : [pwd]}]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corner   SS
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) $project/build
}
set settings_only [expr {[info exists ::env(SETTINGS_ONLY)] && $::env(SETTINGS_ONLY)}]
set global_only   [expr {[info exists ::env(GLOBAL_PLACEMENT)] && $::env(GLOBAL_PLACEMENT)}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The keep-out (um) is the rows' cut around every macro (specification,
# section 6.3), and the grid halo the power grid's macro halo in x and y.
# The banks keep 0.54 um, because at 1.08 um the logic beside them was too
# dense to route (design review, finding D5). The grid halo is half the cut
# in y, so that the rail along the last row keeps its vias (design review,
# finding D6).
set targets {
  bconv_lane  {utilization 54 chains 3 layer M5 macros {fakeram7_256x32 2}          keepout 1.08 grid_halo {1.08 0.54}}
  bconv_xpose {utilization 46 chains 2 layer M6 macros {fakeram7_256x32 16}         keepout 0.54 grid_halo {0.54 0.27}}
  bconv_tile  {utilization {} chains 2 layer M7 macros {bconv_lane 4 bconv_xpose 1} keepout 1.08 grid_halo {}}
}
if {![dict exists $targets $level]} {
  puts "FAIL  level                      unknown level $level"
  exit 1
}
set target    [dict get $targets $level]
set keepout   [dict get $target keepout]
set grid_halo [dict get $target grid_halo]
set utilization_tolerance 3.0
set balance_limit  10.0
set channel_limit  12.0
set band_pitch_um  12.0
set band_width_um  4.0

# Pin sides as glob patterns, first match wins
set pin_rules(bconv_lane) {* west}
set pin_rules(bconv_xpose) {
  wr_*       west
  rd_*       east
  stat_free* east
  cfg_*      east
  clk        south
  rst_n      south
  err_parity south
  scan_*     south
}
set pin_rules(bconv_tile) {
  in_*       west
  out_*      west
  clk        south
  rst_n      south
  err_parity south
  scan_*     south
}

# Partition chains of the top: chain, instance, partition chain
set partition_chains {2 u_xpose 0 3 u_xpose 1}
for {set chain 4} {$chain < 16} {incr chain} {
  lappend partition_chains $chain u_lane[expr {($chain - 4) / 3}] [expr {($chain - 4) % 3}]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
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

proc pass_if {condition name figure} {
  result [expr {[uplevel 1 [list expr $condition]] ? "PASS" : "FAIL"}] $name $figure
}

# A measurement that stops with an error is a failure of its item.
proc measure {name body} {
  if {[catch {uplevel #0 $body} message]} {
    result FAIL $name "cannot be measured: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  global failures items level
  puts [format "%s: %d items, %d failed" $level $items $failures]
  exit [expr {$failures > 0}]
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Larger of the x and y gaps between two boxes, 0 where they overlap
proc clearance {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {max(0, $bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}
}

proc short_list {names} {
  set shown [lrange $names 0 3]
  if {[llength $names] > 4} {
    lappend shown "..."
  }
  join $shown ", "
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
measure "settings file" {
  source $project/flow/$level/settings.tcl
  result PASS "settings file" "flow/$level/settings.tcl"
}

# The maximum routing layer is taken from a settings variable, a
# set_routing_layers command of the level's or the shared stages, or the
# ORFS configuration, in that order.
proc flow_routing_layer {} {
  global project level
  if {[info exists ::max_routing_layer]} {
    return [list $::max_routing_layer "max_routing_layer in settings.tcl"]
  }
  foreach file [concat [glob -nocomplain $project/flow/$level/*.tcl] [glob -nocomplain $project/flow/scripts/*.tcl]] {
    set handle [open $file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    if {[regexp {set_routing_layers[^\n]*-signal\s+(\S+)-(\S+)} $text -> low high]} {
      return [list [uplevel #0 [list subst $high]] "set_routing_layers in [file tail $file]"]
    }
  }
  set config $project/flow/$level/config.mk
  if {[file exists $config]} {
    set handle [open $config]
    set text [read $handle]
    close $handle
    if {[regexp -line {^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $text -> high]} {
      return [list $high "MAX_ROUTING_LAYER in config.mk"]
    }
  }
  return {}
}

set utilization_target [dict get $target utilization]
if {$utilization_target ne ""} {
  measure "utilization setting" {
    set setting [expr {100.0 * $target_utilization}]
    pass_if {abs($setting - $utilization_target) < 0.05} "utilization setting" \
      [format "target_utilization %.1f %% (target %d %%)" $setting $utilization_target]
  }
}

measure "scan chain setting" {
  pass_if {$scan_chains == [dict get $target chains]} "scan chain setting" \
    "scan_chains $scan_chains (target [dict get $target chains])"
}

measure "routing layer setting" {
  set found [flow_routing_layer]
  if {![llength $found]} {
    result FAIL "routing layer setting" "no maximum routing layer in the flow (target [dict get $target layer])"
  } else {
    lassign $found flow_layer source
    pass_if {$flow_layer eq [dict get $target layer]} "routing layer setting" \
      "$flow_layer from $source (target [dict get $target layer])"
  }
}

measure "signoff routing layer" {
  set handle [open $project/signoff/$level.limits.toml]
  set text [read $handle]
  close $handle
  if {![regexp -line {^\s*top_layer\s*=\s*"(\S+)"} $text -> signoff_layer]} {
    error "no top_layer in signoff/$level.limits.toml"
  }
  pass_if {$signoff_layer eq [dict get $target layer]} "signoff routing layer" \
    "top_layer $signoff_layer (target [dict get $target layer])"
}

measure "keep-out setting" {
  pass_if {abs($macro_halo - $keepout) < 1e-6} "keep-out setting" \
    [format "macro_halo %.2f um (target %.2f um)" $macro_halo $keepout]
}

# Every macro grid of the level's power grid script, with one, two or four
# halo values
if {[llength $grid_halo]} {
  measure "grid halo setting" {
    set handle [open $project/flow/$level/pdn.tcl]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set halos {}
    foreach line [split $text \n] {
      if {![regexp {^\s*define_pdn_grid\s.*-macro\M} $line]} {
        continue
      }
      if {![regexp {\s-halo\s+(?:\{([^\}]*)\}|(\S+))} $line -> listed single]} {
        error "a macro grid without -halo in flow/$level/pdn.tcl"
      }
      set values [expr {$single ne "" ? $single : $listed}]
      foreach value $values {
        if {![string is double -strict $value]} {
          error "halo {$values} in flow/$level/pdn.tcl is not a number list"
        }
      }
      switch [llength $values] {
        1 { lappend halos [list $values $values] }
        2 { lappend halos $values }
        4 {
          lassign $values left bottom right top
          if {$left != $right || $bottom != $top} {
            error "halo {$values} in flow/$level/pdn.tcl differs between sides"
          }
          lappend halos [list $left $bottom]
        }
        default { error "halo {$values} in flow/$level/pdn.tcl has [llength $values] values" }
      }
    }
    if {![llength $halos]} {
      error "no macro grid in flow/$level/pdn.tcl"
    }
    lassign $grid_halo target_x target_y
    set same 1
    foreach halo $halos {
      lassign $halo halo_x halo_y
      if {abs($halo_x - $target_x) > 1e-6 || abs($halo_y - $target_y) > 1e-6} {
        set same 0
      }
    }
    pass_if $same "grid halo setting" \
      "[join [lmap halo $halos {join $halo { by }}] {, }] um in pdn.tcl (target $target_x by $target_y um)"
  }
}

if {$level eq "bconv_tile"} {
  measure "channel setting" {
    pass_if {$channel_width <= $channel_limit} "channel setting" \
      [format "channel_width %.2f um (limit %.0f um)" $channel_width $channel_limit]
  }
  measure "M7 band setting" {
    pass_if {abs($band_pitch - $band_pitch_um) < 1e-6 && abs($band_width - $band_width_um) < 1e-6} \
      "M7 band setting" "band_width $band_width um in band_pitch $band_pitch um (target 4 in 12)"
  }
}

if {$settings_only} {
  finish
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
set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set die   [box_list [$block getDieArea]]
set core  [box_list [$block getCoreArea]]
set dbu   [$block getDbUnitsPerMicron]
result PASS database $::env(DATABASE)

# Macros, standard cells and scan flops, found once
set macros {}
set cells {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[string match SDFH* [$master getName]]} {
      lappend scan_flops $inst
    }
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard-cell area over core area less macro area. Taps, fill and decaps
# are left out, and macros lie wholly in the core (checked below). Before
# repair the target is scaled down by the growth that the flow allows for.
proc logic_area {} {
  global cells
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      continue
    }
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

# AREA_ONLY=1 prints the logic area for an ECO's utilization below.
if {[info exists ::env(AREA_ONLY)] && $::env(AREA_ONLY)} {
  puts [format "AREA %.4f" [expr {[logic_area] / $dbu / $dbu}]]
  exit 0
}

# An ECO's routed database holds the tree and the repair of its base. Its
# utilization is the base's placed figure with the cell area that the ECO
# changed, given as UTILIZATION_BASE (placed and routed area of the base).
set eco_base [expr {[info exists ::env(UTILIZATION_BASE)] ? $::env(UTILIZATION_BASE) : ""}]
if {$utilization_target ne ""} {
  set utilization_name [expr {$global_only ? "utilization before repair" : "utilization"}]
  measure $utilization_name {
    if {$global_only} {
      set utilization_target [expr {$utilization_target / $placement_growth}]
    }
    set cell_area [logic_area]
    set macro_area 0.0
    foreach inst $macros {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight])}]
    }
    lassign $core x0 y0 x1 y1
    set free_area [expr {double($x1 - $x0) * ($y1 - $y0) - $macro_area}]
    set eco_note ""
    if {$eco_base ne ""} {
      if {[llength $eco_base] != 2 || ![string is double -strict [lindex $eco_base 0]] ||
          ![string is double -strict [lindex $eco_base 1]]} {
        error "UTILIZATION_BASE is not two areas: '$eco_base'"
      }
      lassign $eco_base base_placed base_routed
      set change [expr {$cell_area / $dbu / $dbu - $base_routed}]
      set eco_note [format ", base placed %.1f um2 with the ECO's %+.1f um2" $base_placed $change]
      set cell_area [expr {($base_placed + $change) * $dbu * $dbu}]
    }
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set figure [format "%.1f %% = %.1f um2 cells / %.1f um2%s (target %.1f +/- %.0f %%" \
      $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}] $eco_note \
      $utilization_target $utilization_tolerance]
    if {$global_only} {
      append figure [format ", %d %% over the growth %.2f" [dict get $target utilization] $placement_growth]
    }
    pass_if {abs($utilization - $utilization_target) <= $utilization_tolerance} $utilization_name "$figure)"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
measure "macro count" {
  set counts {}
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  set expected [dict get $target macros]
  set found {}
  foreach master [lsort [dict keys [dict merge $expected $counts]]] {
    lappend found "$master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]"
  }
  set same [expr {[llength [dict keys $counts]] == [llength [dict keys $expected]]}]
  dict for {master count} $expected {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      set same 0
    }
  }
  pass_if $same "macro count" "[join $found {, }] (target $expected)"
}

# Placed or fixed, inside the core, on the manufacturing grid, apart from
# each other, and every signal pin of the macro on a track of its layer
measure "macro placement" {
  set grid [$tech getManufacturingGrid]
  set problems {}
  set tracks {}
  foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend problems "$name unplaced"
      continue
    }
    lassign $box x0 y0 x1 y1
    lassign $core c0 d0 c1 d1
    if {$x0 < $c0 || $y0 < $d0 || $x1 > $c1 || $y1 > $d1} {
      lappend problems "$name outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend problems "$name off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [box_list [$other getBBox]]]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    set off 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer geometry
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set layer_name [$layer getName]
        if {![dict exists $tracks $layer_name]} {
          set track_grid [$block findTrackGrid $layer]
          set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
          set lines {}
          if {$track_grid ne "NULL"} {
            foreach line [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}] {
              dict set lines $line 1
            }
          }
          dict set tracks $layer_name [list $horizontal $lines]
        }
        lassign [dict get $tracks $layer_name] horizontal lines
        set center [expr {$horizontal ? ([$geometry yMin] + [$geometry yMax]) / 2 : ([$geometry xMin] + [$geometry xMax]) / 2}]
        if {![dict exists $lines $center]} {
          incr off
        }
      }
    }
    if {$off} {
      lappend problems "$name has $off pin shapes off the tracks"
    }
  }
  pass_if {![llength $problems]} "macro placement" \
    [expr {[llength $problems] ? [short_list $problems] : "[llength $macros] macros placed in the core, on the grid, apart, pins on tracks"}]
}

# Rows stop at the keep-out from every macro, rounded out to the next site,
# and no cell stands inside it. A macro whose nearest row lies a site or more
# beyond the keep-out has a wider one than the target.
measure "macro keep-out" {
  if {![llength $macros]} {
    error "no macro"
  }
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
  }
  if {![llength $rows]} {
    error "no rows"
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set limit [expr {round($keepout * $dbu)}]
  set placed {}
  foreach cell $cells {
    if {[$cell getPlacementStatus] ni {NONE UNPLACED}} {
      lappend placed [list [box_list [$cell getBBox]] [$cell getName]]
    }
  }
  set gaps {}
  set off {}
  set cell_hits {}
  foreach inst $macros {
    set box [box_list [$inst getBBox]]
    set nearest ""
    foreach row $rows {
      set gap [clearance $box $row]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    lappend gaps $nearest
    if {$nearest < $limit || $nearest >= $limit + $site} {
      lappend off [format "%s %.3f um" [$inst getName] [microns $nearest]]
    }
    lassign $box x0 y0 x1 y1
    foreach entry $placed {
      lassign $entry cell_box cell_name
      if {[lindex $cell_box 2] <= $x0 - $limit || [lindex $cell_box 0] >= $x1 + $limit} {
        continue
      }
      if {[clearance $box $cell_box] < $limit} {
        lappend cell_hits $cell_name
      }
    }
  }
  set figure [format "rows %.3f to %.3f um from %d macros, %d cells inside (target %.2f um)" \
    [microns [tcl::mathfunc::min {*}$gaps]] [microns [tcl::mathfunc::max {*}$gaps]] [llength $macros] \
    [llength $cell_hits] $keepout]
  if {[llength $off]} {
    append figure ", off: [short_list $off]"
  }
  if {[llength $cell_hits]} {
    append figure ", inside: [short_list $cell_hits]"
  }
  if {$global_only} {
    append figure ", cells not judged before legalization"
    set cell_hits {}
  }
  pass_if {![llength $off] && ![llength $cell_hits]} "macro keep-out" $figure
}

# The edges of a macro that carry its signal pins, in its placed orientation
proc pin_edges {inst} {
  set box [box_list [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set geometry [lindex $geometry 1]
      set distances [list \
        west  [expr {[$geometry xMin] - $x0}] \
        east  [expr {$x1 - [$geometry xMax]}] \
        south [expr {[$geometry yMin] - $y0}] \
        north [expr {$y1 - [$geometry yMax]}]]
      set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
      dict incr edges $nearest
    }
  }
  return $edges
}

proc strip {box edge depth} {
  lassign $box x0 y0 x1 y1
  switch $edge {
    west  { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
    east  { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
    south { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
    north { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
  }
}

# Every edge with pins must face free core: a channel or the core beyond the
# keep-out, never another macro or the core edge.
measure "macro orientation" {
  set depth [expr {round($keepout * $dbu)}]
  set problems {}
  set orientations {}
  foreach inst $macros {
    set name [$inst getName]
    set box [box_list [$inst getBBox]]
    dict incr orientations [$inst getOrient]
    set edges [pin_edges $inst]
    if {![dict size $edges]} {
      lappend problems "$name has no signal pin"
    }
    foreach edge [dict keys $edges] {
      set front [strip $box $edge $depth]
      lassign $front f0 g0 f1 g1
      lassign $core c0 d0 c1 d1
      if {$f0 < $c0 || $g0 < $d0 || $f1 > $c1 || $g1 > $d1} {
        lappend problems "$name pins face the core edge ($edge)"
      }
      foreach other $macros {
        if {$other ne $inst && [overlaps $front [box_list [$other getBBox]]]} {
          lappend problems "$name pins face [$other getName] ($edge)"
        }
      }
    }
  }
  set summary {}
  dict for {orientation count} $orientations {
    lappend summary "$orientation $count"
  }
  pass_if {![llength $problems] && [llength $macros] > 0} "macro orientation" \
    [expr {[llength $problems] ? [short_list $problems] : "pin edges face free core ([join $summary {, }])"}]
}

# A macro whose pins are on one edge must have most of the cells that drive
# its inputs (its drive registers) on that side of its middle. Read data are
# left out, because the read crossbar joins banks that face each other and
# belongs beside its output registers. Clock, reset and other nets of wide
# fanout are left out, because their cells lie everywhere.
set local_fanout 16
measure "macro logic side" {
  set problems {}
  set judged 0
  set worst 100.0
  foreach inst $macros {
    set edges [pin_edges $inst]
    if {[dict size $edges] != 1} {
      continue
    }
    set edge [lindex [dict keys $edges] 0]
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set middle [expr {$edge in {west east} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set front 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $local_fanout} {
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          continue
        }
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock] || [$cell getPlacementStatus] in {NONE UNPLACED}} {
          continue
        }
        lassign [box_list [$cell getBBox]] u0 v0 u1 v1
        set position [expr {$edge in {west east} ? ($u0 + $u1) / 2 : ($v0 + $v1) / 2}]
        if {($edge in {west south} && $position < $middle) || ($edge in {east north} && $position > $middle)} {
          incr front
        }
        incr count
      }
    }
    incr judged
    if {!$count} {
      lappend problems "[$inst getName] connects to no placed cell"
      continue
    }
    set share [expr {100.0 * $front / $count}]
    set worst [expr {min($worst, $share)}]
    if {$share < 50.0} {
      lappend problems [format "%s faces %s with %.0f %% of its cells" [$inst getName] $edge $share]
    }
  }
  if {!$judged} {
    error "no macro with its pins on one edge"
  }
  # Before legalization and repair the drive registers still move, so the
  # side is reported there and judged on the placed database.
  set judged_problems $problems
  if {$global_only} {
    set judged_problems {}
  }
  pass_if {![llength $judged_problems]} "macro logic side" \
    [format "%d of %d macros have most input drivers on their pin side (worst %.0f %%)%s" \
      [expr {$judged - [llength $problems]}] $judged $worst \
      [expr {[llength $problems] ? ": [short_list $problems]" : ""}][expr {$global_only ? ", not judged before legalization" : ""}]]
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
  global die
  lassign $die x0 y0 x1 y1
  set sides {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == $x0} {
        lappend sides west
      } elseif {[$box xMax] == $x1} {
        lappend sides east
      } elseif {[$box yMin] == $y0} {
        lappend sides south
      } elseif {[$box yMax] == $y1} {
        lappend sides north
      } else {
        lappend sides inside
      }
    }
  }
  set sides [lsort -unique $sides]
  if {![llength $sides]} {
    return unplaced
  }
  return [join $sides +]
}

measure "pin sides" {
  set rules $pin_rules($level)
  set wanted {}
  set total {}
  set wrong {}
  set free {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern rule_side} $rules {
      if {[string match $pattern $name]} {
        set side $rule_side
        break
      }
    }
    if {$side eq ""} {
      lappend free $name
      continue
    }
    dict lappend wanted $side $pattern
    dict incr total $side
    set actual [pin_side $bterm]
    if {$actual ne $side} {
      dict lappend wrong $side "$name ($actual)"
    }
  }
  foreach side {west south east north} {
    if {![dict exists $total $side]} {
      continue
    }
    set patterns [lsort -unique [dict get $wanted $side]]
    set misplaced [expr {[dict exists $wrong $side] ? [dict get $wrong $side] : {}}]
    set figure [format "%d of %d pins (%s)" \
      [expr {[dict get $total $side] - [llength $misplaced]}] [dict get $total $side] [join $patterns " "]]
    if {[llength $misplaced]} {
      append figure ", elsewhere: [short_list $misplaced]"
    }
    pass_if {![llength $misplaced]} "pins $side" $figure
  }
  if {[llength $free]} {
    result FAIL "pins without a side" "[llength $free] ([short_list $free])"
  }
  if {![dict size $total]} {
    error "no signal pin found"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Ends reached from a net through buffers and inverters: scan inputs of
# flops, output ports and macro pins.
proc scan_fanout {net} {
  set ends {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend ends [list macro $inst $pin]
      } elseif {[string match SDFH* [$master getName]]} {
        if {$pin eq "SI"} {
          lappend ends [list flop $inst]
        }
      } elseif {[regexp {^(BUF|HB[0-9]|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
  }
  return $ends
}

proc ends_of {ends kind} {
  set found {}
  foreach end $ends {
    if {[lindex $end 0] eq $kind} {
      lappend found $end
    }
  }
  return $found
}

# Follows chain i from scan_in[i] through SI and QN to scan_out[i], and
# returns its flops, or an error naming where it breaks.
proc trace_chain {chain} {
  global block
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    error "chain $chain: no port scan_in\[$chain\]"
  }
  set net [$scan_in getNet]
  set flops {}
  set seen {}
  while 1 {
    if {$net eq "NULL"} {
      error "chain $chain: open after [llength $flops] flops"
    }
    set ends [scan_fanout $net]
    set next [ends_of $ends flop]
    set ports [ends_of $ends port]
    if {[llength $next] > 1} {
      error "chain $chain: forks after [llength $flops] flops"
    }
    if {[llength $next] == 1} {
      set flop [lindex $next 0 1]
      if {[dict exists $seen $flop]} {
        error "chain $chain: loops at [$flop getName]"
      }
      dict set seen $flop 1
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[lsearch -exact $ports [list port "scan_out\[$chain\]"]] >= 0} {
      return $flops
    }
    if {[llength $ports]} {
      error "chain $chain: reaches [lindex $ports 0 1] after [llength $flops] flops"
    }
    error "chain $chain: ends after [llength $flops] flops"
  }
}

# A spare flop has its scan input tied off and joins a chain only by ECO.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

measure "scan chains" {
  set chains [dict get $target chains]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
      incr ports
    }
  }
  set lengths {}
  set on_chain {}
  set broken {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace_chain $chain} flops]} {
      lappend broken $flops
      continue
    }
    lappend lengths [llength $flops]
    foreach flop $flops {
      dict set on_chain $flop 1
    }
  }
  set expected_ports [expr {$level eq "bconv_tile" ? 16 : $chains}]
  set figure "[llength $lengths] of $chains traced, scan_in width $ports (target $expected_ports)"
  if {[llength $broken]} {
    append figure ", [join $broken {, }]"
  }
  pass_if {![llength $broken] && $ports == $expected_ports} "scan chains" $figure
}

measure "scan balance" {
  if {[llength $lengths] != [dict get $target chains] || ![llength $lengths]} {
    error "not every chain was traced"
  }
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$shortest == 0} {
    error "a chain holds no flop"
  }
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  pass_if {$spread <= $balance_limit} "scan balance" \
    [format "lengths %s, spread %.1f %% (limit %.0f %%)" [join $lengths " "] $spread $balance_limit]
}

measure "scan coverage" {
  set missing {}
  set spares 0
  foreach flop $scan_flops {
    if {[dict exists $on_chain $flop]} {
      continue
    }
    if {[tied [$flop findITerm SI]] && [tied [$flop findITerm D]]} {
      incr spares
      continue
    }
    lappend missing [$flop getName]
  }
  set figure [format "%d of %d scan flops on chains, %d tied spares" \
    [dict size $on_chain] [expr {[llength $scan_flops] - $spares}] $spares]
  if {[llength $missing]} {
    append figure ", off chain: [short_list $missing]"
  }
  pass_if {![llength $missing] && [llength $scan_flops] > 0} "scan coverage" $figure
}

measure "scan enable" {
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    error "no port scan_en"
  }
  set enabled {}
  set visited {}
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SE"} {
        dict set enabled $inst 1
      } elseif {[regexp {^(BUF|HB[0-9])} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  set active 0
  foreach flop $scan_flops {
    if {![tied [$flop findITerm SE]]} {
      incr active
    }
  }
  pass_if {[dict size $enabled] == $active && $active > 0} "scan enable" \
    "[dict size $enabled] of $active scan flops on scan_en"
}

if {$level eq "bconv_tile"} {
  measure "partition chains" {
    set problems {}
    foreach {chain instance port} $partition_chains {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} {
        lappend problems "no $instance"
        continue
      }
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set ends [expr {$scan_in eq "NULL" ? {} : [scan_fanout [$scan_in getNet]]}]
      if {$ends ne [list [list macro $inst "scan_in\[$port\]"]]} {
        lappend problems "scan_in\[$chain\] does not reach $instance/scan_in\[$port\] alone"
      }
      set output [$inst findITerm "scan_out\[$port\]"]
      set ends [expr {$output eq "NULL" ? {} : [scan_fanout [$output getNet]]}]
      if {[lsearch -exact $ends [list port "scan_out\[$chain\]"]] < 0 || [llength [ends_of $ends flop]]} {
        lappend problems "$instance/scan_out\[$port\] does not reach scan_out\[$chain\] alone"
      }
    }
    pass_if {![llength $problems]} "partition chains" \
      [expr {[llength $problems] ? [short_list $problems] : "[expr {[llength $partition_chains] / 3}] chains straight to their partitions"}]
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Highest layer of the pins, the supply wires and any signal wires
measure "routing layers" {
  set limit [[$tech findLayer [dict get $target layer]] getRoutingLevel]
  set highest(pins) 0
  set highest(supply) 0
  set highest(signal) 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set level_of [[$box getTechLayer] getRoutingLevel]
        set highest(pins) [expr {max($highest(pins), $level_of)}]
      }
    }
  }
  set wired 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [$sbox getTechLayer]
        if {$layer ne "NULL"} {
          set highest(supply) [expr {max($highest(supply), [$layer getRoutingLevel])}]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer ne "NULL"} {
          set highest(signal) [expr {max($highest(signal), [$layer getRoutingLevel])}]
        }
      }
    }
  }
  set names {}
  foreach kind {pins supply signal} {
    set layer [$tech findRoutingLayer $highest($kind)]
    lappend names "$kind [expr {$layer eq {NULL} ? {none} : [$layer getName]}]"
  }
  if {!$wired} {
    lset names 2 "signal wires none yet"
  }
  pass_if {$highest(pins) <= $limit && $highest(supply) <= $limit && $highest(signal) <= $limit && $highest(pins) > 0} \
    "routing layers" "highest: [join $names {, }] (limit [dict get $target layer])"
}

# ----------------------------------------------------------------------------
# Top: channels and the M7 reservation
# ----------------------------------------------------------------------------
if {$level eq "bconv_tile"} {
  # Gaps between partitions that face each other with nothing between, and
  # the strips between the partitions and the core edge
  measure channels {
    set boxes {}
    foreach inst $macros {
      lappend boxes [list [$inst getName] [box_list [$inst getBBox]]]
    }
    set channels {}
    foreach first $boxes {
      foreach second $boxes {
        lassign $first name_a box_a
        lassign $second name_b box_b
        lassign $box_a ax0 ay0 ax1 ay1
        lassign $box_b bx0 by0 bx1 by1
        if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          set gap [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
        } elseif {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
          set gap [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
        } else {
          continue
        }
        set width [expr {$bx0 >= $ax1 ? [lindex $gap 2] - [lindex $gap 0] : [lindex $gap 3] - [lindex $gap 1]}]
        if {$width == 0} {
          continue
        }
        set blocked 0
        foreach third $boxes {
          if {[lindex $third 0] ni [list $name_a $name_b] && [overlaps $gap [lindex $third 1]]} {
            set blocked 1
          }
        }
        if {!$blocked} {
          lappend channels "$name_a to $name_b" $width
        }
      }
    }
    set x_low {}
    set y_low {}
    set x_high {}
    set y_high {}
    foreach entry $boxes {
      lassign [lindex $entry 1] x0 y0 x1 y1
      lappend x_low $x0
      lappend y_low $y0
      lappend x_high $x1
      lappend y_high $y1
    }
    lassign $core c0 d0 c1 d1
    foreach {edge width} [list \
      west  [expr {[tcl::mathfunc::min {*}$x_low] - $c0}] \
      south [expr {[tcl::mathfunc::min {*}$y_low] - $d0}] \
      east  [expr {$c1 - [tcl::mathfunc::max {*}$x_high]}] \
      north [expr {$d1 - [tcl::mathfunc::max {*}$y_high]}]] {
      if {$width > 0} {
        lappend channels "$edge strip" $width
      }
    }
    if {![llength $channels]} {
      error "no channel found between [llength $macros] partitions"
    }
    foreach {name width} $channels {
      pass_if {$width <= round($channel_limit * $dbu)} "channel" \
        [format "%-26s %7.3f um (limit %.0f um)" $name [expr {$width / double($dbu)}] $channel_limit]
    }
  }

  # Bands of M7 blockage, 4 um wide and 12 um apart, over the full height,
  # and no M7 strap or pin inside one
  measure "M7 reserved bands" {
    set m7 [$tech findLayer M7]
    lassign $die x0 y0 x1 y1
    set bands {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      if {[$box yMin] > $y0 || [$box yMax] < $y1} {
        continue
      }
      lappend bands [list [$box xMin] [$box xMax]]
    }
    set bands [lsort -integer -index 0 $bands]
    set pitch [expr {round($band_pitch_um * $dbu)}]
    set width [expr {round($band_width_um * $dbu)}]
    set problems {}
    if {![llength $bands]} {
      lappend problems "no full-height M7 blockage"
    } else {
      set start [lindex $bands 0 0]
      if {$start - $x0 >= $pitch} {
        lappend problems "first band starts at [microns $start] um"
      }
      set expected $start
      foreach band $bands {
        lassign $band low high
        if {$low != $expected} {
          lappend problems "band at [microns $low] um, expected [microns $expected] um"
          break
        }
        if {$high - $low != min($width, $x1 - $low)} {
          lappend problems "band at [microns $low] um is [microns [expr {$high - $low}]] um wide"
        }
        incr expected $pitch
      }
      if {$expected < $x1} {
        lappend problems "bands stop at [microns [lindex $bands end 1]] um"
      }
    }
    set intruders 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox getTechLayer] eq $m7} {
            foreach band $bands {
              if {[$sbox xMin] < [lindex $band 1] && [lindex $band 0] < [$sbox xMax]} {
                incr intruders
              }
            }
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            foreach band $bands {
              if {[$box xMin] < [lindex $band 1] && [lindex $band 0] < [$box xMax]} {
                incr intruders
              }
            }
          }
        }
      }
    }
    if {$intruders} {
      lappend problems "$intruders M7 straps or pins in a band"
    }
    pass_if {![llength $problems]} "M7 reserved bands" \
      [expr {[llength $problems] ? [join $problems {, }] : "[llength $bands] bands of [microns $width] um every [microns $pitch] um, none crossed"}]
  }
}

finish
