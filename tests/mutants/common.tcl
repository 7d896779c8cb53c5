set ::mutant_scripts [file dirname [file normalize [info script]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Flops behind a clock gate become enable flops on the main clock, so that one step is one cycle.
proc clock_enables {top output} {
  yosys write_json "$output.gated.json"
  exec python3 [file join $::mutant_scripts clock_enables.py] "$output.gated.json" "$output.enables.json" >@ stdout
  yosys design -reset
  yosys read_json "$output.enables.json"
  yosys hierarchy -top $top
  yosys opt_clean -purge
  yosys select -assert-none t:\$dlatch
}

# Cells that mutate lists for a source range, kept to those driving the wire where one is given.
proc mutation_cells {module mode source_range output {driven_wire ""}} {
  set list_file "$output.candidates"
  yosys mutate -list 1000000 -mode $mode -module $module -src $source_range -o $list_file
  set handle [open $list_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set cells {}
  foreach line $lines {
    if {![regexp -- {-cell (\S+)} $line -> cell]} continue
    if {$driven_wire ne "" && ![regexp -- "-port Y .*-wire [string map {. \\.} $driven_wire] " $line]} continue
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

# Port list of the miter's match flags, all but the skipped outputs, for the wrapper to include.
proc write_matches {output skipped matches_include} {
  yosys select -write "$output.outputs" miter/o:cmp_*
  set handle [open "$output.outputs"]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  set handle [open $matches_include w]
  set count 0
  foreach name $names {
    set name [string range [lindex [split $name "/"] end] 4 end]
    if {[lsearch -exact $skipped $name] >= 0} continue
    puts $handle "    .\\cmp_$name (matches\[$count\]),"
    incr count
  }
  close $handle
  set handle [open "[file rootname $matches_include]_count.svh" w]
  puts $handle "  localparam int MATCHES = $count;"
  close $handle
}
