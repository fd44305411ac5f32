# ============================================================================
# cts.tcl : SRAM clock tree, propagated timing repair at SS and FF
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
load_stage

set block [ord::get_db_block]
set buffer BUFx12_ASAP7_75t_L

# The SRAMs' clock pins, left open by the register tree's stage
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      error "[$inst getName]: the SRAM's clock pin is already connected"
    }
    lappend sram_pins $iterm
  }
}

# ----------------------------------------------------------------------------
# SRAM clock tree
# ----------------------------------------------------------------------------
# An SRAM's write data and address come from registers beside it, and its
# hold time is 50 ps (55 with the typical-only derate), against about 50 ps
# of clock-to-output and one gate from those registers. Clocked with the
# registers, every SRAM input would need hold buffers, which crowd the
# channels beside the macros. The SRAMs therefore get a tree of their own,
# tapped from the root beside the clock pin: it is a few buffers shorter
# than the register tree, so the SRAMs are clocked earlier than the
# registers that feed them, and their outputs, 218 ps after the clock, still
# reach the next registers after those registers' hold window.
#
# Each SRAM has a buffer of its own beside its clock pin, since the pin is
# 25 fF, as much as a leaf net's forty flops; the builder then balances the
# buffers' small inputs as it would flops.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}

if {[llength $sram_pins]} {
  set master [[ord::get_db] findMaster $buffer]
  set clock_port [$block findBTerm clk]
  set port_box [[lindex [$clock_port getBPins] 0] getBBox]

  set tap [odb::dbInst_create $block $master sram_clock_tap]
  set sram_root [odb::dbNet_create $block sram_clock_root]
  $sram_root setSigType CLOCK
  [$tap findITerm A] connect [$clock_port getNet]
  [$tap findITerm Y] connect $sram_root
  $tap setLocation [$port_box xMin] [expr {[$port_box yMax] + 2160}]
  $tap setPlacementStatus PLACED

  set index 0
  foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    set clock_buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clk_$index]
    $net setSigType CLOCK
    [$clock_buffer findITerm A] connect $sram_root
    [$clock_buffer findITerm Y] connect $net
    $iterm connect $net
    $clock_buffer setLocation [expr {$x - 1000}] $y
    $clock_buffer setPlacementStatus PLACED
    incr index
  }

  clock_tree_synthesis \
    -clk_nets [$sram_root getName] \
    -buf_list $buffer \
    -root_buf $buffer \
    -repair_clock_nets
}

constrain_built_tree
estimate_parasitics -placement

# Each SRAM's worst input slack after its tree, for the log
foreach iterm $sram_pins {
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
  puts [format "%-36s hold %6.1f ps, setup %6.1f ps" [$inst getName] $hold $setup]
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
