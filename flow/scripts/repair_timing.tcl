# ============================================================================
# repair_timing.tcl : setup repair with ideal clocks, then slew once more
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

# ----------------------------------------------------------------------------
# Setup, functional mode
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100

# Buffers that repair drops over a macro go to the nearest free row, which at
# the top can be 60 um away across a partition. Displacements are in um.
detailed_placement -max_displacement {100 100}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------
# Resizing and legalization leave a few wires over their slew limit. scan_en
# is freed again, as in the resize stage, so that its tree is repaired too.
# Without a margin, repair left the long nets that cross a partition at the
# top up to 24 ps over the limit.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

detailed_placement -max_displacement {100 100}
check_placement -verbose

save_stage
