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

# EXPECTED ORPHANS
# UNLOADED_EXPECTED lists cells (name or name/pin) that must drive nothing. A listed cell is
# judged even when it is a spare or a tie cell.
set expected {}
if {[info exists ::env(UNLOADED_EXPECTED)]} {
  set expected [regexp -all -inline {\S+} $::env(UNLOADED_EXPECTED)]
}
set listed [dict create]
set orphans {}
set misses {}
foreach entry $expected {
  set inst [$block findInst $entry]
  if {$inst ne "NULL"} {
    set pins [lmap iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
  } else {
    set slash [string last / $entry]
    set inst [$block findInst [string range $entry 0 [expr {$slash - 1}]]]
    set pins {}
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $entry [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        set pins [list $iterm]
      }
    }
  }
  if {![llength $pins]} {
    lappend misses "$entry is no cell output in the database"
    continue
  }
  set loads [lmap iterm $pins {
    if {![drives_something $iterm]} continue
    [$iterm getNet] getName
  }]
  if {[llength $loads]} {
    lappend misses "$entry drives [join $loads {, }]"
    continue
  }
  lappend orphans "$entry ([[$inst getMaster] getName])"
  dict set listed [$inst getName] 1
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
  if {[string match TIE* [[$inst getMaster] getName]]} {
    incr ties
    continue
  }

  # A spare that a patch has put to work has a net on its output and is checked like any cell.
  if {[string match spare_* [$inst getName]]
      && ![llength [lmap iterm $outputs { if {[$iterm getNet] eq "NULL"} continue; set iterm }]]} {
    incr spares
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
  if {!$used && ![dict exists $listed [$inst getName]]} {
    lappend unloaded "[$inst getName] ([[$inst getMaster] getName])"
  }
}

set summary "$checked cells with outputs checked, $ties tie cells and $spares spare cells left out"
if {[llength $expected]} {
  append summary ", [llength $orphans] of [llength $expected] listed cells drive nothing as expected"
}
foreach name $orphans {
  puts "expected: $name"
}
foreach miss $misses {
  puts "listed: $miss"
}
foreach name $unloaded {
  puts "unloaded: $name"
}
set faults "[llength $unloaded] cells drive nothing"
if {[llength $misses]} {
  append faults " and [llength $misses] listed cells do not"
}
if {[llength $unloaded] || [llength $misses]} {
  puts "UNLOADED FAIL: $faults, $summary"
  exit 1
}
puts "UNLOADED PASS: no cell drives nothing, $summary"
