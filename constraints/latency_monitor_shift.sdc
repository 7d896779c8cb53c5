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
# The flow-state macro has only a typical view, so its delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DATA SLEW
# The partitions' timing views give their inputs no slew limit, so the cells' own 320 ps limit
# is set on every data pin of the clock, the partitions' inputs included.
set_max_transition -data_path 320 [get_clocks scan_clk]

# PORT BUDGETS
# From the mean arrival at the top's own registers. Flat timing, which reads the partitions'
# netlists too, names sign-off's reference register in port_reference_pin instead.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  set outside [list -clock scan_clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival scan_clk]
}

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 1000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The functional ports keep their functional budgets, since the same flops take and drive them
# on the shift clock.
set event_ports [get_ports {event_valid event_data[*]}]
set_input_delay {*}$outside -max 425 $event_ports
set_input_delay {*}$outside -min 0 $event_ports
set_input_delay {*}$outside -max 613 [get_ports sample_ready]
set_input_delay {*}$outside -min 0 [get_ports sample_ready]
set sample_ports [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$outside -max 613 $sample_ports
set_output_delay {*}$outside -min 0 $sample_ports

# RESET
# rst_n is asserted asynchronously into the reset synchronizer, whose flops clear at once and
# release on the clock. Its wire to them is bounded to 500 ps and has no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
