set name $::env(HANDOFF_NAME)
set folder $::env(HANDOFF_FOLDER)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set units [$block getDefUnits]

# HARD BLOCKS
# The database carries the abstract of every hardened block that it was built with. Each must
# match the LEF that goes out with the timing views, pin for pin and in size.
foreach lef $::env(HANDOFF_BLOCK_LEFS) {
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {MACRO\s+(\S+)} $text -> macro]} {
    error "$lef defines no macro"
  }
  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} {
    error "$macro of $lef is not in [file tail $::env(HANDOFF_ODB)]"
  }
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
    error "$lef gives no size"
  }
  set lef_pins [lsort [lmap pin [regexp -all -inline -line {^\s*PIN\s+\S+} $text] {lindex $pin 1}]]
  set db_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set db_width [expr {double([$master getWidth]) / $units}]
  set db_height [expr {double([$master getHeight]) / $units}]
  if {abs($db_width - $width) > 0.0005 || abs($db_height - $height) > 0.0005} {
    error "$macro is $db_width x $db_height um in the database and $width x $height um in $lef"
  }
  if {$lef_pins ne $db_pins} {
    error "$macro has other pins in the database than in $lef"
  }
  puts "handoff: $macro matches $lef ($width x $height um, [llength $lef_pins] pins)"
}

# NETLIST
# Taps, fillers and decaps have no logic and no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [$master getName]
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
      lappend physical $cell
    }
  }
}
write_verilog -remove_cells $physical $folder/$name.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $folder/$name.lef

# PIN ORDER
# One line a pin shape, side by side counterclockwise from the west edge, and along each edge
# from its lower end.
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set distances [list \
        [list 0 west [expr {$x - [$die xMin]}] $y] \
        [list 1 south [expr {$y - [$die yMin]}] $x] \
        [list 2 east [expr {[$die xMax] - $x}] $y] \
        [list 3 north [expr {[$die yMax] - $y}] $x]]
      lassign [lindex [lsort -real -index 2 $distances] 0] order side distance along
      lappend rows [list $order $along [$bterm getName] [string tolower [$bterm getIoType]] $side \
        [[$box getTechLayer] getName] [expr {$x / $units}] [expr {$y / $units}]]
      incr shapes
    }
  }
  if {!$shapes} {
    error "pin [$bterm getName] has no shape"
  }
}
set handle [open $folder/pins.csv w]
puts $handle "pin,direction,side,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]] {
  lassign $row order along pin direction side layer x y
  puts $handle [format {%s,%s,%s,%s,%.3f,%.3f} $pin $direction $side $layer $x $y]
}
close $handle

puts "handoff: $name netlist without [llength $physical] physical-only masters, abstract, [llength $rows] pin shapes"
