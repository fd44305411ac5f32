# ============================================================================
# clock_tree.tcl : the register tree
# ============================================================================
# The SRAMs' own tree is built by the next stage, in a session of its own,
# because a second tree build in one session fails its characterization
# (CTS-0065).

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
load_stage

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------
# The builder would put the SRAMs on the register tree's macro branch,
# balanced only coarsely against the flops. Their clock pins are taken off
# the net here and get a tree of their own once the register tree is built.
# A level may take its hardened partitions off too (clock_taps_for_blocks):
# at the top, the builder's macro tree padded their clock pins to 365 to
# 594 ps and the top's registers to 633 ps behind them (tile-1).
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ([string match fakeram* [$master getName]] ||
                            [info exists clock_taps_for_blocks])} {
    [$inst findITerm clk] disconnect
    incr srams
  }
}
puts "macro clock pins taken off the tree: $srams"

# ----------------------------------------------------------------------------
# Roots by side of a partition (the top)
# ----------------------------------------------------------------------------
# The tree builder draws its branches straight, as if no partition stood in
# the way. At the top, branches from the south edge to the registers west
# and east of the transpose partition were routed around it: a leaf buffer
# drove 80 fF, and at global route the registers' latency spread over 436 ps
# (run t2). The clock is therefore split like the signals: the registers
# west of the partition hang on a root buffer at its south-west corner, those
# east of it on one at its south-east corner, and the builder makes a tree
# below each, joined along the south channel.
if {[info exists clock_side_roots]} {
  set partition [$block findInst $clock_side_roots]
  set box [$partition getBBox]
  set clock_net [[$block findBTerm clk] getNet]
  set root_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set row_y [expr {[$box yMin] - 4000}]
  foreach {side x} [list W [expr {[$box xMin] - 4000}] E [expr {[$box xMax] + 4000}]] {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {($side eq "W" && $load_x < [$box xMin]) || ($side eq "E" && $load_x > [$box xMax])} {
        lappend loads $iterm
      }
    }
    set root [odb::dbInst_create $block $root_master clock_root_$side]
    set net [odb::dbNet_create $block clk_$side]
    $net setSigType CLOCK
    [$root findITerm A] connect $clock_net
    [$root findITerm Y] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    $root setLocation $x $row_y
    $root setPlacementStatus PLACED
    puts "clock root $side: [llength $loads] clock pins"
  }
  detailed_placement -max_displacement {100 100}
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# A level may bound the diameter of the leaf clusters (cts_cluster_diameter,
# in um): at the top, one leaf buffer took the free registers of channels A
# and B together, 110 um apart across a lane, and drove 87 fF at global
# route (run t2).
set buffer BUFx12_ASAP7_75t_L
set tree_options {}
if {[info exists cts_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $cts_cluster_diameter
}
clock_tree_synthesis \
  -buf_list $buffer \
  -root_buf $buffer \
  -sink_clustering_enable \
  -repair_clock_nets {*}$tree_options

if {[info exists clock_leaf]} {
  # The leaves' starts are chosen by arrival: the tree is timed as built.
  constrain_built_tree
  estimate_parasitics -placement
  source $project/flow/scripts/clock_leaf.tcl
  detailed_placement
}

save_stage
