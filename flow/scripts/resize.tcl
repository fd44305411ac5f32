# ============================================================================
# resize.tcl : slew, capacitance and fanout repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# One tie cell a load, placed beside it
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# scan_en is held at 0 in the functional mode, and repair leaves a constant
# net alone. It is freed for this stage, so that its fan-out of every scan
# flop gets a port buffer and a buffer tree. The timing repair that follows
# reads the constraints afresh.
unset_case_analysis [get_ports scan_en]
if {[info exists scan_enable_tree]} {
  source $project/flow/scripts/scan_enable_tree.tcl
}

# A buffer at every port that switches, so that the outside driver and load
# see one cell and the wire inside is driven by the flow's own buffers
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
report_design_area

save_stage
