# ============================================================================
# cts.tcl : clock tree, propagated timing repair at SS and FF
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
load_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------
# The builder would give the SRAMs a macro tree of their own, balanced only
# coarsely against the flops. Their clock pins are taken off the net here and
# hung on the register tree once it is built. Hardened partitions stay on the builder's macro tree,
# which balances them by the insertion delay that their views give.
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_pins] / 2}]"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $buffer \
  -root_buf $buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------
# Candidates are the tree's buffers that reach flops through buffers alone.
# Those with a clock gate anywhere below are left out, because the SRAM's
# load would delay the gated branches against the rest.
proc tree_buffers {net} {
  set buffers {}
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      # Dummy loads that balance the tree drive nothing.
      if {[output_net $inst] eq "NULL"} {
        continue
      }
      lassign [tree_buffers [output_net $inst]] below below_gated
      set buffers [concat $buffers $below]
      if {$below_gated} {
        set gated 1
      } else {
        lappend buffers $inst
      }
    } elseif {[string match ICG* $master]} {
      set gated 1
    }
  }
  return [list $buffers $gated]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
}

proc distance {inst iterm} {
  lassign [$iterm getAvgXY] found x y
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Clock arrival at a tree buffer's output, in ps, for one corner
proc arrival {inst name} {
  set pin [get_pins [$inst getName]/Y]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk $name]]
}

# Each SRAM first joins the nearest leaf, as a flop would.
set candidates {}
foreach {iterm root} $sram_pins {
  set buffers [lindex [tree_buffers $root] 0]
  dict set candidates $iterm $buffers
  set nearest [lindex [lsort -real -index 1 [lmap candidate $buffers {list $candidate [distance $candidate $iterm]}]] 0 0]
  $iterm connect [output_net $nearest]
}

constrain_built_tree
estimate_parasitics -placement

# Its write data and address come from registers beside it, whose launch
# can be the earliest in the tree, and the SRAM's 50 ps hold would take about
# five buffers on every input at FF. An SRAM short of hold therefore gets a
# buffer of its own beside its clock pin, fed from the nearest tree net that
# is early enough for the hold goal while setup into the SRAM keeps its
# margin. The buffer keeps the SRAM's 25 fF off that net.
set hold_goal   15
set setup_keep  50

# Delay of the SRAM's own buffer at each corner
set buffer_fast 15
set buffer_slow 30

set moves {}
foreach {iterm root} $sram_pins {
  set inst  [$iterm getInst]
  set hold  inf
  set setup inf
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set hold  [expr {min($hold,  [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  if {$hold >= $hold_goal} {
    continue
  }
  set leaf     [driver [$iterm getNet]]
  set fast_now [arrival $leaf fast]
  set slow_now [arrival $leaf slow]

  set best ""
  foreach candidate [dict get $candidates $iterm] {
    set earlier_fast [expr {$fast_now - [arrival $candidate fast] - $buffer_fast}]
    set earlier_slow [expr {$slow_now - [arrival $candidate slow] - $buffer_slow}]
    if {$earlier_fast < $hold_goal - $hold || $earlier_slow > $setup - $setup_keep} {
      continue
    }
    set d [distance $candidate $iterm]
    if {$best eq "" || $d < $best_distance} {
      set best $candidate
      set best_distance $d
    }
  }
  if {$best ne ""} {
    lappend moves $iterm $best
  }
  puts [format "%-36s hold %6.1f ps, setup %6.1f ps, fed from %s" [$inst getName] $hold $setup \
    [expr {$best eq "" ? [$leaf getName] : [$best getName]}]]
}

# Timing is read for every SRAM before the first buffer goes in.
set master [[ord::get_db] findMaster $buffer]
set index 0
foreach {iterm source} $moves {
  lassign [$iterm getAvgXY] found x y
  set clock_buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clk_$index]
  $net setSigType CLOCK
  [$clock_buffer findITerm A] connect [output_net $source]
  [$clock_buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $clock_buffer setLocation $x $y
  $clock_buffer setPlacementStatus PLACED
  incr index
}

# ----------------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_stage _tree

repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts_tree.rpt
report_stage

save_stage
