# ============================================================================
# pins.tcl : transpose partition pins by edge
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# Port names by pattern, in the order given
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
# The write beat comes from the top's west strip. Read ports, lane status and
# configuration face channel A and the lanes. Clock, reset and scan come from
# the south channel. Groups run south to north.
set_io_pin_constraint -pin_names [port_names {wr_valid wr_ready wr_idle wr_block wr_inject wr_limb* wr_group* wr_data*}] \
  -region left:* -group -order
set_io_pin_constraint -pin_names [port_names {rd_valid* rd_limb* rd_data* stat_free* cfg_*}] \
  -region right:* -group -order
set_io_pin_constraint -pin_names [port_names {clk rst_n err_parity scan_*}] \
  -region bottom:*

# South pins are on M3: on M5 they were placed before the grid, and
# scan_in[1] landed on a VSS strap in route-5.
place_pins -hor_layers $pin_layer -ver_layers M3 -min_distance 0.096

save_stage
