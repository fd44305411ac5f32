# ============================================================================
# finish.tcl : fill, final database, netlist, GDS and picture
# ============================================================================

source $::env(PROJECT_DIR)/flow/scripts/corners.tcl
set ::clock_tree_built 1
load_stage

set reports $build/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
# Each gap is filled with cells of its neighbours' threshold voltage.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------
write_db  $build/6_final.odb
write_def $build/6_final.def

# Cells without a Liberty view (taps and fill) stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout finds the LEFs from the technology file, relative to the DEF's
# folder, so the technology file is written beside the DEF.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set lefs [concat $lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt \
  --output $build/6_final.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build

set gds_files {}
foreach vt {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
if {[info exists partitions]} {
  foreach partition $partitions {
    lappend gds_files $::env(BUILD_DIR)/$partition/6_final.gds
  }
}

# The fakeram macros have an abstract only, and stay empty in the stream.
exec env GDS_ALLOW_EMPTY=fakeram.* klayout -zz \
  -rd design_name=$level \
  -rd in_def=$build/6_final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$build/6_final.gds \
  -rd tech_file=$build/6_final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
save_image -width 800 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $reports/$level.png
