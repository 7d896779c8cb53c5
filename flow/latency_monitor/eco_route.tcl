# Detailed route of a timing ECO round, in a session of its own on the database that eco.tcl
# wrote, so that an attempt that stops leaves nothing behind for the next.
set ::eco_folder [file dirname [file normalize [info script]]]
read_db $::env(ECO_PREROUTE)
set block [ord::get_db_block]

# TRUNK WIRING
# The router rips up and lays again neighbours of the cells that the ECO changed, the clock trunk
# among them, and in north's third round of the release run of 41305fc it left
# clock_trunk_1_clk open without a violation. A trunk net whose wiring changes is therefore
# routed again from nothing on the floorplan's guides (trunk_guides.tcl) after the route.
proc trunk_wiring {block} {
  set found {}
  foreach net [$block getNets] {
    if {[regexp {^clock_trunk_(root|[0-9]+)_clk$} [$net getName]]} {
      set wire [$net getWire]
      dict set found [$net getName] [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count]]}]
    }
  }
  return $found
}
set trunk_before [trunk_wiring $block]

# EARLIER ATTEMPTS
# Each line names a pin without access point or a trunk net that the router left open in an
# earlier attempt of this round.
set no_access {}
set broken {}
if {[file exists $::env(ECO_RETRY)]} {
  set handle [open $::env(ECO_RETRY)]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line kind name
    switch -- $kind {
      pin { lappend no_access $name }
      trunk { lappend broken $name }
      default { error "eco: cannot read '$line' in $::env(ECO_RETRY)" }
    }
  }
  close $handle
}

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
# touch, beside a cell that it moved, or on a trunk net that it ripped up and could not join
# again (DRT-0206, base's third round in the release run of 41305fc). The pin or net is written
# down and the session ends, and the next session, from the same database, takes the net's wires
# off as well, and routes a trunk net from nothing on the plan's guides. Retried in the session
# that stopped, the router in both tops of the release run of 35d740d laid the whole design again
# and stayed at 141 violations in base for the rest of its iterations.
proc eco_iterm {block pin} {
  set split [string last / $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance for pin $pin"
  }
  return [$inst findITerm [string range $pin [expr {$split + 1}] end]]
}

global_route -start_incremental
foreach name $broken {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: trunk net $name left disconnected by the route is routed again"
}
foreach pin $no_access {
  set net [[eco_iterm $block $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $pin without access has no net"
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch $held
  puts "eco: $pin has no access point, [$net getName] is routed again"
}
global_route -end_incremental
if {[llength $broken]} {
  set ::trunk_guide_nets $broken
  source [file join $::eco_folder trunk_guides.tcl]
  unset ::trunk_guide_nets
}

set route_log {}
set route [list detailed_route -output_drc $::env(ECO_REPORTS)/eco_drc.rpt]
if {[catch {tee -variable route_log $route} message]} {
  set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set pin
  }]]
  set nets [lsort -unique [lmap {match net} \
    [regexp -all -inline {INSTTERM: \(INST/CELL/TERM/NET\) \S+ \S+ \S+ (clock_trunk_\S+)} $route_log] {set net}]]
  if {![llength $pins] && ![llength $nets]} {
    error "eco: detailed_route stopped: $message"
  }
  set handle [open $::env(ECO_RETRY) a]
  foreach pin $pins {
    puts $handle [list pin $pin]
  }
  foreach net $nets {
    puts $handle [list trunk $net]
  }
  close $handle
  puts "eco: detailed_route stopped on [llength $pins] pins without access and [llength $nets] open trunk nets;\
    a new session routes them again"
  exit 3
}

set changed_trunk {}
dict for {name wiring} [trunk_wiring $block] {
  if {$wiring ne [dict get $trunk_before $name]} {
    lappend changed_trunk $name
  }
}
if {[llength $changed_trunk]} {
  global_route -start_incremental
  foreach name $changed_trunk {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: trunk net $name changed in the route and is routed again"
  }
  global_route -end_incremental
  set ::trunk_guide_nets $changed_trunk
  source [file join $::eco_folder trunk_guides.tcl]
  unset ::trunk_guide_nets
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_trunk_drc.rpt
}
puts "eco: [llength $changed_trunk] trunk nets routed again"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_TARGET)
