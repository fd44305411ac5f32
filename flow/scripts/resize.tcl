# ============================================================================
# resize.tcl : slew, capacitance and fanout repair
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# One tie cell a load, placed beside it
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# A buffer at every port that switches, so that the outside driver and load
# see one cell and the wire inside is driven by the flow's own buffers
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design
report_design_area

save_stage
