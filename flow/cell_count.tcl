# standard cells by kind, fillers left out; the kinds follow the names
# that synthesis and each OpenROAD step give their cells
source flow/common.tcl

read_db $::env(COUNT_DB)

set kinds {macro flop tie clock_tree hold branch antenna port_buffer repair logic}
set counts [dict create]
set areas [dict create]
foreach kind $kinds {
  dict set counts $kind 0
  dict set areas $kind 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match clkbuf* $name] || [string match clkload* $name] || [string match sg13g2_slgcp* $cell]} {
    set kind clock_tree
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match sg13g2_tie* $cell]} {
    set kind tie
  } elseif {[string match hold* $name] || [string match sg13g2_dlygate* $cell]} {
    set kind hold
  } elseif {[string match branch_* $name]} {
    set kind branch
  } elseif {[string match sg13g2_antenna* $cell]} {
    set kind antenna
  } elseif {[regexp {^(input|output)\d+$} $name]} {
    set kind port_buffer
  } elseif {[regexp {^(rebuffer|split|wire|fanout|max_length|max_cap|place|gate_clone|clone|load_slew|buffer)\d*} $name]} {
    set kind repair
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}

set out [open $::env(COUNT_REPORT) w]
set cells 0
set area 0.0
foreach kind $kinds {
  puts $out [format "%-12s %7d %12.0f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  if {$kind ne "macro"} {
    incr cells [dict get $counts $kind]
    set area [expr {$area + [dict get $areas $kind]}]
  }
}
puts $out [format "%-12s %7d %12.0f um2" "cells" $cells $area]
close $out
puts "cell count: $cells standard cells in $::env(COUNT_DB)"
