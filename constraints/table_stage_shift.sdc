# CLOCK
create_clock -name scan_clk -period 4000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Shift mode holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has only a typical view, so its delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# Timing views for the top are written with TIMING_VIEWS set, without a driver on the clock
# port, because the view writer would count that cell into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The functional ports keep their functional budgets, since the top's flops drive and take
# them on the same clock edge in shift too.
set functional_inputs [get_ports {probe_* cfg_* rst_n}]
set_input_delay {*}$outside -max 300 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_input_delay {*}$outside -max 545 [get_ports commit]
set_input_delay {*}$outside -min 0 [get_ports commit]
set_output_delay {*}$outside -max 790 [get_ports room]
set_output_delay {*}$outside -min 0 [get_ports room]
set_output_delay {*}$outside -max 765 [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]
