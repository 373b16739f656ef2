source flow/common.tcl

read_db $::env(BUILD)/6_final.odb
set views $::env(BUILD)/views
set lef $views/$::env(DESIGN).lef

write_abstract_lef $lef

# every port is a pin of the abstract, on its layers
set signal_layers [list $::env(PIN_LAYER_VERTICAL) $::env(PIN_LAYER_HORIZONTAL)]
set faults {}
set pins 0
set pin ""
set channel [open $lef]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set use ""
    set layers {}
    continue
  }
  if {$pin eq ""} {
    continue
  }
  regexp {^\s+USE (\S+) ;} $line -> use
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $layer ni $layers} {
    lappend layers $layer
  }
  if {[regexp {^  END } $line]} {
    incr pins
    set allowed [expr {$use in {POWER GROUND} ? "TopMetal1" : $signal_layers}]
    set stray {}
    foreach layer $layers {
      if {$layer ni $allowed} {
        lappend stray $layer
      }
    }
    if {![llength $layers] || [llength $stray]} {
      lappend faults "$pin ($use) on $layers"
    }
    set pin ""
  }
}
close $channel
set ports [llength [[ord::get_db_block] getBTerms]]
if {$pins != $ports} {
  lappend faults "$pins pins for $ports ports"
}
if {[llength $faults]} {
  error "abstract: [llength $faults] faults, first [lrange $faults 0 4]"
}
puts "abstract: $pins pins, signals on $signal_layers, supplies on TopMetal1"

# constraints as signed off, at the slow corner after the clock tree
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_spef $views/$::env(DESIGN)_slow.spef
set ::clock_tree_built 1
load_constraints
write_sdc -no_timestamp $views/$::env(DESIGN).sdc

# constraints of the timing models
# the clock ports lose their driving cell, which write_timing_model would add
# to every arc from the clock, and the derates and uncertainty go, because the
# chip's own timing applies them at the block's pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dropped 0
set kept {}
set channel [open $views/$::env(DESIGN).sdc]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
  } elseif {![regexp {^(set_timing_derate|set_clock_uncertainty) } $line]} {
    lappend kept $line
  }
}
close $channel
if {$dropped != [llength $clock_ports]} {
  error "model constraints: $dropped driving cells dropped for clock ports $clock_ports"
}
set channel [open $::env(BUILD)/6_model.sdc w]
puts $channel [join $kept "\n"]
close $channel
