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
  # scan_en only changes under the 4 ns scan clock, so its paths, into the partitions' scan
  # enable trees too, get four functional cycles in the flow rather than one.
  # The scan shift bench asserts that no clock edge follows a change of scan_en within
  # these four cycles.
  set_multicycle_path -setup 4 -from [get_ports scan_en]
  set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The flow-state macro has only a typical view, so its delays carry a wider derate. The
# partition's views are written at the slow and fast corners and keep the common 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# DATA SLEW
# The partitions' timing views give their inputs no slew limit, and a long top wire into one
# reached 1.19 ns there unreported. The cells' own 320 ps limit is therefore set on every data
# pin of the clock, the partitions' inputs included.
set_max_transition -data_path 320 [get_clocks core_clk]

# PORT BUDGETS
# The telemetry and pipeline blocks' clocks are balanced to the mean arrival at our registers.
# Sign-off and the flow read the partitions as blocks, so that mean is the top's own registers'.
# Flat timing reads the partitions' netlists too, whose registers would join the mean, so it
# names sign-off's reference register in port_reference_pin instead.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pin]} {
  set outside [list -clock core_clk -reference_pin [get_pins $::port_reference_pin]]
} else {
  set outside [at_mean_arrival core_clk]
}

set event_ports [get_ports {event_valid event_data[*]}]
set_input_delay {*}$outside -max 425 $event_ports
set_input_delay {*}$outside -min 0 $event_ports

set_input_delay {*}$outside -max 613 [get_ports sample_ready]
set_input_delay {*}$outside -min 0 [get_ports sample_ready]

set sample_ports [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$outside -max 613 $sample_ports
set_output_delay {*}$outside -min 0 $sample_ports

# Scan ports carry no meaning in functional mode. They get 300 ps outside each way, so that every
# path through them stays timed while the top's chains, which end in the strip, reach the south
# edge.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# RESET
# rst_n is asserted asynchronously into the reset synchronizer, whose flops clear at once and
# release on the clock. Its wire to them is bounded to 500 ps and has no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
