# Reports every instance whose outputs all drive nothing. Tie cells and cells named spare_* may;
# cells without outputs (taps, fill, decap) are not counted.
read_db $::env(UNLOADED_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "UNLOADED FAIL: no block in $::env(UNLOADED_ODB)"
  exit 1
}

proc drives_something {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      return 1
    }
  }
  return 0
}

set unloaded {}
set spares 0
set ties 0
set checked 0
foreach inst [$block getInsts] {
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]
  if {![llength $outputs]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr ties
    continue
  }
  incr checked
  set used 0
  foreach iterm $outputs {
    if {[drives_something $iterm]} {
      set used 1
      break
    }
  }
  if {!$used} {
    lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
  }
}

set summary "$checked cells with outputs checked, $ties tie cells and $spares spare cells left out"
if {[llength $unloaded]} {
  foreach name $unloaded {
    puts "unloaded: $name"
  }
  puts "UNLOADED FAIL: [llength $unloaded] cells drive nothing, $summary"
  exit 1
}
puts "UNLOADED PASS: no cell drives nothing, $summary"
