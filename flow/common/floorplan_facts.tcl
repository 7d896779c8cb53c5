# JSON HELPERS
# Lengths are in microns.
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join $items ,]\]"
}

proc json_box {box} {
  return [json_list [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.4f [ord::dbu_to_microns $value]
  }]]
}

read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set out [open $::env(FACTS_JSON) w]
puts $out "\{"
puts $out "\"die\": [json_box [$block getDieArea]],"
puts $out "\"core\": [json_box [$block getCoreArea]],"

# INSTANCES
set items {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set pins {}
  set terms {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pins [json_box [$iterm getBBox]]
        lappend terms "\{\"name\": [json_string [[$iterm getMTerm] getName]], \"box\": [json_box [$iterm getBBox]]\}"
      }
    }
  }
  lappend items "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
\"type\": [json_string [$master getType]], \"block\": [$master isBlock], \"area\": [format %.5f $area],\
\"status\": [json_string [$inst getPlacementStatus]], \"orient\": [json_string [$inst getOrient]],\
\"box\": [json_box [$inst getBBox]], \"pins\": [json_list $pins], \"terms\": [json_list $terms]\}"
}
puts $out "\"instances\": [json_list $items],"

# BLOCKAGES
set items {}
foreach blockage [$block getBlockages] {
  lappend items "\{\"box\": [json_box [$blockage getBBox]], \"max_density\": [$blockage getMaxDensity],\
\"soft\": [$blockage isSoft]\}"
}
puts $out "\"blockages\": [json_list $items],"

# PORTS
set items {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes "\{\"layer\": [json_string [[$box getTechLayer] getName]], \"box\": [json_box $box]\}"
    }
  }
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  lappend items "\{\"name\": [json_string [$bterm getName]], \"io\": [json_string [$bterm getIoType]],\
\"sig\": [json_string [$bterm getSigType]], \"net\": [json_string $net_name], \"shapes\": [json_list $shapes]\}"
}
puts $out "\"ports\": [json_list $items],"

# SIGNAL NETS
set items {}
set layers {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "\[[json_string [[$iterm getInst] getName]], [json_string [[$iterm getMTerm] getName]],\
[json_string [$iterm getIoType]]\]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms "\[null, [json_string [$bterm getName]], [json_string [$bterm getIoType]]\]"
  }
  # dbWire lists no layers, so the routed wire is decoded.
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  lappend items "[json_string [$net getName]]: [json_list $terms]"
}
puts $out "\"nets\": \{[join $items ,\n]\},"
puts $out "\"wire_layers\": [json_list [lmap layer [dict keys $layers] {json_string $layer}]]"
puts $out "\}"
close $out
