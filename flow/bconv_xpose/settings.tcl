# ============================================================================
# settings.tcl : floorplan and test settings of bconv_xpose
# ============================================================================

set macro_lefs [list $platform/lef/fakeram7_256x32.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x32.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Columns of three banks, 2.16 um apart, set the height. The width follows
# from the utilization.
set target_utilization 0.46
set die_height         133.92
set core_margin        0.54

# The placer packs the logic a little above the utilization target, so
# that repair has room where the cells are dense.
set placement_density  0.56
set placement_growth   1.04

# Rows stop 0.54 um from each bank (two rows). With the platform's 1.08 um
# the halos took 1.7 of the 3.5 thousand um2 beside the banks, the logic
# stood at about 76% in what was left, and global routing overflowed over
# the west column.
set macro_halo 0.54

# The router lands M2 vias on the M3 track next to a bank's side, 13 nm from
# the bank's M2 obstruction, and could not clear five of them in 64
# iterations. That track is blocked along both sides of every bank.
set side_track_blockage M3

# Between banks that stand back to back (0.28 um apart) the router left an
# M4 spacing marker against a bank in route-5, so the banks' obstruction
# layers are blocked across gaps narrower than 1 um.
set macro_gap_blockage {{M1 M2 M3 M4} 1.0}

# Repair margins. Route-5 signed off with 9 pins over the slew limit at SS
# and two scan shift endpoints 1.3 ps short of hold at FF. Hold gets its
# margin after the tree, where the buffers are placed before routing: at
# global route a margin of 15 ps resized about 600 hold buffers into their
# neighbours, legalization moved the partition's cells by 9,790 um in all,
# and the incremental global route did not end in 35 minutes (run x7).
set route_slew_margin 20
set cts_hold_margin   15

# Route-6 signed off with five pins of one scan-enable net 1.3 ps over the
# slew limit at FF, which the repair stage's default margin of 5% did not
# catch. At 15% the stage buffered seven nets, and its detailed route
# reopened 1,264 markers. Drivers within 15% of the limit take their SLVT
# twin instead, which needs no routing (vt_slew.tcl).
set eco_vt_slew_margin 15

# With banks 4 and 11 facing the scheduler, the SRAM clock tree splits the
# banks 7 and 9, and the builder crashed placing a dummy load to balance
# them. The tree is built without dummy loads.
set sram_tree_without_dummy_loads 1

# Highest routing and supply layer of the level
set top_layer M6

# ----------------------------------------------------------------------------
# Pins and test
# ----------------------------------------------------------------------------
set pin_layer   M4
set scan_chains 2
set scan_edge   south

# The scan enable gets a designed tree (scan_enable_tree.tcl), in 30 um
# regions of leaves of 16 pins. Left to repair_design, the staging
# registers' SE pins hung on one 63-pin net along the west edge, 30 um long,
# which signed off 12 ps over the slew limit at FF in the release run's
# first attempt, and the repair stage's buffering did not mend it.
set scan_enable_tree   1
set scan_enable_region 30.0

# Spare cells for the scheduler's ECO, about twice its 60 gates and 4 flops
set spare_cells {
  NAND2x1_ASAP7_75t_L  24
  NOR2x1_ASAP7_75t_L   24
  INVx1_ASAP7_75t_L    16
  AOI22x1_ASAP7_75t_L  16
  OAI22x1_ASAP7_75t_L  16
  XOR2x1_ASAP7_75t_L   8
  SDFHx1_ASAP7_75t_L   8
}
set spare_region u_sched

# The detailed route takes the tree's nets at the default spacing
# (detail_route.tcl).
set detail_route_drop_ndr 1
