set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {$pattern eq [$bterm getName] || [string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# NORTH EDGE
# From west to east: probe, configuration, the centre group and the results. room and commit
# sit at the centre, beside clk and rst_n, to keep the commit loop across the top short.
set probe [port_names $block {probe_valid probe_kind probe_index* probe_slot* probe_tag* probe_timestamp*}]
set config [port_names $block {cfg_enable cfg_age_limit*}]
set centre [port_names $block {room clk rst_n commit}]
set results [port_names $block {result_valid result_count* result_evicted result_newest* result_largest*}]

set corner 2.0
set middle [expr {$die_width / 2}]
set centre_half 1.5
set west_end [expr {$middle - $centre_half}]
set probe_end [expr {$corner + ($west_end - $corner) * [llength $probe] / ([llength $probe] + [llength $config])}]

set_io_pin_constraint -region top:$corner-$probe_end -group -order -pin_names $probe
set_io_pin_constraint -region top:$probe_end-$west_end -group -order -pin_names $config
set_io_pin_constraint -region top:$west_end-[expr {$middle + $centre_half}] -group -order -pin_names $centre
set_io_pin_constraint -region top:[expr {$middle + $centre_half}]-[expr {$die_width - $corner}] \
  -group -order -pin_names $results

# SOUTH EDGE
# Chain k takes the k-th quarter from the west, in at its west half and out at its east half,
# as the stitch runs each chain north and back south. scan_en sits at the middle.
set quarter [expr {($die_width - 2 * $corner) / 4}]
foreach chain {0 1 2 3} {
  set west [expr {$corner + $chain * $quarter + 1}]
  set east [expr {$corner + ($chain + 1) * $quarter - 1}]
  set split [expr {($west + $east) / 2}]
  set_io_pin_constraint -region bottom:$west-$split -pin_names [port_names $block "scan_in\[$chain\]"]
  set_io_pin_constraint -region bottom:$split-$east -pin_names [port_names $block "scan_out\[$chain\]"]
}
set_io_pin_constraint -region bottom:[expr {$middle - 0.8}]-[expr {$middle + 0.8}] -pin_names scan_en

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance $corner \
  -min_distance 2 -min_distance_in_tracks
