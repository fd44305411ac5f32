# ============================================================================
# pdn.tcl : transpose partition power grid, M1 rails to M6 straps
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid, supply pins on M6
# ----------------------------------------------------------------------------
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Banks: their M4 supply bars join the M5 straps that cross them
# ----------------------------------------------------------------------------
# The grid's halo is half the rows' halo in y, so that the rail at the
# edge of the last row keeps its vias. With both equal, pdngen dropped them
# along the macros' south edges, and the cells there drew their current
# through 20 um of M1 and M2 rail.
define_pdn_grid -name banks -macro -cells fakeram7_256x32 -halo {0.54 0.27}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

save_stage
