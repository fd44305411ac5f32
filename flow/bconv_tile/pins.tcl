# ============================================================================
# pins.tcl : streams on the west edge, clock, error and scan on the south
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# The input stream enters beside the transpose partition and the output
# stream leaves beside the south channel, each spread over its span. At the
# minimum spacing, the 258 input pins stood in 25 um and the 146 output pins
# in 14 um halfway up the west strip, and its vertical tracks overflowed there
# (run t2).
set block [ord::get_db_block]
set die_height [expr {[[$block getDieArea] dy] / 1000.0}]

set_io_pin_constraint -pin_names [port_names {out_valid out_ready out_data*}] \
  -region left:0-$output_span_top -group -order
set_io_pin_constraint -pin_names [port_names {in_valid in_ready in_data*}] \
  -region left:$input_span_bottom-$die_height -group -order

# South pins are free along the edge, so that each partition's scan pair
# lands below its own partition. They are on M3, which carries no strap: on
# M5 a pin can land on a strap of the grid, which is built after the pins.
set_io_pin_constraint -pin_names [port_names {clk rst_n err_parity scan_*}] \
  -region bottom:*

place_pins -hor_layers $pin_layer -ver_layers M3 -min_distance $pin_spacing

save_stage
