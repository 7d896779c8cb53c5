read_db $::env(DRC_ODB)
set_thread_count $::env(DRC_THREADS)
set block [ord::get_db_block]

# CHECK
set index 0
foreach box [split [string trim [read [open $::env(DRC_BOXES)]]] \n] {
  drt::check_drc -box $box -output_file $::env(DRC_OUT)_$index.rpt -marker_name patch
  incr index
}
puts "status_drc: $index boxes checked"
