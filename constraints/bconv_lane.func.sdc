# ============================================================================
# bconv_lane.func.sdc : lane partition constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Inputs, launched by registers of the top
# ----------------------------------------------------------------------------
set inputs [get_ports {rst_n rd_* cfg_* res_ready scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $inputs
set_input_delay {*}$outside -min 0   $inputs

# ----------------------------------------------------------------------------
# Outputs, each a register of the lane
# ----------------------------------------------------------------------------
set outputs [get_ports {stat_free res_valid* res_data* res_target* res_idle err_parity scan_out*}]
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0   $outputs
