# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well apart from the flops.
# Their clock pins leave the clock net here, and post_cts.tcl hangs them on the register tree.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ni $clock_nets} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the clock net"

# CLOCK GATES
# Synthesis leaves ICGx1, which drives a gated tree of up to 407 flops slowly; ICG* is barred from
# sizing, so the gates are swapped here. ICGx4 in SLVT took 17 ps off the mean insertion delay.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  }
}
