set_wire_rc -clock -layer M5

# HELD CLOCK PINS
# The tree builder would put the macros and the partitions on a macro tree of their own, which
# clocked the macros early and the partitions late. Their clock pins leave the net now and are
# hung on the built tree by post_cts.tcl.
set ::held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    fakeregfile_128x64 { set pins {rclk wclk} }
    table_stage { set pins {clk} }
    default { continue }
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pre_cts: [$inst getName]/$pin is not connected"
    }
    lappend ::held_clock_pins [list [$inst getName] $pin $master [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::held_clock_pins] macro and partition clock pins held off the tree"

# CLOCK GATES
# Synthesis leaves ICGx1, and ICG* is barred from sizing, so the gates are swapped here as in the
# partition.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}
