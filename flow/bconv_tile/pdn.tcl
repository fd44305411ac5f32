# ============================================================================
# pdn.tcl : tile power grid, M6 over the lanes, M7 between the bands
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid, supply pins on M7
# ----------------------------------------------------------------------------
# The M7 pair stands 2.0 and 4.544 um into every 12 um, clear of the reserved
# band from 8 to 12 um. Offsets count from the core's edge to a strap's centre.
set m7_offset [expr {2.0 - $core_margin}]

define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0   -pitch $band_pitch -offset $m7_offset -extend_to_boundary

# Three more M7 straps in every 12 um: VDD at 0.6 and 6.1 um, VSS at 7.4 um.
# A partition's abstract loads its current at the ends and the middle of
# each M6 supply pin, and the transpose partition's middle falls in a
# reserved band, so the straps stand as close to those points as the bands
# allow.
foreach {net centre} {VDD 0.6 VDD 6.1 VSS 7.4} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $band_pitch \
    -offset [expr {$centre - $core_margin}] -nets $net -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 are spread to the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Lanes bring their supply out on M5, which the M6 straps cross. The
# transpose partition brings it out on M6, which the M7 straps cross.
define_pdn_grid -name lanes -macro -cells bconv_lane -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name xpose -macro -cells bconv_xpose -halo {0 0 0 0}
add_pdn_connect -grid xpose -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

save_stage
