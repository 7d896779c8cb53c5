set longest {}
foreach lib $argv {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{([^\}]*)\}} $text] {
    if {![regexp {values\s*\(([^;]*)\)\s*;} $table -> numbers]} {
      puts "CORNERS FAIL: $lib has a delay table without values"
      exit 1
    }
    lappend values {*}[regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $numbers]
  }
  if {![llength $values]} {
    puts "CORNERS FAIL: $lib has no delay arc"
    exit 1
  }
  set maximum [tcl::mathfunc::max {*}$values]
  puts [format "%-32s longest delay %8.2f ps of %d entries" [file tail $lib] $maximum [llength $values]]
  lappend longest $maximum
}

# The views are given slow, typical, fast. A view written with another corner's libraries
# loaded breaks the order of their longest delays.
if {[llength $longest] != 3} {
  puts "CORNERS FAIL: [llength $longest] views given, three expected"
  exit 1
}
lassign $longest slow typical fast
if {!($slow > $typical && $typical > $fast)} {
  puts "CORNERS FAIL: longest delays $slow, $typical and $fast ps do not fall from slow to fast"
  exit 1
}
