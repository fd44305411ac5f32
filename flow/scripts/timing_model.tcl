# ============================================================================
# timing_model.tcl : Liberty view of a placed partition at one corner
# ============================================================================

# One corner is loaded a session, because with several the fast view gets
# the slow corner's clock-to-output.
source $::env(PROJECT_DIR)/flow/scripts/open.tcl
load_stage

estimate_parasitics -placement
set view $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# ----------------------------------------------------------------------------
# Ideal clock
# ----------------------------------------------------------------------------
# The placed partition has no clock tree yet, and every level is timed with
# an ideal clock. write_timing_model still counts the bare clock net into the
# clock tree path (over 3 ns on the lane), so that path is set to zero here.
set file [open $view]
set lines [split [read $file] "\n"]
close $file

set tree_path 0
set file [open $view w]
foreach line $lines {
  if {[string match "*timing_type : m??_clock_tree_path;*" $line]} {
    set tree_path 1
  } elseif {[string match "*timing()*" $line] || [string match "*pin(*" $line]} {
    set tree_path 0
  }
  if {$tree_path} {
    regsub {values\("[^"]*"\)} $line {values("0.0")} line
  }
  puts $file $line
}
close $file
