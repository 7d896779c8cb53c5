# CLOCK
create_clock -name core_clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Functional mode holds scan_en low. The flow sets SCAN_ENABLE_FREE to leave it free, so that
# shift paths are timed at this clock and get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en only changes under the 4 ns scan clock, so its tree to every SE pin gets four
  # functional cycles in the flow rather than one.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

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
set outside [at_mean_arrival core_clk]

set probe_ports [get_ports {probe_* cfg_* rst_n}]
set_input_delay {*}$outside -max 300 $probe_ports
set_input_delay {*}$outside -min 0 $probe_ports

# room leaves a flop and must reach the pin within 125 ps of the clock.
set_output_delay {*}$outside -max 790 [get_ports room]
set_output_delay {*}$outside -min 0 [get_ports room]

# commit arrives from the top's priority encoder and leaves 370 ps inside.
set_input_delay {*}$outside -max 545 [get_ports commit]
set_input_delay {*}$outside -min 0 [get_ports commit]

set result_ports [get_ports result_*]
set_output_delay {*}$outside -max 765 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# Scan ports carry no meaning in functional mode. They get the probe inputs' budget, and the
# outputs half the cycle, which the chains' last flops meet without a flop of their own, so
# that every path through them stays timed.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 470 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
