# ============================================================================
# bconv_tile.shift.sdc : tile constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partitions' timing views were written with these derates on their own
# cells and wires, so their late arcs are not derated a second time (derated
# twice, the transpose partition's clk to wr_idle read 25 ps later than
# flat timing). A view has one table for early and late, the late one, so
# early arcs are scaled by 0.95 / 1.05. Flat timing links the partitions'
# cells instead, and finds no view here.
set partition_views [get_lib_cells -quiet {*/bconv_xpose */bconv_lane}]
if {[llength $partition_views] > 0} {
  set_timing_derate -early 0.905 -cell_delay $partition_views
  set_timing_derate -late  1.0   -cell_delay $partition_views
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port but the clock
# ----------------------------------------------------------------------------
set inputs [get_ports {rst_n in_valid in_data* out_ready scan_en scan_in*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0    $inputs

set outputs [get_ports {in_ready out_valid out_data* err_parity scan_out*}]
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
