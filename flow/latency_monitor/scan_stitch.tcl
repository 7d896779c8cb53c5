# The reset synchronizer's flops have an asynchronous reset, so they are no scan flops and never
# end a chain.
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# PARTITION CHAINS
# Chain 4P+b runs through a segment of the top's own flops and then u_stageP's chain b, so that
# all twenty chains are about as long. The segment goes ahead of the partition chain because
# the port's short wire into the partition's first flop had the thinnest hold margin of the flat
# timing at FF, and the segment's last wire into the partition is one that the flow repairs.
# The lengths come from the partition's own stitch report.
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
  dict set stage_chains $chain [list $flops $inverted $last]
}
if {[lsort -integer [dict keys $stage_chains]] ne {0 1 2 3}} {
  error "scan_stitch: the partition has chains [dict keys $stage_chains], not 0 to 3"
}

set segments {}
foreach stage {0 1 2 3} {
  dict for {chain facts} $stage_chains {
    lassign $facts flops inverted last
    lappend segments [list [expr {4 * $stage + $chain}] "u_stage$stage/scan_in\[$chain\]" $flops $inverted \
                        "u_stage$stage/$last"]
  }
}

scan_stitch {16 17 18 19} scan_en scan_in scan_out $::env(REPORTS_DIR)/scan_chains.txt {} BUFx2_ASAP7_75t_R $segments
estimate_parasitics -placement
