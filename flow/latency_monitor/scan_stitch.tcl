# The reset synchronizer's flops have an asynchronous reset, so they are no scan flops and never
# end a chain.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
source $::env(PROJECT_ROOT)/flow/latency_monitor/reset_place.tcl

# PARTITION CHAINS
# Chain 4P+b runs through u_stageP's chain b and then a segment of the top's own flops, so that
# all twenty chains are about as long. The segment goes behind the partition chain, so that the
# partitions' scan inputs stay on their ports, and it ends on a flop of the event bus, which is a
# port register already: a segment's last flop drives a scan output port, and any other flop
# there would join the registers at the ports with its own clock arrival. The lengths come from
# the partition's own stitch report.
if {![info exists ::env(SCAN_STAGE_REPORT)]} {
  error "scan_stitch: SCAN_STAGE_REPORT, the partition's stitch report, is not set"
}
set stage_report [open $::env(SCAN_STAGE_REPORT)]
set stage_lines [split [string trim [read $stage_report]] \n]
close $stage_report
if {[lrange [split [lindex $stage_lines 0] \t] 0 2] ne {chain flops inverted}} {
  error "scan_stitch: $::env(SCAN_STAGE_REPORT) is not a scan chain report"
}
set stage_chains {}
foreach line [lrange $stage_lines 1 end] {
  lassign [split $line \t] chain flops inverted first last
  if {![string is integer -strict $chain] || ![string is integer -strict $flops] || $inverted ni {yes no}
      || $last eq ""} {
    error "scan_stitch: cannot read '$line' in $::env(SCAN_STAGE_REPORT)"
  }
  dict set stage_chains $chain [list $flops $inverted $first]
}
if {[lsort -integer [dict keys $stage_chains]] ne {0 1 2 3}} {
  error "scan_stitch: the partition has chains [dict keys $stage_chains], not 0 to 3"
}

set segments {}
foreach stage {0 1 2 3} {
  dict for {chain facts} $stage_chains {
    lassign $facts flops inverted first
    lappend segments [list [expr {4 * $stage + $chain}] "u_stage$stage/scan_out\[$chain\]" $flops $inverted \
                        "u_stage$stage/$first"]
  }
}

set tails [scan_port_registers [ord::get_db_block] {event_valid event_data*}]
scan_stitch {16 17 18 19} scan_en scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt {} BUFx2_ASAP7_75t_R $segments \
  $tails
estimate_parasitics -placement
