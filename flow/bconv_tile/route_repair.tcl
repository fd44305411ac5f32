# ============================================================================
# route_repair.tcl : the top's repair rounds on the routed database
# ============================================================================
# Each round is the common repair stage (flow/scripts/route_repair.tcl). The
# rounds named in port_hold_rounds (settings.tcl) then add the input-port
# hold step (port_hold.tcl) to the database that the round saved.

source $::env(PROJECT_DIR)/flow/scripts/route_repair.tcl

if {[info exists port_hold_rounds] && $round in $port_hold_rounds} {
  source $project/flow/$level/port_hold.tcl
}
