read_db $::env(DATABASE)
set block [ord::get_db_block]

proc um {dbu} {
  return [format %.3f [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box {rect} {
  return "\[[um [$rect xMin]], [um [$rect yMin]], [um [$rect xMax]], [um [$rect yMax]]\]"
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# the driver of a net, seen through buffers, inverters and clock gates
proc source_of {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port:[$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|clkbuf|clkinv)} $master -> kind]} {
      set input [expr {$kind in {slgcp lgcp} ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
      continue
    }
    if {[string match sg13g2_tie* $master]} {
      return "tie"
    }
    return "inst:[$inst getName]"
  }
  return "deep"
}

set out [open $::env(DUMP) w]
puts $out "\{"
puts $out "\"database\": [quote $::env(DATABASE)],"
puts $out "\"die\": [box [$block getDieArea]],"
puts $out "\"core\": [box [$block getCoreArea]],"
set site [[lindex [$block getRows] 0] getSite]
puts $out "\"site\": \{\"width\": [um [$site getWidth]], \"height\": [um [$site getHeight]]\},"

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set entry "\{\"name\": [quote [$inst getName]], \"master\": [quote [$master getName]],\
\"placed\": [expr {[$inst isPlaced] ? "true" : "false"}], \"box\": [box [$inst getBBox]]"
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    lappend macros "$entry, \"orient\": [quote [$inst getOrient]]\}"
    continue
  }
  set flop [expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
  if {$flop} {
    set scan [$inst findITerm SCD]
    append entry ", \"flop\": true, \"clock\": [quote [source_of [[$inst findITerm CLK] getNet]]]"
    if {$scan ne "NULL"} {
      append entry ", \"scan_source\": [quote [source_of [$scan getNet]]]"
    }
  }
  lappend cells "$entry\}"
}
puts $out "\"macros\": \[\n[join $macros ",\n"]\n\],"
puts $out "\"cells\": \[\n[join $cells ",\n"]\n\],"

set ports {}
foreach bterm [$block getBTerms] {
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [quote [[$shape getTechLayer] getName]]
      lappend boxes [box $shape]
    }
  }
  lappend ports "\{\"name\": [quote [$bterm getName]], \"signal\": [quote [$bterm getSigType]],\
\"direction\": [quote [$bterm getIoType]], \"layers\": \[[join $layers ", "]\], \"boxes\": \[[join $boxes ", "]\]\}"
}
puts $out "\"ports\": \[\n[join $ports ",\n"]\n\],"

# layers of the guides, and of the detailed wires once routed
set wire_layers [dict create]
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    dict set wire_layers [[$guide getLayer] getName] 1
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$operation in $segments} {
      dict set wire_layers [[$decoder getLayer] getName] 1
    }
  }
}
set routed false
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed true
    break
  }
}
puts $out "\"routed\": $routed,"
set layer_names {}
foreach layer [dict keys $wire_layers] {
  lappend layer_names [quote $layer]
}
puts $out "\"signal_route_layers\": \[[join $layer_names ", "]\]"
puts $out "\}"
close $out
puts "dump: [llength $macros] macros, [llength $cells] cells, [llength $ports] ports in $::env(DUMP)"
