set failures {}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# SPARE CELLS
# Their clocks and inputs are tied on purpose, so this session drops them before timing. The
# database on disk is not written.
set block [ord::get_db_block]
set spare_nets [lmap net [$block getNets] {
  if {![string match spare_* [$net getName]]} continue
  $net setDoNotTouch 0
  set net
}]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr spares
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}
puts "check_setup: $spares spare cells left out of timing"

# CONSTRAINTS
# OpenSTA only warns on a name that matches nothing, so each pattern is looked up again here.
set unmatched 0
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::checked_$command
  proc $command {args} [format {
    set patterns [lindex $args end]
    if {![string match -* $patterns] && [llength $args] %% 2} {
      foreach pattern $patterns {
        if {![llength [::checked_%1$s {*}[lrange $args 0 end-1] -quiet [list $pattern]]]} {
          puts "unmatched: %1$s $pattern"
          incr ::unmatched
        }
      }
    }
    return [::checked_%1$s {*}$args]
  } $command]
}
source $::env(CHECK_SDC)
foreach command $queries {
  rename $command {}
  rename ::checked_$command $command
}
if {$unmatched} {
  lappend failures "$unmatched constraint names match nothing"
}

estimate_parasitics -placement
if {![check_setup -verbose]} {
  lappend failures "check_setup found unconstrained or unclocked timing"
}
if {![check_setup -verbose -unconstrained_endpoints]} {
  lappend failures "unconstrained endpoints"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
}

# SUPPLY
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAIL $failure"
  }
  error "[llength $failures] setup checks failed"
}
puts "CHECK PASS constraints matched, endpoints constrained, placement legal, supplies connected"
