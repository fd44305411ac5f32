# ============================================================================
# pins.tcl : every lane pin on the west edge
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# ----------------------------------------------------------------------------
# West edge, south to north
# ----------------------------------------------------------------------------
# The results leave at the south, toward the result queues in the south
# channel, and the read ports come in at the north.
set order {
  res_data* res_target* res_valid*
  res_ready res_idle err_parity stat_free
  scan_* rst_n clk
  cfg_*
  rd_data* rd_limb* rd_valid*
}
set pins {}
foreach pattern $order {
  set group {}
  foreach port [get_ports $pattern] {
    lappend group [get_full_name $port]
  }
  lappend pins {*}[lsort -dictionary $group]
}
set_io_pin_constraint -pin_names $pins -region left:* -group -order
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 0.096

save_stage
