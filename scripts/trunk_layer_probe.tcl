# Probe of the clock trunk's layer, run by 'openroad -exit' outside the flow (see
# runs/clock_trunk.rst, "Trunk on M6"). With PROBE_BAND_LAYER set to M4 or M6 it reads a top's
# global-route database (5_1_grt.odb), gives the trunk nets the plan's guides with the long run on
# that layer (flow/latency_monitor/trunk_guides.tcl), routes the design in detail as the flow's
# route stage does, and writes the routed database. With PROBE_BAND_LAYER=none it reads a routed
# database as it is. Either way it then extracts the design with the platform's RC rules and
# writes PROBE_OUT/probe.spef, so that two trunks can be compared by the same extraction in
# scripts/clock_report.tcl. The figures are the probe's own, not sign-off's.
foreach name {PROBE_SOURCE PROBE_OUT PROBE_BAND_LAYER PROBE_ROOT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trunk_layer_probe: $name is not set"
  }
}
file mkdir $::env(PROBE_OUT)
read_db $::env(PROBE_SOURCE)
if {$::env(PROBE_BAND_LAYER) ne "none"} {
  set ::trunk_band_layer $::env(PROBE_BAND_LAYER)
  source $::env(PROBE_ROOT)/flow/latency_monitor/trunk_guides.tcl
  set_routing_layers -signal M2-M7
  detailed_route -output_drc $::env(PROBE_OUT)/route_drc.rpt -verbose 1
  write_db $::env(PROBE_OUT)/probe.odb
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PROBE_OUT)/probe.spef
puts "trunk_layer_probe: done, band $::env(PROBE_BAND_LAYER), source $::env(PROBE_SOURCE)"
