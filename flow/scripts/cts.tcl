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
  if {[$master isBlock] && ([string match fakeram* [$master getName]] ||
                            [info exists clock_taps_for_blocks])} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne "NULL"} {
      error "[$inst getName]: the macro's clock pin is already connected"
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
    # Beside the pin: an SRAM's 1 um beyond the edge that holds the pin, a
    # partition's outside the partition, west of a pin on its west edge,
    # below one on its south edge
    set macro_box [[$iterm getInst] getBBox]
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
      if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
        $clock_buffer setLocation [expr {$x - 1000}] $y
      } else {
        $clock_buffer setLocation [expr {$x + 1000}] $y
      }
    } elseif {$x - [$macro_box xMin] < $y - [$macro_box yMin]} {
      $clock_buffer setLocation [expr {[$macro_box xMin] - 2000}] $y
    } else {
      $clock_buffer setLocation $x [expr {[$macro_box yMin] - 2000}]
    }
    $clock_buffer setPlacementStatus PLACED
    incr index
  }

  # The builder crashed while placing a dummy load (placeDummyCell, signal
  # 11) on the partitions' tree at the top, a star of five buffers, and on
  # a level's SRAMs where they split unevenly (sram_tree_without_dummy_loads).
  set tree_options {}
  if {[info exists clock_taps_for_blocks] || [info exists sram_tree_without_dummy_loads]} {
    lappend tree_options -dont_use_dummy_load
  }
  clock_tree_synthesis \
    -clk_nets [$sram_root getName] \
    -buf_list $buffer \
    -root_buf $buffer \
    -repair_clock_nets {*}$tree_options
}

constrain_built_tree
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partitions' clock pins against the registers (the top)
# ----------------------------------------------------------------------------
# A partition's registers are clocked its view's late clock tree path after
# its pin. Each partition's buffer gets a chain of delay buffers ahead of it,
# so that its registers sit at the top's mean register latency at SS. With
# the star alone, the lanes' registers came 80 ps before the top's (run t2),
# and the result queues, which take the lanes' outputs directly, missed hold
# by up to 93 ps.
proc view_tree_path {master} {
  set file [open $::env(BUILD_DIR)/$master/${master}_SS.lib]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} \
          $text -> value]} {
    error "no max_clock_tree_path in the SS view of $master"
  }
  return [expr {$value * 1e-12}]
}

proc pin_latency {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $found clk slow]
}

if {[info exists clock_taps_for_blocks]} {
  set delay_master [[ord::get_db] findMaster $buffer]
  set step 21e-12
  for {set round 1} {$round <= 3} {incr round} {
    lassign [::clock_arrival::measure clk] name pins means
    set target [dict get $means slow]
    set added 0

    # A partition whose registers come after the top's mean even without a
    # delay buffer can't be brought earlier here, so the top's register
    # tree is delayed instead: delay buffers between the clock port and
    # the roots of the register tree, which moves the top's mean and
    # leaves the partitions' taps where they are. With views that counted
    # their wires (route-8), the partitions' late tree paths rose from 195
    # and 210 ps to 262 and 293 ps at SS, past the top's mean.
    set latest -1
    foreach iterm $sram_pins {
      set master [[$iterm getInst] getMaster]
      if {[string match fakeram* [$master getName]]} {
        continue
      }
      set latest [expr {max($latest, [pin_latency $iterm] + [view_tree_path [$master getName]])}]
    }
    set root_count [expr {int(round(($latest - $target) / $step))}]
    puts [format "round %d register tree  latest partition %.1f ps, top mean %.1f ps, %d delay buffers" \
      $round [expr {$latest * 1e12}] [expr {$target * 1e12}] [expr {max($root_count, 0)}]]
    if {$latest > 0 && $root_count > 0} {
      if {$root_count > 8} {
        error "cts: the register tree would take $root_count delay buffers"
      }
      set port_net [$clock_port getNet]
      set roots {}
      foreach other [$port_net getITerms] {
        if {[[$other getInst] getName] ne "sram_clock_tap" && [$other isInputSignal]} {
          lappend roots $other
        }
      }
      lassign [[lindex $roots 0] getAvgXY] found x y
      set net $port_net
      for {set n 0} {$n < $root_count} {incr n} {
        set delay [odb::dbInst_create $block $delay_master "register_root_delay_${round}_$n"]
        set next [odb::dbNet_create $block "register_root_delay_${round}_${n}_net"]
        $next setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $next
        $delay setLocation [expr {int($x) - 1000}] [expr {int($y)}]
        $delay setPlacementStatus PLACED
        set net $next
      }
      foreach root $roots {
        $root disconnect
        $root connect $net
      }
      estimate_parasitics -placement
      continue
    }

    foreach iterm $sram_pins {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set late [expr {[pin_latency $iterm] + [view_tree_path $master]}]
      set count [expr {int(round(($target - $late) / $step))}]
      puts [format "round %d %-10s registers %.1f ps, top mean %.1f ps, %d delay buffers" \
        $round [$inst getName] [expr {$late * 1e12}] [expr {$target * 1e12}] $count]
      if {$count <= 0} {
        continue
      }
      set clock_buffer ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set clock_buffer [$other getInst]
        }
      }
      set input [$clock_buffer findITerm A]
      set net [$input getNet]
      lassign [$clock_buffer getLocation] x y
      for {set n 0} {$n < $count} {incr n} {
        set delay [odb::dbInst_create $block $delay_master \
          "[$clock_buffer getName]_delay_${round}_$n"]
        set next [odb::dbNet_create $block "[$clock_buffer getName]_delay_${round}_${n}_net"]
        $next setSigType CLOCK
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $next
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        set net $next
      }
      $input disconnect
      $input connect $net
      incr added $count
    }
    if {!$added} {
      break
    }
    estimate_parasitics -placement
  }
}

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

# Port budgets from the mean arrival with the tree's wire estimates
constrain_built_tree
report_stage _tree

repair_timing -setup -setup_margin 10 -repair_tns 100
set hold_margin [expr {[info exists cts_hold_margin] ? $cts_hold_margin : 10}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30

detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_cts -out_file $build/reports/4_1_cts_tree.rpt
report_stage

save_stage
