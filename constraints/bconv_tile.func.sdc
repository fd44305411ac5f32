# ============================================================================
# bconv_tile.func.sdc : tile constraints, functional mode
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

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Input stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 450 [get_ports {in_valid in_data*}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 500 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# ----------------------------------------------------------------------------
# Output stream
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 450 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]
set_output_delay {*}$outside -max 500 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data*}]

# ----------------------------------------------------------------------------
# Error flag
# ----------------------------------------------------------------------------
set_output_delay {*}$outside -max 350 [get_ports err_parity]
set_output_delay {*}$outside -min 0   [get_ports err_parity]

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------
set_input_delay  {*}$outside -max 500 [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
