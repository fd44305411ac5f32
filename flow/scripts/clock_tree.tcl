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
# Hardened partitions stay on the builder's macro tree, which balances them
# by the insertion delay that their views give.
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    [$inst findITerm clk] disconnect
    incr srams
  }
}
puts "SRAM clock pins taken off the tree: $srams"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
set buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $buffer \
  -root_buf $buffer \
  -sink_clustering_enable \
  -repair_clock_nets

save_stage
