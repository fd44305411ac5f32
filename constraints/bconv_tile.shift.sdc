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

# The partitions' timing views hold one table an arc, written from the late
# analysis of the routed partition, so their early arcs are too slow: with
# the common 0.95, the lanes' outputs reached the top's registers 28.6 ps
# later at SS and 17.1 ps later at FF than in flat timing, and the top read
# hold from them 14 to 21 ps too well (route-9's layout, views of route-10;
# runs/views.rst, section 5). Their early derate is 0.90, which brings both
# within 10 ps of flat timing at SS and FF. The late derate stays the common
# one. The figures are read by the flat-timing check as well.
#
# The transpose partition's arcs come nearer to their early delays than
# the lane's: with 0.90, its earliest output reached the top 13.3 ps earlier
# at SS (rd_data[89]) and 10.3 ps earlier at FF (wr_idle) than in flat
# timing, while the lanes stayed within 7.4 ps (run t6, release
# partitions). Its paths to the outputs run through weaker cells and longer
# wires behind its SRAM columns, where the late analysis's slews stretch
# the one table more. From those figures its early arcs are 0.924 (SS) and
# 0.940 (FF) of the view's; its early derate is 0.92, the lower.
set ::views_early_derate [dict create bconv_lane 0.90 bconv_xpose 0.92]
set ::views_late_derate  1.05
dict for {view_name view_derate} $::views_early_derate {
  set view_cells [get_lib_cells -quiet */$view_name]
  if {[llength $view_cells]} {
    set_timing_derate -early $view_derate -cell_delay $view_cells
  }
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
