# ============================================================================
# settings.tcl : floorplan and test settings of bconv_tile
# ============================================================================

set partitions {bconv_lane bconv_xpose}
set macro_lefs {}
set macro_libs {}
foreach partition $partitions {
  lappend macro_lefs $::env(BUILD_DIR)/$partition/$partition.lef
  lappend macro_libs $::env(BUILD_DIR)/$partition/${partition}_$corner.lib
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set channel_width 12.0

# The west strip holds the stream registers, the write formation and the
# configuration serializer, and is the densest of the channels: it gets the
# full 12 um, and channels A and B share the rest equally.
set west_strip_width 12.0
set core_margin   0.54

# The top's own cells fill about a third of the channels, and the placer
# spreads them a little denser than that, toward the partitions' pins.
set placement_density 0.45

# Chip reservation on M7: vertical bands 4 um wide in every 12 um
set band_pitch  12.0
set band_width  4.0
set band_offset 8.0

# Rows stop this far from each macro
set macro_halo 1.08

# Nets between the west strip and the east of the transpose partition are
# cut at its south corners by buffers of this cell (crossings.tcl).
set crossing_buffer BUFx4f_ASAP7_75t_R

# The partitions' clock pins are taken off the register tree and get a
# buffer each, tapped from the root (clock_tree.tcl, cts.tcl). The top's
# registers then sit near the partitions' own insertion delay (their views'
# clock tree paths, 210 to 240 ps at SS for the transpose partition).
set clock_taps_for_blocks 1

# The register tree has a root buffer at each south corner of the transpose
# partition (clock_tree.tcl).
set clock_side_roots u_xpose
set cts_cluster_diameter 20

# Clock gates whose enables miss setup on the routed database get delay
# buffers ahead of their clock pins, within their registers' launch slack
# (gate_skew.tcl, in the route repair stage).
set eco_gate_skew 1

# Clock pins more than 30 um from their tree buffer get a leaf buffer of
# their own, with repeaters on the way (clock_leaf.tcl, after the tree and
# again in the route repair stage): the builder hung channel registers on
# upper branch buffers in the south channel (route-6: 191.7 ps of clock
# slew at TT).
set clock_leaf 1

# The partitions' clock pins are balanced again against their routed views
# in the route repair stage (block_skew.tcl), which may differ from the views
# that the tree was built against.
set eco_block_skew 1

# Port registers more than 40 ps from the mean clock arrival at SS are moved
# up their branch or get delay buffers (port_skew.tcl, in the route repair
# stage). Route-7b signed off with 15 of them up to 82.8 ps from the mean.
set eco_port_skew 1

# A sink of a failing path far out on a wide net gets a buffer of its own
# (sink_split.tcl, in the route repair stage): route-11's clock-gate enable
# u_config.u_word_gate hung 74 um from the driver of a 44-pin net.
set eco_sink_split 1

# The clock steps above run in the first two of the three repair rounds;
# the last changes no clock net, so that its hold and setup repair works
# on a routed clock (route_repair.tcl).
set eco_clock_rounds {5_3 5_4}

# Route-6 signed off with 10 pins over the slew limit at SS and 31 at FF.
# Drivers within 15% of the limit take their SLVT twin in the repair stage
# (vt_slew.tcl); those still over its 5% margin are buffered.
set eco_vt_slew_margin 15

# The scan enable gets a designed tree in the resize stage: a branch for
# each lane queue and for each 30 um region, leaves of 16 SE pins
# (scan_enable_tree.tcl). In 60 um regions, trial rel-2b's leaf under the
# transpose partition drove its scan_en pin (12.6 fF) with ten flops spread
# over 52 um, and the pin signed off at 86 ps of slew at FF and 99 ps at TT
# against the view's 75 and 95 ps; the tree's nets are kept from repair.
set scan_enable_tree 1
set scan_enable_region 30.0

# Global route's repair works to 15% under the slew limit. Trial rel-2b's
# routed top had four nets of 110 um over lane 0 (channel registers to
# lane 1's rd_data) at 324 to 348 ps of slew at SS against 320 ps, which
# global route estimated at 300 to 316 ps; none of the three repair rounds
# touched them (its repair_design, run on the extracted parasitics, did not
# take up those nets), so they reached sign-off.
set route_slew_margin 15

# ... and repairs slew once more after its timing repair (global_route.tcl).
set route_slew_after_timing 1

# The repair stage's hold margin. Trial rel-2b's third round worked to the
# default 3 ps and signed off at +0.3 ps of hold at FF; route-11's flat
# timing had +0.1 ps.
set eco_hold_margin 6

# Input-port hold step of the last repair round (port_hold.tcl). Flat
# timing counts the port budgets from the mean arrival of all registers,
# the partitions' included, which lay 34.4 to 35.7 ps (SS) and 11.9 to
# 12.0 ps (FF) before the top's own reference in rel-6 (both revisions).
# The targets are those figures and 8 ps more, so that flat timing keeps
# 8 ps of hold on every input-port path. One BUFx2 adds about 9 ps at FF
# and 18 ps at SS; an endpoint with less than 50 ps of setup slack at SS
# gets none.
set port_hold_rounds     {5_5}
set port_hold_target     {slow 44 fast 20}
set port_hold_cell       BUFx2_ASAP7_75t_R
set port_hold_setup_room 50
set port_hold_steps      4

# Highest routing and supply layer of the level
set top_layer M7

# ----------------------------------------------------------------------------
# Pins and test
# ----------------------------------------------------------------------------
set pin_layer   M4
set pin_spacing 0.24

# Output pins below this height (um), input pins above the other
set output_span_top   40.0
set input_span_bottom 44.0
set scan_chains 2
set scan_edge   south
